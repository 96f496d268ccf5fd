# Release 1.1: the flag mask, an ECO on the routed layout of release 1.0
include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
    "signoff/caiman_ddc.modes.toml",
]
design = "eco/flag_mask/design.json"
patience = 3

[files]
synth = "build/caiman_ddc_flag_mask/synth/caiman_ddc.v"
def = "build/caiman_ddc_flag_mask/6_2_final.def"
gds = "build/caiman_ddc_flag_mask/6_2_final.gds"

# The ECO starts from the routed database of release 1.0, as make builds it
[frozen]
start = "build/caiman_ddc/5_4_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_scorer.coef_q[63]$_DFF_P_"]
reason = "release 1.1 adds the mask register and one gate on free sites of the routed layout of release 1.0; the mask register is a new sink of its neighbour's clock leaf"

# Targets of the change, set before its first run
# The mask register and the NAND2 in front of limit_off_q
[[goal]]
figure = "cells_added"
max = 2

# No cell of release 1.0 is taken out
[[goal]]
figure = "cells_removed"
max = 0

# Every cell of release 1.0 keeps its place
[[goal]]
figure = "cells_moved"
max = 0

# Six nets change pins (the RAM's bit 63, the clock leaf, the scan enable, the
# chain link, and the inverter's input and output) and two are new
[[goal]]
figure = "nets_rerouted"
max = 8
