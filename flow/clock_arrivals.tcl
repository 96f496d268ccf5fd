# Clock arrival at every register of a saved stage, at one corner, for the
# skew measure (flow/clock_skew.py). One corner a session, as sign-off times.
#
#   ARRIVAL_STAGE       stage database in OUT_DIR, such as 4_1_cts or 6_2_final
#   ARRIVAL_CORNER      SS, TT or FF
#   ARRIVAL_PARASITICS  placement, global_route, extract, or the path of a SPEF
#   ARRIVAL_FILE        the table to write
#   TREE_FILE           optional: every cell of the trees of clk
#   TRACE_FILE          optional: the path from the clock port to the earliest
#                       and the latest TRACE_SHARE (default 0.02) of the
#                       registers of clk, stage by stage, or to the registers
#                       of the trace that TRACE_REGISTERS names
#
# A register is a flip-flop clocked on the rising edge of a clock: clock gates,
# SRAM clock pins and spare flops with tied clocks are no sinks of the tree.
# Its arrival is the mean of the early and the late arrival of the rising edge
# (the derates' middle), in ps. Each row also names the net at the pin, the
# cell that drives it, the pin's place, and the cells from the port to the pin.

source flow/common.tcl
set stage $::env(ARRIVAL_STAGE)
set corner $::env(ARRIVAL_CORNER)
set parasitics $::env(ARRIVAL_PARASITICS)
set ::clock_tree_built 1
open_stage $stage $corner

switch -- $parasitics {
    placement { estimate_parasitics -placement }
    global_route {
        # The guides are not kept in the database: route again, as the stage did
        set_global_routing_layer_adjustment M2-M7 $global_route_adjustment
        global_route
        estimate_parasitics -global_routing
    }
    extract { extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules }
    default {
        if {![file exists $parasitics]} { error "no parasitics $parasitics" }
        read_spef $parasitics
    }
}

proc midway_arrival {pin clock} {
    # Mean of the early and the late rising arrival of clock at pin, or ""
    with_output_to_variable text { report_arrival -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    list [expr {($early + $late) / 2}] $early $late
}

proc clock_path {pin} {
    # Cells of the tree from the clock port down to the pin
    set path {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set path [linsert $path 0 [[$driver getInst] getName]]
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return $path
}

set channel [open $::env(ARRIVAL_FILE) w]
puts $channel "# clock arrivals of $stage at $corner with $parasitics parasitics (flow/clock_arrivals.tcl)"
puts $channel [join {clock pin arrival_ps early_ps late_ps net driver depth x_um y_um path} \t]
set unread 0
set clk_arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [$pin instance]
        if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
        set gate 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        set times [midway_arrival $pin $name]
        if {$times eq ""} {
            incr unread
            puts "no rising arrival of $name at [get_full_name $pin]"
            continue
        }
        lassign $times - early late
        if {$name eq "clk"} { lappend clk_arrivals [list [expr {($early + $late) / 2}] $pin] }
        set db_pin [sta::sta_to_db_pin $pin]
        set net [$db_pin getNet]
        set driver [$net getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
        lassign [$db_pin getAvgXY] - x y
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set path [clock_path $pin]
        puts $channel [join [list $name [get_full_name $pin] [format %.3f [expr {($early + $late) / 2}]] \
            [format %.3f $early] [format %.3f $late] [$net getName] $driver_name [llength $path] \
            [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]] [join $path ,]] \t]
        incr count
    }
    puts "clock $name: $count registers"
}
close $channel
if {$unread} { error "$unread register clock pins without a rising arrival" }

# Every cell of the trees: level, master, fanout, the slew and the arrival at
# its input, its delay and its place, for the tree's picture and its balance
if {[info exists ::env(TREE_FILE)] && $::env(TREE_FILE) ne ""} {
    set channel [open $::env(TREE_FILE) w]
    puts $channel "# cells of the clock trees of $stage at $corner with $parasitics parasitics (flow/clock_arrivals.tcl)"
    puts $channel [join {cell master level fanout input_slew_ps input_arrival_ps cell_delay_ps x_um y_um parent} \t]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} continue
        set input ""
        set output ""
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
            if {[$iterm isInputSignal]} { set input $iterm } elseif {[$iterm isOutputSignal]} { set output $iterm }
        }
        if {$input eq "" || $output eq ""} continue
        set source [[$input getNet] getFirstOutput]
        set parent [expr {$source eq "NULL" ? "-" : [[$source getInst] getName]}]
        set name "[$inst getName]/[[$input getMTerm] getName]"
        set pin [get_pins [string map {\[ \\[ \] \\]} $name]]
        set times [midway_arrival $pin clk]
        if {$times eq ""} continue
        set out_name "[$inst getName]/[[$output getMTerm] getName]"
        set out_times [midway_arrival [get_pins [string map {\[ \\[ \] \\]} $out_name]] clk]
        if {$out_times eq ""} continue
        set fanout [llength [lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        set box [$inst getBBox]
        puts $channel [join [list [$inst getName] [$master getName] [llength [clock_path $pin]] $fanout \
            [format %.3f [get_property $pin slew_max_rise]] [format %.3f [lindex $times 0]] \
            [format %.3f [expr {[lindex $out_times 0] - [lindex $times 0]}]] \
            [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]] \
            [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] $parent] \t]
    }
    close $channel
}

