# Power grid: M1/M2 rails, M5/M6 stripes, M7 straps, M8/M9 straps, macro grids

source flow/common.tcl
open_stage 2_3_pins

# Supply connections, macros included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. M9 carries the block's supply pins, where the bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch $upper_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.4 -pitch $upper_strap_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 arrays at the default pitch break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Weight banks: the row draws about 46 mW, so its banks get M5 straps at a fifth
# of the core pitch and M7 straps at half of it
define_pdn_grid -name banks -macro -cells {fakeregfile_64x64} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
# The bank straps on M7 end at the macro's halo, so they must reach the core's
# M8 straps above the row; without these vias the row fed sideways on M6 and
# dropped 30%.
add_pdn_connect -grid banks -layers {M7 M8}

# Single-port RAMs
define_pdn_grid -name rams -macro -cells {fakeram.*} -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen -failed_via_report $report_dir/grid_failed_vias.rpt
# Feeds of single rail ends that the grid leaves long, where the settings
# name them (grid_feeds: scripts that add their shapes)
foreach feed $grid_feeds { source $feed }
check_power_grid -net VDD
check_power_grid -net VSS
source flow/power_sources.tcl

save_stage 2_4_grid
