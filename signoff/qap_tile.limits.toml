kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_64x256 = 3.5 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "load_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "unload_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
against = "mean"

[[goal]]
figure = "bench_reject_cycles"
max = 56

[[goal]]
figure = "swap_cycle_margin"
value = "4096 / (4 * bench_lanes) + 56 - bench_swap_cycles"
min = 0

# Workload time at the core clock: at least 1.2 times the throughput of the
# 1.0 GHz grade, whose workload took 47,770 cycles.
[[goal]]
figure = "workload_time_ns"
value = "bench_cycles * period_ns"
max = 39800

# Outline of the 1.25 GHz grade at its RTL freeze: four partitions at their
# 54% starting utilization in a row, 5:1, 496.8 x 99.36 um.
[[goal]]
figure = "die_area_um2"
min = 48870
max = 49400
