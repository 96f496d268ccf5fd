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

route_and_check route

save_stage 5_3_route_hold
write_def $out_dir/5_3_route_hold.def
write_verilog -remove_cells $physical_cells $out_dir/5_3_route_hold.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_route_hold.spef
read_spef $out_dir/5_3_route_hold.spef
report_stage 5_3_route_hold
report_hold_buffers 5_3_route_hold $hold_added
