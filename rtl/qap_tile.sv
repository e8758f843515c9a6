// Annealing tile: the shared top logic and four partitions.

module qap_tile (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_valid,
  input  logic [63:0] load_data,
  output logic        load_ready,
  output logic        unload_valid,
  output logic [63:0] unload_data,
  input  logic        unload_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out
);

  logic             bcast_valid;
  logic [95:0]      bcast_data;
  logic [3:0]       ret_valid;
  logic [3:0][63:0] ret_data;

  // RING
  // Words pass u_part0, u_part1, the top's station, u_part2 and u_part3.
  logic        ring_part0_valid;
  logic [15:0] ring_part0_data;
  logic        ring_part1_valid;
  logic [15:0] ring_part1_data;
  logic        ring_top_valid;
  logic [15:0] ring_top_data;
  logic        ring_part2_valid;
  logic [15:0] ring_part2_data;

  // SCAN
  // Chain n runs from scan_in[n] through a segment of the top's flip-flops,
  // which the flow stitches between u_top's scan_in[n] and scan_chain_out[n],
  // and then through chain n mod 2 of partition n / 2 to scan_out[n]. The ring
  // chain runs the same way through the top and then partitions 0 to 3.
  logic [7:0] part_scan_in;
  logic       scan_ring_top;
  logic       scan_ring_part0;
  logic       scan_ring_part1;
  logic       scan_ring_part2;

  qap_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .load_valid(load_valid),
    .load_data(load_data),
    .load_ready(load_ready),
    .unload_valid(unload_valid),
    .unload_data(unload_data),
    .unload_ready(unload_ready),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_part1_valid),
    .ring_in_data(ring_part1_data),
    .ring_out_valid(ring_top_valid),
    .ring_out_data(ring_top_data),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .ret_valid(ret_valid),
    .ret_data(ret_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_chain_out(part_scan_in),
    .scan_ring_in(scan_ring_in),
    .scan_ring_chain_out(scan_ring_top)
  );

  qap_part u_part0 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .part_id(2'd0),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .ret_valid(ret_valid[0]),
    .ret_data(ret_data[0]),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_part0_valid),
    .ring_out_data(ring_part0_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_in[1:0]),
    .scan_out(scan_out[1:0]),
    .scan_ring_in(scan_ring_top),
    .scan_ring_out(scan_ring_part0)
  );

  qap_part u_part1 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .part_id(2'd1),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .ret_valid(ret_valid[1]),
    .ret_data(ret_data[1]),
    .ring_in_valid(ring_part0_valid),
    .ring_in_data(ring_part0_data),
    .ring_out_valid(ring_part1_valid),
    .ring_out_data(ring_part1_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_in[3:2]),
    .scan_out(scan_out[3:2]),
    .scan_ring_in(scan_ring_part0),
    .scan_ring_out(scan_ring_part1)
  );

  qap_part u_part2 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .part_id(2'd2),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .ret_valid(ret_valid[2]),
    .ret_data(ret_data[2]),
    .ring_in_valid(ring_top_valid),
    .ring_in_data(ring_top_data),
    .ring_out_valid(ring_part2_valid),
    .ring_out_data(ring_part2_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_in[5:4]),
    .scan_out(scan_out[5:4]),
    .scan_ring_in(scan_ring_part1),
    .scan_ring_out(scan_ring_part2)
  );

  qap_part u_part3 (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .part_id(2'd3),
    .bcast_valid(bcast_valid),
    .bcast_data(bcast_data),
    .ret_valid(ret_valid[3]),
    .ret_data(ret_data[3]),
    .ring_in_valid(ring_part2_valid),
    .ring_in_data(ring_part2_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(part_scan_in[7:6]),
    .scan_out(scan_out[7:6]),
    .scan_ring_in(scan_ring_part2),
    .scan_ring_out(scan_ring_out)
  );

endmodule
