# Last violations of the routed layout: endpoints under the setup or hold
# margin on extracted parasitics are repaired in place and routed again

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 5_3_route_hold {SS FF}
pad_port_budgets $port_margin
read_spef $out_dir/5_3_route_hold.spef

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set cells_before [count_cells]
set buffers_before [count_hold_buffers]
if {$setup_before < $setup_margin || $hold_before < $hold_margin} {
    global_route -start_incremental

    # Delay cells grow more from FF to SS than buffers do, so a delay cell on a
    # path that misses setup takes the settings' buffer (delay_cell_buffer), and
    # hold repair tops up with buffers alone where FF still needs it
    if {$delay_cell_buffer ne ""} {
        set buffer [[ord::get_db] findMaster $delay_cell_buffer]
        set swapped {}
        foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $setup_margin] {
            foreach point [get_property $path points] {
                set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_property $point pin] instance]]]
                if {$inst eq "NULL" || [lsearch -exact $repair_delay_cells [[$inst getMaster] getName]] < 0} continue
                if {[$inst swapMaster $buffer]} { dict set swapped [$inst getName] 1 }
            }
        }
        set_dont_use $repair_delay_cells
        puts "delay cells on paths under the setup margin: [dict size $swapped] taken to $delay_cell_buffer"
    }

    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
    recover_slvt
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_and_check eco
} else {
    file copy -force $report_dir/route_drc.rpt $report_dir/eco_drc.rpt
    file copy -force $report_dir/route_summary.rpt $report_dir/eco_summary.rpt
}

save_stage 5_4_eco
write_def $out_dir/5_4_eco.def
write_verilog -remove_cells $physical_cells $out_dir/5_4_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
read_spef $out_dir/5_4_eco.spef
set channel [open $report_dir/eco.rpt w]
puts $channel [format "setup %8.2f ps before, %8.2f ps after (margin %d ps, port paths %d ps more)" \
    $setup_before [worst_slack -max] $setup_margin $port_margin]
puts $channel [format "hold  %8.2f ps before, %8.2f ps after (margin %d ps, port paths %d ps more)" \
    $hold_before [worst_slack -min] $hold_margin $port_margin]
puts $channel [format "cells %d before, %d after" $cells_before [count_cells]]
close $channel
puts [read [open $report_dir/eco.rpt]]
report_stage 5_4_eco
report_hold_buffers 5_4_eco [expr {[count_hold_buffers] - $buffers_before}]
