// Current, best and initial cost.

module qap_top_cost (
  input  logic        clk,
  input  logic        reset,
  input  logic        run_start,
  input  logic        sites_valid,
  input  logic [31:0] sites_sum,
  input  logic        exchange,
  input  logic [31:0] exchange_delta,
  output logic [31:0] cost,
  output logic [31:0] best_cost,
  output logic [31:0] initial_cost,
  output logic        best_snapshot      // the permutation is a new best
);

  logic compare_pending;
  logic improved;

  assign improved = compare_pending && ($signed(cost) < $signed(best_cost));

  always_ff @(posedge clk) begin
    if (reset || run_start) begin
      cost <= '0;
      best_cost <= '0;
      initial_cost <= '0;
      compare_pending <= 1'b0;
      best_snapshot <= 1'b0;
    end else begin
      compare_pending <= exchange;
      best_snapshot <= improved;
      if (sites_valid) begin
        cost <= sites_sum;
        best_cost <= sites_sum;
        initial_cost <= sites_sum;
      end else if (exchange) begin
        cost <= cost + exchange_delta;
      end
      if (improved) begin
        best_cost <= cost;
      end
    end
  end

endmodule
