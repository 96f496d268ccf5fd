# Final database and the views that do not depend on a corner: DEF, netlist,
# constraints and the LEF abstract

source flow/common.tcl
set ::clock_tree_built 1
open_stage 6_1_fill {SS FF}

set final_dir $out_dir/final
file mkdir $final_dir
save_stage 6_2_final
write_def $out_dir/6_2_final.def
write_verilog -remove_cells $physical_cells $final_dir/$design_top.v
write_sdc $final_dir/$design_top.sdc
write_abstract_lef $final_dir/$design_top.lef

# Sources of the GDS merge
set channel [open $final_dir/gds_sources.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $channel "lef $lef" }
foreach gds $cell_gds { puts $channel "gds $gds" }
foreach pattern $macro_without_gds { puts $channel "empty $pattern" }
close $channel
