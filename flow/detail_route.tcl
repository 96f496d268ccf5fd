# Detailed route, with the router's violations and the antenna check

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route {SS FF}

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/first_route_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
router_step wiring_check
save_stage 5_2_detail_route

# Extracted parasitics for the timing report and the hold repair after it. The
# database is written first, since the extraction drops the router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_2_detail_route.spef
read_spef $out_dir/5_2_detail_route.spef
report_stage 5_2_detail_route
