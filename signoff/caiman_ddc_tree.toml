# Release 1.5: the clock tree of release 1.4 balanced on its routed and filled layout
include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
    "signoff/caiman_ddc.modes.toml",
]
name = "caiman_ddc_tree"
design = "eco/flags_off/design.json"
patience = 3

[files]
synth = "build/caiman_ddc_flags_off/synth/caiman_ddc.v"
def = "build/caiman_ddc_tree/6_2_final.def"
gds = "build/caiman_ddc_tree/6_2_final.gds"

# The logic of release 1.4 stays, but for flavours and hold buffers; no cell of
# release 1.4 moves. Fill is taken off only where a hold buffer stands.
[frozen]
start = "build/caiman_ddc_flags_off/6_2_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement"]
reason = "release 1.5 changes the flavour of clock tree cells and of logic cells, and puts four hold buffers on fill, whose runs are filled again around them; clock_tree is not kept because its cells change flavour, base_layers because of the Vt implants and the buffers"

# Targets of the release, set before its first run (specification, section
# "Release 1.5"): the tree within the specification's 30 ps at SS
[[goal]]
figure = "clock_skew_ns"
max = 0.030

# Power on the sustained workload at TT stays within the target of release 1.2
[[goal]]
figure = "power_mw"
max = 95.3

# The static drop of release 1.4
[[goal]]
figure = "ir_drop_pct"
max = 1.4

# The plan's counts: at most 14 tree cells, 6 path cells and 440 LVT cells with
# ample setup slack change flavour; at most 6 hold buffers, each on fill cut to
# its width, the rest of the run put
# back (at most 4 cells each); no cell moves; each buffer's two nets
[[goal]]
figure = "cells_resized"
max = 460

[[goal]]
figure = "cells_added"
max = 30

[[goal]]
figure = "cells_removed"
max = 24

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12
