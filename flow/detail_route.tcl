# Detailed route

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route {SS FF}

set_extraction_rules_file $platform_dir/rcx_patterns.rules
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $detail_route_iterations -verbose 1
check_wiring

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage 5_2_detail_route

save_stage 5_2_detail_route
write_def $out_dir/5_2_detail_route.def