if {[info exists ::env(TRACE_FILE)] && $::env(TRACE_FILE) ne ""} {

# Path from the port to each traced register: at each cell of the tree its
# master, the slew at its input, the cell's delay and the wire's delay to the
# next cell's input (or the register), and the net's length as routed
set share [expr {[info exists ::env(TRACE_SHARE)] ? $::env(TRACE_SHARE) : 0.02}]
set sorted [lsort -real -index 0 $clk_arrivals]
set count [expr {max(1, int(ceil($share * [llength $sorted])))}]
set traced [concat [lmap entry [lrange $sorted 0 $count-1] { list early {*}$entry }] \
    [lmap entry [lrange $sorted end-[expr {$count - 1}] end] { list late {*}$entry }]]
# Or the registers of an earlier trace (TRACE_REGISTERS), in their groups, so
# that one path is seen at two steps
if {[info exists ::env(TRACE_REGISTERS)] && $::env(TRACE_REGISTERS) ne ""} {
    set by_pin {}
    foreach entry $clk_arrivals { dict set by_pin [get_full_name [lindex $entry 1]] $entry }
    set traced {}
    set seen {}
    set channel [open $::env(TRACE_REGISTERS)]
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string match "group\t*" $line]} continue
        lassign [split $line \t] group register
        if {[dict exists $seen $register]} continue
        dict set seen $register 1
        if {![dict exists $by_pin $register]} { error "trace: no register $register" }
        lappend traced [list $group {*}[dict get $by_pin $register]]
    }
    close $channel
}

proc pin_arrival {db_iterm} {
    set name "[[$db_iterm getInst] getName]/[[$db_iterm getMTerm] getName]"
    set pin [get_pins [string map {\[ \\[ \] \\]} $name]]
    lassign [midway_arrival $pin clk] time
    set slew [get_property $pin slew_max_rise]
    list $time $slew
}

proc routed_length {net} {
    # Wire length in microns by layer, and the vias, of a routed net
    set lengths {}
    set vias 0
    set wire [$net getWire]
    if {$wire eq "NULL"} { return [list $lengths $vias] }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} { incr vias; continue }
        set layer [[$shape getTechLayer] getName]
        set length [expr {double(max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])) / $dbu}]
        set before [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$before + $length}]
    }
    list $lengths $vias
}

set channel [open $::env(TRACE_FILE) w]
puts $channel "# clock paths of the earliest and the latest [expr {$share * 100}]% of the registers of clk ($stage, $corner, $parasitics)"
puts $channel [join {group register register_arrival_ps level net driver master input_slew_ps input_arrival_ps cell_delay_ps output_arrival_ps wire_delay_ps fanout routed_um vias layers} \t]
foreach entry $traced {
    lassign $entry group arrival pin
    set sink [sta::sta_to_db_pin $pin]
    set stages {}
    set net [$sink getNet]
    set load $sink
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set input ""
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set input $iterm }
        }
        set stages [linsert $stages 0 [list $net $driver $input $load]]
        if {$input eq ""} break
        set load $input
        set net [$input getNet]
    }
    set level 0
    foreach stage $stages {
        lassign $stage net driver input load
        lassign [pin_arrival $driver] out_time
        lassign [pin_arrival $load] load_time
        if {$input ne ""} {
            lassign [pin_arrival $input] in_time in_slew
        } else {
            set in_time 0.0
            set in_slew 0.0
        }
        lassign [routed_length $net] lengths vias
        set total 0.0
        set layers {}
        dict for {layer length} $lengths {
            set total [expr {$total + $length}]
            lappend layers [format %s:%.1f $layer $length]
        }
        set fanout [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? 1 : [continue]} }]]
        puts $channel [join [list $group [get_full_name $pin] [format %.3f $arrival] $level [$net getName] \
            [[$driver getInst] getName] [[[$driver getInst] getMaster] getName] [format %.3f $in_slew] \
            [format %.3f $in_time] [format %.3f [expr {$out_time - $in_time}]] [format %.3f $out_time] \
            [format %.3f [expr {$load_time - $out_time}]] $fanout [format %.1f $total] $vias [join $layers ,]] \t]
        incr level
    }
}
close $channel
}
