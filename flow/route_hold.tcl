# Hold repair on extracted parasitics, routed again where cells were added

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 5_2_detail_route {SS FF}
pad_port_budgets $port_margin
read_spef $out_dir/5_2_detail_route.spef

# Detailed routing moved hold slack by up to 7 ps, mostly on input ports. A
# hold buffer can break the slew limit, which is repaired behind it.
set hold_before [count_hold_buffers]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
repair_design
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
detailed_placement
check_placement -verbose
global_route -end_incremental
set hold_added [expr {[count_hold_buffers] - $hold_before}]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
router_step wiring_check

# Violations left by the router, one block a marker in its report
set violations 0
set channel [open $report_dir/route_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $channel
set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
set channel [open $report_dir/route_summary.rpt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antenna_violations"
close $channel
if {$violations || $antenna_violations} { error "$violations router violations, $antenna_violations antenna violations" }

save_stage 5_3_route_hold
write_def $out_dir/5_3_route_hold.def
write_verilog -remove_cells $physical_cells $out_dir/5_3_route_hold.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_route_hold.spef
read_spef $out_dir/5_3_route_hold.spef
report_stage 5_3_route_hold
report_hold_buffers 5_3_route_hold $hold_added
