// Temperature of the run and its geometric cooling.

module qap_top_cooling (
  input  logic        clk,
  input  logic        reset,
  input  logic        run_start,
  input  logic        first_level,        // the first trial takes T0
  input  logic        next_level,         // a trial starts a new temperature
  input  logic [31:0] start_temperature,
  input  logic [15:0] alpha,
  output logic [31:0] temperature
);

  // The next temperature (T * ALPHA) >> 16 is formed by shift and add, one
  // ALPHA bit a cycle from bit 0. Sixteen cycles fit in the shortest level,
  // which is one rejecting trial.
  logic [32:0] partial;
  logic [15:0] multiplier;
  logic [4:0]  remaining;

  logic [32:0] added;

  assign added = partial + (multiplier[0] ? {1'b0, temperature} : 33'd0);

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      temperature <= '0;
      partial <= '0;
      multiplier <= '0;
      remaining <= '0;
    end else if (first_level || next_level) begin
      temperature <= first_level ? start_temperature : partial[31:0];
      partial <= '0;
      multiplier <= alpha;
      remaining <= 5'd16;
    end else if (remaining != 5'd0) begin
      partial <= added >> 1;
      multiplier <= multiplier >> 1;
      remaining <= remaining - 5'd1;
    end
  end

endmodule
