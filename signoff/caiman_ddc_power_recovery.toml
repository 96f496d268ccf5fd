# Release 1.2: release 1.1 at lower power, with the clock tree and hold repair
# built again on its placement
include = [
    "signoff/caiman_ddc.limits.toml",
    "signoff/caiman_ddc.power.toml",
    "signoff/caiman_ddc.common.toml",
    "signoff/caiman_ddc.modes.toml",
]
name = "caiman_ddc_power_recovery"
design = "eco/flag_mask/design.json"
patience = 3

[files]
synth = "build/caiman_ddc_flag_mask/synth/caiman_ddc.v"
def = "build/caiman_ddc_power_recovery/6_2_final.def"
gds = "build/caiman_ddc_power_recovery/6_2_final.gds"

# The clock tree, its hold buffers and all wires are laid again, so cells move
# and every net is routed anew; the function, the ports and the outline stay.
[frozen]
start = "build/caiman_ddc_flag_mask/5_4_eco.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "release 1.2 keeps the logic, pins and outline of release 1.1 and builds its clock tree, hold repair and routing again"

# Targets of the release, set before its first run
# Power on the sustained workload at TT, against 97.834 mW for release 1.1
[[goal]]
figure = "power_mw"
max = 95.3

# The SRAMs' share stays that of release 1.1 (58.116 mW) within 0.1 mW
[[goal]]
figure = "macro_power_mw"
max = 58.216

# So the saving comes out of the logic, the clock tree and the wires (39.718 mW
# in release 1.1)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 37.2
