// Runs the partition from an unknown start through reset with its inputs idle.
module part_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic released;
  logic ret_valid;
  logic [63:0] ret_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [1:0] scan_out;
  logic scan_ring_out;
  int failures;

  always #0.5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  reset_sequence u_reset (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (rst_n),
    .ring_rst_n(ring_rst_n),
    .released  (released)
  );

  qap_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .part_id       (2'd0),
    .bcast_valid   (1'b0),
    .bcast_data    (96'd0),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'd0),
    .scan_out      (scan_out),
    .scan_ring_in  (1'b0),
    .scan_ring_out (scan_ring_out)
  );

  control_check #(.COUNT(2)) u_check (
    .clk     (clk),
    .ring_clk(ring_clk),
    .released(released),
    .control ({ring_out_valid, ret_valid})
  );

  initial begin
    wait (released);
    repeat (300) @(posedge ring_clk);
    failures = u_check.report(0, "ret_valid");
    failures += u_check.report(1, "ring_out_valid");
    $display("xcheck: %0d passed, %0d failed", 2 - failures, failures);
    if (failures != 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
