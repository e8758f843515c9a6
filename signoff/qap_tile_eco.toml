include = ["signoff/qap_tile.limits.toml", "signoff/qap_tile.common.toml"]

# The rehearsal changes no function, so the netlist is proved against the
# base's synthesis. The partitions are the base's.
[files]
synth = "build/qap_tile/synth/qap_tile.v"
def = "build/qap_tile/orfs/results/asap7/qap_tile/eco/6_final.def"
gds = "build/qap_tile/orfs/results/asap7/qap_tile/eco/6_final.gds"

# FROZEN START
# A metal-only change of the routed top: spares rewired by V1 to M4, and
# everything from V4 up as it was.
[frozen]
start = "build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the ECO rehearsal rewires spare cells and may change only V1 to V3 and M2 to M4"
