`timescale 1ps/1ps

module cost_tb;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #500 clk = ~clk;

  logic        run_start = 1'b0;
  logic        sites_valid = 1'b0;
  logic [31:0] sites_sum = '0;
  logic        exchange = 1'b0;
  logic [31:0] exchange_delta = '0;
  logic [31:0] cost;
  logic [31:0] best_cost;
  logic [31:0] initial_cost;
  logic        best_snapshot;

  qap_top_cost u_cost (
    .clk(clk),
    .reset(reset),
    .run_start(run_start),
    .sites_valid(sites_valid),
    .sites_sum(sites_sum),
    .exchange(exchange),
    .exchange_delta(exchange_delta),
    .cost(cost),
    .best_cost(best_cost),
    .initial_cost(initial_cost),
    .best_snapshot(best_snapshot)
  );

  int failures = 0;
  int snapshots = 0;

  always @(posedge clk) begin
    if (best_snapshot) begin
      snapshots++;
    end
  end

  task automatic apply_exchange(input logic [31:0] delta);
    @(negedge clk);
    exchange = 1'b1;
    exchange_delta = delta;
    @(negedge clk);
    exchange = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic expect_costs(input logic [31:0] wanted_cost, input logic [31:0] wanted_best, input int wanted_snapshots, input string what);
    if ((cost != wanted_cost) || (best_cost != wanted_best) || (initial_cost != 32'd10) || (snapshots != wanted_snapshots)) begin
      $error("%s: cost %0d best %0d initial %0d snapshots %0d", what, $signed(cost), $signed(best_cost), $signed(initial_cost), snapshots);
      failures++;
    end
  endtask

  // The best cost follows a signed compare, also below zero.
  initial begin
    repeat (3) @(negedge clk);
    reset = 1'b0;
    sites_valid = 1'b1;
    sites_sum = 32'd10;
    @(negedge clk);
    sites_valid = 1'b0;
    apply_exchange(32'd4);
    expect_costs(32'd14, 32'd10, 0, "worse");
    apply_exchange(-32'sd9);
    expect_costs(32'd5, 32'd5, 1, "better");
    apply_exchange(-32'sd8);
    expect_costs(-32'sd3, -32'sd3, 2, "below zero");
    apply_exchange(32'd0);
    expect_costs(-32'sd3, -32'sd3, 2, "equal");
    apply_exchange(32'd1);
    expect_costs(-32'sd2, -32'sd3, 2, "worse below zero");
    @(negedge clk);
    run_start = 1'b1;
    @(negedge clk);
    run_start = 1'b0;
    if ((cost != '0) || (best_cost != '0) || (initial_cost != '0)) begin
      $error("costs not cleared by a run start");
      failures++;
    end
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", failures);
    end
    $finish;
  end

endmodule
