include = ["signoff/qap_tile.limits.toml", "signoff/qap_tile.common.toml"]
design = "designs/qap_tile.json"

[files]
synth = "build/qap_tile/synth/qap_tile.v"
def = "build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.def"
gds = "build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.gds"

# MEMORY CLOCKS
# Each memory port must be clocked in the cycles that enable it and in no
# other. A gate held open changes only power, so this bench binds a check to
# the macro models, which stay instances in the netlists too.
[[extra_bench]]
top = "qap_tile_tb"
files = ["tb/qap_reference_pkg.sv", "tb/qap_tile_tb.sv",
         "tests/unit/memory_clock/memory_clock_check.sv", "tests/unit/memory_clock/memory_clock_tile_bind.sv"]
plusargs = ["+test=workload", "+test=reset_core"]

# BEST COST TIMING
# A best cost taken one cycle late shows only in a register read sampled in
# that cycle, so this bench stops clk for each read to choose its cycle.
[[extra_bench]]
top = "best_cost_tb"
files = ["tb/qap_reference_pkg.sv", "tests/unit/mutants/best_cost_tb.sv"]
plusargs = ["+test=best_cost"]

# CORE RESET AT THE PORTS
# A held answer or a stream port cleared on the wrong edge shows only when
# rst_n meets a register read or a moving beat, which this bench sweeps.
[[extra_bench]]
top = "reset_ports_tb"
files = ["tests/unit/reset/reset_ports_tb.sv"]
plusargs = ["+test=id_read_reset", "+test=stream_reset +load_window=6 +load_offsets=2 +unload_stride=3"]
