# Global route and timing repair on routed estimates

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 4_1_cts {SS FF}

set_global_routing_layer_adjustment $signal_layers $global_route_adjustment
global_route -congestion_report_file $report_dir/congestion.rpt

estimate_parasitics -global_routing
repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Cells moved or added by the repair get their routes again
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_global_route

save_stage 5_1_global_route
