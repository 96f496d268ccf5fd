# Last violations of the routed layout: endpoints under the setup or hold
# margin on extracted parasitics are repaired in place and routed again

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1
open_stage 5_3_route_hold {SS FF}
pad_port_budgets $port_margin
read_spef $out_dir/5_3_route_hold.spef

# A grade that sets clock_balance_routed evens the routed tree out on the
# extracted parasitics before the repair (flow/clock_balance.tcl): each pass
# resizes branch drivers, legalizes, routes the nets that changed again and
# extracts anew, until a pass changes nothing
for {set pass 1} {$pass <= $clock_balance_routed} {incr pass} {
    source flow/clock_balance.tcl
    global_route -start_incremental
    set changed 0
    foreach clock $clock_balance_clocks {
        incr changed [lindex [balance_clock_tree $clock [lindex $clock_balance_scenes 0] $clock_balance_target \
            $clock_balance_cells $clock_balance_rounds] 2]
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    if {!$changed} break
    route_and_check clock_balance
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/5_4_eco.spef
    read_spef $out_dir/5_4_eco.spef
}

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set cells_before [count_cells]
set buffers_before [count_hold_buffers]

# Up to eco_rounds rounds, each timed on the parasitics of the one before
set setup_now $setup_before
set hold_now $hold_before
set rounds 0
while {$rounds < $eco_rounds && ($setup_now < $setup_margin || $hold_now < $hold_margin)} {
    incr rounds
    global_route -start_incremental

    # Delay cells grow more from FF to SS than buffers do, so a delay cell on a
    # path that misses setup takes the settings' buffer (delay_cell_buffer), and
    # hold repair tops up with buffers alone where FF still needs it. Paths
    # within the margin keep theirs, since the buffers' lower delay at FF sends
    # them back to hold repair, which pads them past what they had.
    if {$delay_cell_buffer ne ""} {
        set buffer [[ord::get_db] findMaster $delay_cell_buffer]
        set swapped {}
        foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
            foreach point [get_property $path points] {
                set inst [[ord::get_db_block] findInst [get_full_name [get_property [get_property $point pin] instance]]]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [lsearch -exact $repair_delay_cells [[$inst getMaster] getName]] < 0} continue
                if {[$inst swapMaster $buffer]} { dict set swapped [$inst getName] 1 }
            }
        }
        set_dont_use $repair_delay_cells
        puts "delay cells on paths that miss setup: [dict size $swapped] taken to $delay_cell_buffer"
    }

    repair_timing -setup -setup_margin $setup_margin

    # Paths that the setup repair left under the margin, which it takes back
    # whole when the ports' padded misses make it end worse, take SLVT ahead of
    # hold repair (delay_cell_buffer's grades only)
    if {$delay_cell_buffer ne ""} { swap_to_slvt $setup_margin }
    repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
    recover_slvt

    # Where an input's setup and hold windows overlap once both carry the port
    # margin, hold repair wins and the input misses setup. On those inputs hold
    # buffers come off, last first, while hold at FF keeps the repair margin
    # without the port margin (delay_cell_buffer's grades only).
    if {$delay_cell_buffer ne ""} {
        set removed {}
        foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
                -slack_max [expr {$setup_margin / 2.0 - $port_margin}]] {
            if {![get_property [get_property $path startpoint] is_port]} continue
            set hold [lindex [find_timing_paths -path_delay min -scene FF -to [get_property $path endpoint]] 0]
            if {$hold eq ""} continue
            set spare [expr {[get_property $hold slack] + $port_hold_margin - $hold_margin}]
            set arrival ""
            set buffers {}
            foreach point [get_property $hold points] {
                set pin [get_property $point pin]
                set time [get_property $point arrival]
                set name [get_full_name [get_property $pin instance]]
                if {[get_property $pin direction] eq "output" && [string match hold* $name]} {
                    lappend buffers [list $name [expr {$time - $arrival}]]
                }
                set arrival $time
            }
            foreach buffer [lreverse $buffers] {
                lassign $buffer name delay
                if {$delay > $spare || [dict exists $removed $name]} break
                set spare [expr {$spare - $delay}]
                dict set removed $name $delay
            }
        }
        if {[dict size $removed]} { remove_buffers {*}[dict keys $removed] }
        puts "hold buffers taken off inputs that miss setup: [dict size $removed]"
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    route_and_check eco
    if {$rounds < $eco_rounds} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $out_dir/5_4_eco.spef
        read_spef $out_dir/5_4_eco.spef
        set setup_now [worst_slack -max]
        set hold_now [worst_slack -min]
        puts [format "round %d: setup %.2f ps, hold %.2f ps" $rounds $setup_now $hold_now]
    }
}
if {!$rounds} {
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
