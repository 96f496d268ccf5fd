include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
    "signoff/caiman_ddc.modes.toml",
]
design = "design.json"
patience = 3

[files]
synth = "build/caiman_ddc/synth/caiman_ddc.v"
def = "build/caiman_ddc/6_2_final.def"
gds = "build/caiman_ddc/6_2_final.gds"

