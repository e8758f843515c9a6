// Facility picker that draws each trial's facility two trials ahead.

module qap_top_picker (
  input  logic        clk,
  input  logic        reset,
  input  logic        seed_load,
  input  logic [31:0] seed,
  input  logic        shift,
  output logic [5:0]  next_facility,    // a' of the running trial
  output logic [5:0]  ahead_facility    // the facility after a'
);

  localparam logic [31:0] ZERO_SEED = 32'h6D2B79F5;

  logic [31:0] state;
  logic [31:0] stepped;

  qap_top_xorshift u_step (
    .state(state),
    .next_state(stepped)
  );

  // A trial is issued with a = next_facility and a' = ahead_facility, and its
  // shift then draws the facility after a'.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= '0;
      next_facility <= '0;
      ahead_facility <= '0;
    end else if (seed_load) begin
      state <= (seed == '0) ? ZERO_SEED : seed;
    end else if (shift) begin
      state <= stepped;
      next_facility <= ahead_facility;
      ahead_facility <= stepped[31:26];
    end
  end

endmodule
