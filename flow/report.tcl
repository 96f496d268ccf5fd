# Timing and area report of a stage, by path class

proc report_stage {stage} {
    global report_dir
    set file $report_dir/$stage.rpt
    set block [ord::get_db_block]

    # Path classes: ports, macros, then registers by unit
    group_path -name inputs -from [all_inputs]
    group_path -name outputs -to [all_outputs]
    set macros [get_cells [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        $inst getName
    }]]
    if {[llength $macros]} {
        group_path -name macro_to_reg -from $macros
        group_path -name reg_to_macro -to $macros
    }
    set units {}
    foreach inst [$block getInsts] {
        if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit]} { dict set units $unit 1 }
    }
    foreach unit [lsort [dict keys $units]] {
        set registers [get_cells -quiet -filter "is_sequential" $unit.*]
        if {[llength $registers]} { group_path -name $unit -to $registers }
    }

    report_worst_slack -max > $file
    report_worst_slack -min >> $file
    report_tns >> $file
    report_wns >> $file
    report_tns -min >> $file
    report_wns -min >> $file
    lassign [slvt_share] slvt cells
    set channel [open $file a]
    puts $channel "cells [count_cells]"
    puts $channel [format "slvt %d of %d cells (%.1f %%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
    if {[info exists ::port_margin_applied]} { puts $channel "port paths counted with a margin of $::port_margin_applied ps" }
    close $channel
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 1 -format end >> $file
    report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Instances but fill and taps
proc count_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} { incr count }
    }
    return $count
}

# The repair names its hold buffers hold<N>
proc count_hold_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]]} { incr count }
    }
    return $count
}

proc report_hold_buffers {stage added} {
    global report_dir
    set file $report_dir/hold_buffers.rpt
    set lines {}
    if {[file exists $file]} {
        set channel [open $file]
        foreach line [split [string trim [read $channel]] \n] {
            if {[lindex $line 0] ne $stage} { lappend lines $line }
        }
        close $channel
    }
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match hold* [$inst getName]]} continue
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    lappend lines [format "%-18s added %6d  total %6d  area %8.1f um2" $stage $added [count_hold_buffers] $area]
    set channel [open $file w]
    puts $channel [join [lsort $lines] \n]
    close $channel
}
