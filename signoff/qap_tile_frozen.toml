include = ["signoff/qap_tile.limits.toml", "signoff/qap_tile.common.toml"]

# The patched copy of the checkout: RTL, bench, model and cases of release
# 1.5, with paths from the checkout's root.
design = "build/frozen/qap_tile_frozen.json"

# The patched RTL's synthesis, so that equiv proves the ECO's routed netlist
# against the new function. The partitions are those of release 1.4.
[files]
synth = "build/frozen/synth/qap_tile.v"
def = "build/qap_tile/orfs/results/asap7/qap_tile/frozen/6_final.def"
gds = "build/qap_tile/orfs/results/asap7/qap_tile/frozen/6_final.gds"

# FROZEN START
# The routed top of release 1.4. Spares are rewired by V1 to M4, and
# everything from V4 up stays as it was.
[frozen]
start = "build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the FROZEN ECO rewires spare cells of two clusters and may change only V1 to V3 and M2 to M4"

# ECO TARGETS
# No cell changes, and only the 28 nets of the plan are drawn again.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 28

# MEMORY CLOCKS
# Each memory port must be clocked in the cycles that enable it and in no
# other. A gate held open changes only power, so this bench binds a check to
# the macro models, which stay instances in the netlists too.
[[extra_bench]]
top = "qap_tile_tb"
files = ["build/frozen/source/tb/qap_reference_pkg.sv", "build/frozen/source/tb/qap_tile_tb.sv",
         "build/frozen/source/tests/unit/memory_clock/memory_clock_check.sv", "build/frozen/source/tests/unit/memory_clock/memory_clock_tile_bind.sv"]
plusargs = ["+test=workload", "+test=reset_core"]

# BEST COST TIMING
# A best cost taken one cycle late shows only in a register read sampled in
# that cycle, so this bench stops clk for each read to choose its cycle.
[[extra_bench]]
top = "best_cost_tb"
files = ["build/frozen/source/tb/qap_reference_pkg.sv", "build/frozen/source/tests/unit/mutants/best_cost_tb.sv"]
plusargs = ["+test=best_cost"]
