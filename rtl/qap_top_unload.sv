// Unload stream controller for the 19 result beats.

module qap_top_unload (
  input  logic             clk,
  input  logic             reset,
  input  logic             unload_start,
  input  logic [31:0]      cost,
  input  logic [31:0]      best_cost,
  input  logic [31:0]      initial_cost,
  input  logic [31:0]      trials,
  input  logic [31:0]      accepts,
  input  logic [31:0]      cycles,
  input  logic [63:0][5:0] permutation,
  input  logic [63:0][5:0] best_permutation,
  output logic             unload_valid,
  output logic [63:0]      unload_data,
  input  logic             unload_ready,
  output logic             unload_done      // the last beat moves
);

  localparam int LAST_BEAT = 18;

  logic [4:0] index;
  logic       valid_register;
  logic       moving;

  // The port falls with the synchronized reset, a cycle ahead of the edge at
  // which this controller takes it, so that no beat moves at that edge.
  assign unload_valid = valid_register && !reset;
  assign moving = unload_valid && unload_ready;
  assign unload_done = moving && (index == 5'(LAST_BEAT));

  // BEAT CONTENT
  logic [4:0]  next_index;
  logic [2:0]  group;
  logic [63:0] final_group;
  logic [63:0] best_group;
  logic [63:0] next_beat;

  assign next_index = unload_start ? 5'd0 : index + 5'd1;
  assign group = 3'(next_index - 5'd3);

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      final_group[8 * e +: 8] = {2'b00, permutation[{group, 3'(e)}]};
      best_group[8 * e +: 8] = {2'b00, best_permutation[{group, 3'(e)}]};
    end
  end

  always_comb begin
    if (next_index == 5'd0) begin
      next_beat = {best_cost, cost};
    end else if (next_index == 5'd1) begin
      next_beat = {accepts, trials};
    end else if (next_index == 5'd2) begin
      next_beat = {initial_cost, cycles};
    end else if (next_index < 5'd11) begin
      next_beat = final_group;
    end else begin
      next_beat = best_group;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_register <= 1'b0;
      unload_data <= '0;
      index <= '0;
    end else if (unload_start || (moving && !unload_done)) begin
      valid_register <= 1'b1;
      unload_data <= next_beat;
      index <= next_index;
    end else if (unload_done) begin
      valid_register <= 1'b0;
    end
  end

endmodule
