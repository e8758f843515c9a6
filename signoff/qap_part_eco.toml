include = ["signoff/qap_part.limits.toml", "signoff/qap_part.common.toml"]

# The rehearsal changes no function, so the netlist is proved against the
# base's synthesis.
[files]
synth = "build/qap_part/synth/qap_part.v"
def = "build/qap_part/orfs/results/asap7/qap_part/eco/6_final.def"
gds = "build/qap_part/orfs/results/asap7/qap_part/eco/6_final.gds"

# FROZEN START
# A metal-only change of the routed partition: spares rewired by V1 to M4,
# and V4 and M5 as they were.
[frozen]
start = "build/qap_part/orfs/results/asap7/qap_part/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["V4", "M5"]
reason = "the ECO rehearsal rewires spare cells and may change only V1 to V3 and M2 to M4"

# ECO TARGETS
# No cell changes, and only the 8 nets of the plan are drawn again: the
# inverter pair's four, and the source and the tie net of each link.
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
max = 8
