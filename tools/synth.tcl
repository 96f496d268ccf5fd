# CAIMAN-DDC synthesis; the Makefile passes SYNTH_DIR and the RTL lists

source flow/settings.tcl
set synth_dir $::env(SYNTH_DIR)
file mkdir $synth_dir
set_thread_count $threads

# Libraries: slow corner, LVT and RVT, macros last
read_liberty $corner_libs(SS)
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low

# Registers as written, so that the RTL comparison pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Kept modules give their cells' names to the flat netlist, for fences and area
# by module. Modules that the constraints name into stay flat, since gatesyn
# would see their registers under other names than the layout does.
set_keep_hierarchy $synth_keep_modules

# Sources in design.json order
foreach dir $::env(RTL_INCLUDES) { read_rtl -include $dir }
foreach define $::env(RTL_DEFINES) { read_rtl -define $define }
read_rtl -top $design_top {*}$::env(RTL_FILES)
link_design $design_top

read_sdc -read_dir constraints -read_dir /opt/signoff $sdc_file(func)

synthesize
write_netlist -flat -paths $synth_dir/$design_top.v

# Reports
report_results > $synth_dir/results.rpt
report_cell_usage > $synth_dir/area_by_module.rpt
report_cell_usage -flat > $synth_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $synth_dir/timing.rpt
report_wns > $synth_dir/wns.rpt
report_tns > $synth_dir/tns.rpt

# Cell count summary: logic cells leave out buffers, ties and macros
set totals [dict create cells 0 area 0.0 registers 0 buffers 0 ties 0 macros 0 clock_gates 0 inverters 0]
set channel [open $synth_dir/cells.rpt]
while {[gets $channel line] >= 0} {
    if {[scan $line "%d %f %s" count area cell] != 3 || $cell eq "cells"} continue
    switch -glob -- $cell {
        BUF* - HB* { dict incr totals buffers $count }
        TIE* { dict incr totals ties $count }
        INV* { dict incr totals inverters $count }
        DFF* - SDF* - ASYNC* { dict incr totals registers $count }
        ICG* { dict incr totals clock_gates $count }
        fake* { dict incr totals macros $count }
    }
    dict incr totals cells $count
    dict set totals area [expr {[dict get $totals area] + $area}]
}
close $channel
dict set totals logic_cells [expr {[dict get $totals cells] - [dict get $totals buffers] \
    - [dict get $totals ties] - [dict get $totals macros]}]
set channel [open $synth_dir/summary.rpt w]
dict for {name value} $totals { puts $channel [format "%-12s %s" $name $value] }
close $channel
