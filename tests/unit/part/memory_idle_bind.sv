bind fakeregfile_128x64 memory_idle_check u_idle_check (
  .bench_clk(part_trial_tb.clk),
  .memories_idle(part_trial_tb.memories_idle),
  .read_clk(rclk),
  .write_clk(wclk)
);
