include = ["signoff/qap_part.limits.toml", "signoff/qap_part.common.toml"]

[files]
synth = "build/qap_part/synth/qap_part.v"
def = "build/qap_part/orfs/results/asap7/qap_part/base/6_final.def"
gds = "build/qap_part/orfs/results/asap7/qap_part/base/6_final.gds"
