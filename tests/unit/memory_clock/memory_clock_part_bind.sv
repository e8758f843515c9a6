// Memory clock checks on every memory port, against the clock of the partition's port bench.

bind fakeregfile_128x64 memory_clock_check u_read_clock_check (
  .bench_clk(part_ports_tb.clk),
  .bench_rst_n(part_ports_tb.rst_n),
  .port_clk(rclk),
  .port_enable(ren_in)
);

bind fakeregfile_128x64 memory_clock_check u_write_clock_check (
  .bench_clk(part_ports_tb.clk),
  .bench_rst_n(part_ports_tb.rst_n),
  .port_clk(wclk),
  .port_enable(wen_in)
);
