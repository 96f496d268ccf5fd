# Release 1.4: flags off and the drop margin, in metal and vias alone on release 1.3
include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
    "signoff/caiman_ddc.modes.toml",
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

# Targets of the release, set before its first run
# A metal-only fix: every cell of release 1.3 stays, with its master and place
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 32 nets of the plan: 14 new, 11 whose pins change, the tie nets of
# groups 2, 3 and 37, and VSS, which gets the feed west of bank 0
[[goal]]
figure = "nets_rerouted"
max = 32

# Power on the sustained workload at TT stays within the target of release 1.2
[[goal]]
figure = "power_mw"
max = 95.3

# The VSS feed west of bank 0 keeps the static drop 0.1 points inside the
# block's 1.5% share
[[goal]]
figure = "ir_drop_pct"
max = 1.4
