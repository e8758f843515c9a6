// Runs the tile from an unknown start through reset with its inputs idle.
module tile_xcheck_tb;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n;
  logic ring_rst_n;
  logic released;
  logic load_ready;
  logic unload_valid;
  logic [63:0] unload_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [7:0] scan_out;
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

  qap_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .load_valid    (1'b0),
    .load_data     (64'd0),
    .load_ready    (load_ready),
    .unload_valid  (unload_valid),
    .unload_data   (unload_data),
    .unload_ready  (1'b1),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_ring_in  (1'b0),
    .scan_ring_out (scan_ring_out)
  );

  control_check #(.COUNT(3)) u_check (
    .clk     (clk),
    .ring_clk(ring_clk),
    .released(released),
    .control ({ring_out_valid, unload_valid, load_ready})
  );

`ifdef FROZEN_BIT
  // STATUS bit 3 from the view's own register, which must be known and 0
  control_check #(.COUNT(1)) u_frozen_check (
    .clk     (clk),
    .ring_clk(ring_clk),
    .released(released),
    .control (`FROZEN_BIT)
  );
`endif

  int checks;

  initial begin
    wait (released);
    repeat (300) @(posedge ring_clk);
    failures = u_check.report(0, "load_ready");
    failures += u_check.report(1, "unload_valid");
    failures += u_check.report(2, "ring_out_valid");
    checks = 3;
`ifdef FROZEN_BIT
    failures += u_frozen_check.report(0, "FROZEN");
    if (`FROZEN_BIT !== 1'b0) begin
      $display("xcheck: FROZEN reads %b after reset, 0 expected", `FROZEN_BIT);
      failures++;
    end
    checks = 5;
`endif
    $display("xcheck: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "xcheck: FAIL");
    end
    $display("xcheck: PASS");
    $finish;
  end

endmodule
