# Timing views of one corner (VIEW_CORNER): SPEF and a Liberty model, each
# corner in a session of its own so that no other corner's delays leak in

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set final_dir $out_dir/final
set ::clock_tree_built 1
open_stage 6_2_final $corner 0

# The model would count the port drivers' delay into every arc, so it is
# written from the final constraints without their set_driving_cell lines.
set constraints $final_dir/${design_top}_${corner}_undriven.sdc
set input [open $final_dir/$design_top.sdc]
set output [open $constraints w]
while {[gets $input line] >= 0} {
    if {![string match set_driving_cell* $line]} { puts $output $line }
}
close $input
close $output
read_sdc $constraints

# The kit has one set of extraction rules, so the corners' SPEF files differ
# only in their names
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/${design_top}_$corner.spef
read_spef $final_dir/${design_top}_$corner.spef
write_timing_model -library_name ${design_top}_$corner $final_dir/${design_top}_$corner.lib

# Clock insertion at this corner, which the top level's tree must match: the
# mean arrival at the registers, as the port budgets count it, and the spread
source /opt/signoff/sdc.tcl
set report $final_dir/${design_top}_${corner}_clocks.rpt
set channel [open $report w]
foreach clock [all_clocks] {
    puts $channel [format "%s mean arrival at the registers %.1f ps" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
with_output_to_variable latency { report_clock_latency }
puts $channel $latency
close $channel
