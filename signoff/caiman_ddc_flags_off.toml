# Release 1.4: flags off and the drop margin, in metal and vias alone on release 1.3
include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
]
name = "caiman_ddc_flags_off"
design = "eco/flags_off/design.json"
patience = 3

[files]
synth = "build/caiman_ddc_flags_off/synth/caiman_ddc.v"
def = "build/caiman_ddc_flags_off/6_2_final.def"
gds = "build/caiman_ddc_flags_off/6_2_final.gds"

# Spares of release 1.3 are wired up in metal; every cell keeps its master and
# place, and no base layer changes
[frozen]
start = "build/caiman_ddc_spares/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
reason = "release 1.4 connects spare cells of release 1.3 by metal and vias alone; clock_tree is not kept because the spare flip-flop that holds FLAGS_OFF becomes a new sink of a clk leaf net"
