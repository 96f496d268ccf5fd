# Release 1.6: the core reset repairs as an ECO on the routed and filled
# layout of release 1.5
include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
]
name = "caiman_ddc_reset_race"
design = "eco/reset_race/design.json"
patience = 3

[files]
synth = "build/caiman_ddc_reset_race/synth/caiman_ddc.v"
def = "build/caiman_ddc_reset_race/6_2_final.def"
gds = "build/caiman_ddc_reset_race/6_2_final.gds"

# Modes of release 1.5 with the core reset repairs of the constraints
[[mode]]
name = "func"
sdc = ["constraints/release_1_6/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/release_1_6/shift.sdc"]

# The bridge's new crossing; the others are in the shared sign-off settings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.fabric_seen_reset"]
reason = "the fabric's view of a core reset, a single-bit level into a two-flop synchronizer (ddc_sync u_bridge.u_sync_fabric_seen) on clk"

# Every cell of release 1.5 keeps its place; the new cells stand on fill
[frozen]
start = "build/caiman_ddc_tree/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.6 puts fourteen cells of the repaired bridge, its scan wires and the render_ready gate on fill, whose runs are filled again around them, and gives the render_ready port buffer its SLVT twin; logic is not kept because the netlist changes, clock_tree because four new registers join clk and hclk leaf nets, base_layers because of the new cells"

# Targets of the release, set before its first run (specification, section
# "Releases 1.6 and 2.1"): those of release 1.5
[[goal]]
figure = "clock_skew_ns"
max = 0.030

[[goal]]
figure = "power_mw"
max = 95.3

[[goal]]
figure = "ir_drop_pct"
max = 1.4

# The plan's counts: fourteen new cells, one port buffer to SLVT, no cell of
# release 1.5 taken off or moved, and the 32 nets of the plan
[[goal]]
figure = "cells_added"
max = 14

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 32
