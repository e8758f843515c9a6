include = ["signoff/qap_tile.limits.toml", "signoff/qap_tile.common.toml"]

[files]
synth = "build/qap_tile/synth/qap_tile.v"
def = "build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.def"
gds = "build/qap_tile/orfs/results/asap7/qap_tile/base/6_final.gds"
