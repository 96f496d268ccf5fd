# Cells with setup slack to spare take their RVT twins and smaller sizes, then
# the last repairs of the routed layout as in release 1.0

source flow/common.tcl
source flow/report.tcl
source $::env(POWER_SETTINGS)
set ::clock_tree_built 1
open_stage 5_3_route_hold {SS FF}
pad_port_budgets $port_margin
read_spef $out_dir/5_3_route_hold.spef

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set cells_before [count_cells]
set buffers_before [count_hold_buffers]
set block [ord::get_db_block]

# Worst setup slack at the outputs of each cell that may change: combinational
# cells off the clock network. Port buffers keep their cells, so that the
# ports' capacitance in the timing views stays that of release 1.1.
proc output_slacks {} {
    set block [ord::get_db_block]
    set slacks {}
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack in {"" INF}} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch] || [regexp {^(input|output)\d} [$inst getName]]} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [on_clock_net $inst]} continue
        dict set slacks $inst [expr {[dict exists $slacks $inst] ? min($slack, [dict get $slacks $inst]) : $slack}]
    }
    return $slacks
}

proc sta_pin {iterm} {
    get_pins [string map {\[ \\[ \] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_output_slack {inst} {
    set worst INF
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set slack [get_property [sta_pin $iterm] slack_max]
        if {$slack ni {"" INF} && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Hold slack of the paths that a change can shorten: through the cell, and
# through the drivers of its inputs, whose loads it changes
proc worst_hold_slack {inst} {
    set worst INF
    foreach iterm [$inst getITerms] {
        set pin $iterm
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [set pin [$net getFirstOutput]] eq "NULL"} continue
        } elseif {![$iterm isOutputSignal]} {
            continue
        }
        set slack [get_property [sta_pin $pin] slack_min]
        if {$slack ni {"" INF} && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Worst slack of the paths between registers and macros, and of those from or
# to a port, whose budgets carry the port margin on top
proc worst_slacks {kind} {
    set internal INF
    set port INF
    foreach path [find_timing_paths -path_delay $kind -group_path_count 200 -sort_by_slack] {
        set slack [get_property $path slack]
        set ends [list [get_property $path startpoint] [get_property $path endpoint]]
        set at_port [expr {[llength [get_ports -quiet [lmap pin $ends { get_full_name $pin }]]] > 0}]
        if {$at_port && $port eq "INF"} { set port $slack }
        if {!$at_port && $internal eq "INF"} { set internal $slack }
        if {$internal ne "INF" && $port ne "INF"} break
    }
    list $internal $port
}

# RVT twin of an LVT cell, with the same footprint
proc rvt_twin {master} {
    if {![regsub {_ASAP7_75t_L$} [$master getName] _ASAP7_75t_R name]} { return "" }
    set twin [[ord::get_db] findMaster $name]
    if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} { return "" }
    return $twin
}

# Next smaller drive of the same function and flavour that repair may use
set sizes [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {![regexp {^(.+?)x(\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base - - flavor]} continue
        set barred 0
        foreach pattern $dont_use_cells { if {[string match $pattern [$master getName]]} { set barred 1 } }
        if {!$barred} { dict lappend sizes "$base $flavor" [list [$master getWidth] $master] }
    }
}
proc smaller_size {master} {
    if {![regexp {^(.+?)x(\d+)(p\d+)?f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> base - - flavor]} { return "" }
    if {[string match TIE* $base] || ![dict exists $::sizes "$base $flavor"]} { return "" }
    set smaller ""
    foreach entry [lsort -integer -index 0 [dict get $::sizes "$base $flavor"]] {
        lassign $entry width candidate
        if {$width >= [$master getWidth]} break
        set smaller $candidate
    }
    return $smaller
}

# Cells change in rounds, from the most setup slack down. A cell goes back if
# a path through its outputs falls under the setup guard, or if hold through it
# or its inputs' drivers falls under the hold margin with a cushion for the new
# wires, or further where it was under already; again and again until none
# does. Returns each changed cell
# with its first master.
proc recover {label choose steps} {
    global recovery_guard hold_margin recovery_hold_cushion
    set hold_guard [expr {$hold_margin + $recovery_hold_cushion}]
    set changed [dict create]
    foreach threshold $steps {
        set round [dict create]
        dict for {inst slack} [output_slacks] {
            if {$slack < $threshold} continue
            set master [$choose [$inst getMaster]]
            if {$master ne ""} { dict set round $inst [list [$inst getMaster] $master [worst_hold_slack $inst]] }
        }
        dict for {inst entry} $round { $inst swapMaster [lindex $entry 1] }
        set tried [dict size $round]
        while 1 {
            set back {}
            dict for {inst entry} $round {
                set hold_floor [lindex $entry 2]
                set hold_floor [expr {$hold_floor eq "INF" ? $hold_guard : min($hold_floor - 0.2, $hold_guard)}]
                set setup [worst_output_slack $inst]
                set hold [worst_hold_slack $inst]
                if {($setup ne "INF" && $setup < $recovery_guard) || ($hold ne "INF" && $hold < $hold_floor)} { lappend back $inst }
            }
            if {![llength $back]} break
            foreach inst $back {
                $inst swapMaster [lindex [dict get $round $inst] 0]
                dict unset round $inst
            }
        }
        dict for {inst entry} $round {
            if {![dict exists $changed $inst]} { dict set changed $inst [lindex $entry 0] }
        }
        puts [format "%s from %d ps: %d cells tried, %d kept, worst setup %.2f ps, worst hold %.2f ps" \
            $label $threshold $tried [dict size $round] [worst_slack -max] [worst_slack -min]]
    }
    return $changed
}

lassign [worst_slacks max] setup_internal_before setup_port_before
lassign [worst_slacks min] hold_internal_before hold_port_before
set existing [lmap inst [$block getInsts] { $inst getName }]
global_route -start_incremental
set to_rvt [recover "RVT recovery" rvt_twin $vt_recovery_steps]
set resized [recover "Size recovery" smaller_size $size_recovery_steps]
set setup_recovered [worst_slack -max]
set hold_recovered [worst_slack -min]

# Smaller cells stand at their old origins with their pins moved, so their nets
# lose their wires. Limits and endpoints under the margins are repaired as in
# release 1.0, and only cells that are new or resized may move.
repair_design
if {$setup_recovered < $setup_margin || $hold_recovered < $hold_margin} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
}
set locked {}
foreach name $existing {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $resized $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
set rerouted [dict create]
dict for {inst master} $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted $net]} continue
        dict set rerouted $net 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
route_and_check eco
puts "nets routed again for resized cells: [dict size $rerouted]"

save_stage 5_4_eco
write_def $out_dir/5_4_eco.def
write_verilog -remove_cells $physical_cells $out_dir/5_4_eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
read_spef $out_dir/5_4_eco.spef
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
lassign [worst_slacks max] setup_internal_after setup_port_after
lassign [worst_slacks min] hold_internal_after hold_port_after
set channel [open $report_dir/eco.rpt w]
puts $channel [format "setup %8.2f ps before, %8.2f ps after the recovery, %8.2f ps after repair (margin %d ps, port paths %d ps more)" \
    $setup_before $setup_recovered $setup_after $setup_margin $port_margin]
puts $channel [format "hold  %8.2f ps before, %8.2f ps after the recovery, %8.2f ps after repair (margin %d ps, port paths %d ps more)" \
    $hold_before $hold_recovered $hold_after $hold_margin $port_margin]
puts $channel [format "cells %d before, %d after" $cells_before [count_cells]]
puts $channel [format "LVT cells to RVT: %d, cells made smaller: %d, their nets routed again: %d" \
    [dict size $to_rvt] [dict size $resized] [dict size $rerouted]]
puts $channel [format "between registers: setup %.2f ps before, %.2f after; hold %.2f before, %.2f after" \
    $setup_internal_before $setup_internal_after $hold_internal_before $hold_internal_after]
puts $channel [format "at ports: setup %.2f ps before, %.2f after; hold %.2f before, %.2f after" \
    $setup_port_before $setup_port_after $hold_port_before $hold_port_after]
close $channel
puts [read [open $report_dir/eco.rpt]]
report_stage 5_4_eco
report_hold_buffers 5_4_eco [expr {[count_hold_buffers] - $buffers_before}]

# Paths between registers keep the slack that routing left, or the margin; the
# new wires of the resized cells' nets move it by up to 2 ps. Port paths keep
# the margins against their own budgets.
foreach {kind margin} [list setup $setup_margin hold $hold_margin] {
    set internal_before [set ${kind}_internal_before]
    set internal_after [set ${kind}_internal_after]
    set port_after [set ${kind}_port_after]
    if {$internal_after ne "INF" && $internal_after < min($internal_before, $margin) - 2} {
        error "the recovery cost $kind slack between registers: $internal_after ps"
    }
    if {$port_after ne "INF" && $port_after < $margin - $port_margin} {
        error "the recovery cost $kind slack at ports: $port_after ps"
    }
}
