// Memory clock checks on every memory port, against the clock of the tile bench.

bind fakeregfile_128x64 memory_clock_check u_read_clock_check (
  .bench_clk(qap_tile_tb.clk),
  .bench_rst_n(qap_tile_tb.rst_n),
  .port_clk(rclk),
  .port_enable(ren_in)
);

bind fakeregfile_128x64 memory_clock_check u_write_clock_check (
  .bench_clk(qap_tile_tb.clk),
  .bench_rst_n(qap_tile_tb.rst_n),
  .port_clk(wclk),
  .port_enable(wen_in)
);

bind fakeram7_64x256 memory_clock_check u_clock_check (
  .bench_clk(qap_tile_tb.clk),
  .bench_rst_n(qap_tile_tb.rst_n),
  .port_clk(clk),
  .port_enable(ce_in)
);
