// Shifts through the partition's two clk chains and its ring_clk chain at once.
module part_scan_tb;

  logic clock = 1'b0;
  logic [1:0] scan_out;
  logic scan_ring_out;
  logic [2:0] chain_in;

  always #5 clock = ~clock;

  qap_part dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .ring_clk      (clock),
    .ring_rst_n    (1'b1),
    .part_id       (2'd0),
    .bcast_valid   (1'b0),
    .bcast_data    (96'd0),
    .ret_valid     (),
    .ret_data      (),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (chain_in[1:0]),
    .scan_out      (scan_out),
    .scan_ring_in  (chain_in[2]),
    .scan_ring_out (scan_ring_out)
  );

  scan_check #(.CHAINS(3)) u_check (
    .clock   (clock),
    .scan_in (chain_in),
    .scan_out({scan_ring_out, scan_out})
  );

endmodule
