# Release 2.0: the 1.6 GHz grade of the slice, the function of release 1.4
# laid out anew at 625 ps in the outline and with the pins of release 1.4
include = [
    "signoff/caiman_ddc_1600.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
]
name = "caiman_ddc_1600"
design = "grade/1600/design.json"
patience = 3

[files]
synth = "build/caiman_ddc_1600/synth/caiman_ddc.v"
def = "build/caiman_ddc_1600/6_2_final.def"
gds = "build/caiman_ddc_1600/6_2_final.gds"

# Modes of the grade: clk at 625 ps in func; shift at 100 MHz as in the
# 1.47 GHz grade, with the crossing bounds of the grade's cycle
[[mode]]
name = "func"
sdc = ["constraints/1600/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/1600/shift.sdc"]

# Targets of the grade, set before its first run (specification, section
# "Release 2.0")
# Power on the sustained workload at TT at 625 ps: the plan's figure, 106.3 mW
# from the estimate of the routed grade scaled by release 1.4's sign-off to
# estimate ratio for SRAMs and for logic, and 0.7 mW for the spares and margin
[[goal]]
figure = "power_mw"
max = 107.0

# The block's share of the chip's drop budget
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# The specification's tree target, which releases 1.2 to 1.4 miss
[[goal]]
figure = "clock_skew_ns"
max = 0.030
