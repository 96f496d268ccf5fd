# Hand-off views: database, DEF, netlist, SPEF, SDC, GDS and LEF

source flow/common.tcl
set ::clock_tree_built 1
open_stage 6_1_fill {SS FF}

set final_dir $out_dir/final
file mkdir $final_dir
save_stage 6_2_final
write_def $out_dir/6_2_final.def
write_verilog $final_dir/$design_top.v
write_sdc $final_dir/$design_top.sdc

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_top.spef

# The fakeram macros ship no layout and stay empty cells in the GDS
set cell_gds [lmap flavor $vt_flavors { string cat $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds }]
write_gds -tech $platform_dir/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fake.*} $out_dir/6_2_final.gds
write_abstract_lef $final_dir/$design_top.lef
