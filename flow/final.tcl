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

# Hand-off constraints, one file a mode, with the port budgets resolved
# against this tree. The first mode is the one read above. set_mode renames
# the session's only mode and drops its constraints, so the second mode is
# read alone into the same corners; a third would get a mode with no corners.
if {[llength $sdc_modes] > 2} { error "hand-off constraints are written for two modes at most" }
file copy -force $final_dir/$design_top.sdc $final_dir/${design_top}_[lindex $sdc_modes 0].sdc
foreach mode [lrange $sdc_modes 1 end] {
    set_mode $mode
    read_sdc $sdc_file($mode)
    set_propagated_clock [all_clocks]
    write_sdc $final_dir/${design_top}_$mode.sdc
}

# Sources of the GDS merge
set channel [open $final_dir/gds_sources.txt w]
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] { puts $channel "lef $lef" }
foreach gds $cell_gds { puts $channel "gds $gds" }
foreach pattern $macro_without_gds { puts $channel "empty $pattern" }
close $channel
