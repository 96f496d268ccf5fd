# Global route, antenna check and timing repair on routed estimates

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 4_1_cts {SS FF}
pad_port_budgets $port_margin

set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt

# Hold buffers on long nets break the slew limit, so the limits are repaired
# once more behind the hold repair
set hold_before [count_hold_buffers]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
repair_design
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
recover_slvt
set hold_added [expr {[count_hold_buffers] - $hold_before}]
detailed_placement
check_placement -verbose

# Cells moved or added by the repair get their routes again
global_route -start_incremental
global_route -end_incremental

# Antennas
set antenna_violations [check_antennas -report_file $report_dir/antenna_global_route.rpt]
if {$antenna_violations > 0} {
    if {$antenna_diode eq ""} { error "$antenna_violations antenna violations and no diode cell" }
    repair_antennas $antenna_diode -ratio_margin 30
    global_connect
}

estimate_parasitics -global_routing
report_stage 5_1_global_route
report_hold_buffers 5_1_global_route $hold_added

save_stage 5_1_global_route
