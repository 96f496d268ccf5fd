# Releases 1.6 and 2.1: the hand-off constraints written again after the final
# stage, with the extracted wires read first. The render_ready bound is a
# number in them, the period plus the clock arrival of the register that
# launches the rst_n input delay, and that arrival needs the tree's wires; the
# port budgets' reference register is then the one that sign-off picks too.

source flow/common.tcl
set ::clock_tree_built 1
read_timing_libraries {SS FF}
read_db $out_dir/6_2_final.odb
set_dont_use $dont_use_cells
read_spef $out_dir/5_4_eco.spef
read_constraints

set final_dir $out_dir/final
write_sdc $final_dir/$design_top.sdc
file copy -force $final_dir/$design_top.sdc $final_dir/${design_top}_[lindex $sdc_modes 0].sdc
foreach mode [lrange $sdc_modes 1 end] {
    set_mode $mode
    read_sdc $sdc_file($mode)
    set_propagated_clock [all_clocks]
    write_sdc $final_dir/${design_top}_$mode.sdc
}
