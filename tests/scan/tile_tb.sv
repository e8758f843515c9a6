// Shifts through the tile's eight clk chains and its ring_clk chain at once.
module tile_scan_tb;

  logic clock = 1'b0;
  logic [7:0] scan_out;
  logic scan_ring_out;
  logic [8:0] chain_in;

  always #5 clock = ~clock;

  qap_tile dut (
    .clk           (clock),
    .rst_n         (1'b1),
    .load_valid    (1'b0),
    .load_data     (64'd0),
    .load_ready    (),
    .unload_valid  (),
    .unload_data   (),
    .unload_ready  (1'b1),
    .ring_clk      (clock),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'd0),
    .ring_out_valid(),
    .ring_out_data (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (chain_in[7:0]),
    .scan_out      (scan_out),
    .scan_ring_in  (chain_in[8]),
    .scan_ring_out (scan_ring_out)
  );

  scan_check #(.CHAINS(9)) u_check (
    .clock   (clock),
    .scan_in (chain_in),
    .scan_out({scan_ring_out, scan_out})
  );

endmodule
