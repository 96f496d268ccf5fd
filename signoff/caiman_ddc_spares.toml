# Release 1.3: release 1.2 with spare groups for metal-only fixes
include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
    "signoff/caiman_ddc.modes.toml",
]
name = "caiman_ddc_spares"
design = "eco/flag_mask/design.json"
patience = 3

[files]
synth = "build/caiman_ddc_flag_mask/synth/caiman_ddc.v"
def = "build/caiman_ddc_spares/6_2_final.def"
gds = "build/caiman_ddc_spares/6_2_final.gds"

# The spares and their ties are new cells on free sites; no cell of release 1.2
# moves and its clock tree keeps its cells and sinks
[frozen]
start = "build/caiman_ddc_power_recovery/5_4_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
except = ["spare*"]
reason = "release 1.3 adds spare groups and their tie cells, all named spare_*, on free sites of the routed layout of release 1.2; their outputs drive nothing, so the function stays"

# Targets of the release, set before its first run
# 47 groups of 12 spares and 2 ties
[[goal]]
figure = "cells_added"
max = 658

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The 94 new tie nets; no net of release 1.2 is routed again
[[goal]]
figure = "nets_rerouted"
max = 94

# Power on the sustained workload at TT stays within release 1.2's target
[[goal]]
figure = "power_mw"
max = 95.3
