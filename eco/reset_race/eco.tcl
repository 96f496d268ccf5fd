# Releases 1.6 and 2.1: the core reset repairs of the RTL patch on the routed
# and filled layout of releases 1.5 and 2.0 (specification, section "Release
# 1.6 and 2.1"). The plan names each new cell, net and pin; a new cell takes
# the run of fill nearest the instance that the plan names, and the rest of
# the run is filled again. The touched nets are routed with every other wire
# held, and nothing else of the release below may change.

source flow/common.tcl
source flow/report.tcl
source eco/tree/held_routing.tcl
set ::clock_tree_built 1

set start_dir $::env(START_DIR)
read_timing_libraries {SS FF}
read_db $start_dir/6_2_final.odb
set_dont_use $dont_use_cells
read_spef $start_dir/5_4_eco.spef
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report [open $report_dir/reset_race.rpt w]
proc say {text} { puts $::report $text; puts $text }

proc worst {kind scene} {
    set paths [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1]
    if {![llength $paths]} { error "reset_race: no $kind path at $scene" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Cells and wires of the release below, to show what changed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set wires_before [$net getName] [wire_shapes [$net getWire]] }
}
foreach scene {SS FF} { foreach kind {max min} { set before($scene,$kind) [worst $kind $scene] } }
say [format "release below: setup %.2f ps at SS; hold %.2f ps at FF, %.2f ps at SS" \
    $before(SS,max) $before(FF,min) $before(SS,min)]

# M1 and M2 wires of the release below in 2 um buckets: a new cell goes where
# none runs over it, since the held wires would short its pins and shapes
set bucket [expr {2 * $dbu}]
set wire_buckets [dict create]
set lower_layers [list [[$db getTech] findLayer M1] [[$db getTech] findLayer M2]]
dict for {name shapes} $wires_before {
    foreach shape $shapes {
        lassign $shape kind layer x0 y0 x1 y1
        if {$kind ne "rect" || [lsearch -exact $lower_layers $layer] < 0} continue
        for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
            for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
                dict lappend wire_buckets $bx,$by [list $x0 $y0 $x1 $y1]
            }
        }
    }
}

proc wires_over {x0 y0 x1 y1} {
    global bucket wire_buckets
    set found {}
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
        for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
            if {![dict exists $wire_buckets $bx,$by]} continue
            foreach rect [dict get $wire_buckets $bx,$by] {
                lassign $rect rx0 ry0 rx1 ry1
                if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} { lappend found $rect }
            }
        }
    }
    llength [lsort -unique $found]
}

# The run of fill for a cell of the given size: the fewest wires over it, then
# the nearest; {fills x y orient width} as find_fill_run gives it, or ""
proc find_clear_fill {x y width height reach} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} continue
        lassign [$inst getLocation] fx fy
        if {abs($fx - $x) > $reach || abs($fy - $y) > $reach} continue
        dict lappend rows $fy [list $fx $inst]
    }
    set best ""
    set best_key ""
    dict for {row fills} $rows {
        set fills [lsort -integer -index 0 $fills]
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set run {}
            set start [lindex $fills $first 0]
            set end $start
            for {set next $first} {$next < $count && $end - $start < $width} {incr next} {
                lassign [lindex $fills $next] fx inst
                if {$fx != $end} break
                lappend run $inst
                set end [expr {$fx + [[$inst getMaster] getWidth]}]
            }
            if {$end - $start < $width} continue
            set key [list [wires_over $start $row [expr {$start + $width}] [expr {$row + $height}]] \
                [expr {abs($start - $x) + abs($row - $y)}]]
            if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] ||
                    ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
                set best [list $run $start $row [[lindex $run 0] getOrient] [expr {$end - $start}]]
                set best_key $key
            }
        }
    }
    return $best
}

# New cells on fill next to the instance that the plan names: the nearest run
# of fill wide enough, the rest of the run filled again. A cell that moves
# leaves a hole, which is filled once routing is done.
proc occupy_fill {cell near} {
    global block dbu eco_search_um removed_fill new_cells cell_sites
    set master [$cell getMaster]
    set anchor [$block findInst $near]
    if {$anchor eq "NULL"} { error "no instance $near to place [$cell getName] by" }
    lassign [$anchor getLocation] x y
    set site [find_clear_fill $x $y [$master getWidth] [$master getHeight] [expr {round($eco_search_um * $dbu)}]]
    if {$site eq ""} { error "no fill within $eco_search_um um of $near for [$cell getName]" }
    lassign $site fills run_x run_y orient run_width
    set status [[lindex $fills 0] getPlacementStatus]
    # Fill put back around an earlier new cell may be taken again
    foreach fill $fills {
        set at [lsearch -exact $new_cells [$fill getName]]
        if {$at >= 0} { set new_cells [lreplace $new_cells $at $at] } else { lappend removed_fill [$fill getName] }
        odb::dbInst_destroy $fill
    }
    $cell setOrient $orient
    $cell setLocation $run_x $run_y
    $cell setPlacementStatus PLACED
    dict set cell_sites [$cell getName] [list $run_x $run_y $orient [$master getWidth] $status]
    foreach fill [refill_gap [expr {$run_x + [$master getWidth]}] $run_y $orient \
            [expr {$run_width - [$master getWidth]}] $status [$cell getName]_fill[incr ::fill_round]] {
        lappend new_cells [$fill getName]
    }
    say [format "  cell %s %s at %.3f %.3f um, by %s, under %d wires" [$cell getName] [$master getName] \
        [expr {$run_x / double($dbu)}] [expr {$run_y / double($dbu)}] $near \
        [wires_over $run_x $run_y [expr {$run_x + [$master getWidth]}] [expr {$run_y + [$master getHeight]}]]]
}

proc place_on_fill {name master_name near} {
    global block db new_cells cell_anchors
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set cell [odb::dbInst_create $block $master $name]
    lappend new_cells $name
    dict set cell_anchors $name $near
    occupy_fill $cell $near
}

set holes {}
proc move_cell {name} {
    global block holes cell_sites cell_anchors
    lappend holes [dict get $cell_sites $name]
    set cell [$block findInst $name]
    $cell setPlacementStatus NONE
    $cell setLocation 0 0
    occupy_fill $cell [dict get $cell_anchors $name]
}

# The plan: "cell NAME MASTER NEAR" places a new cell, "net NAME" makes a net,
# "pin INSTANCE PIN NET" moves a pin onto NET, "size INSTANCE MASTER" gives a
# cell another master of its width
set eco_search_um 12
set removed_fill {}
set new_cells {}
set cell_sites [dict create]
set cell_anchors [dict create]
set fill_round 0
set sized [dict create]
set touched [dict create]
# Cells and nets first, so that a pin line may name a net made further down
set channel [open $::env(RESET_RACE_PLAN)]
set plan {}
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend plan $line
}
close $channel
set plan [concat [lsearch -all -inline -regexp $plan {^(cell|net) }] [lsearch -all -inline -not -regexp $plan {^(cell|net) }]]
foreach line $plan {
    switch -- [lindex $line 0] {
        cell {
            lassign $line - name master near
            if {[$block findInst $name] ne "NULL"} { error "instance $name exists already" }
            place_on_fill $name $master $near
        }
        net {
            set name [lindex $line 1]
            if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
            dict set touched [[odb::dbNet_create $block $name] getName] 1
        }
        pin {
            lassign $line - inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "no instance $inst_name" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "no net $net_name" }
            # Port buffers and spares are dont_touch; the flag goes back on
            set untouchable [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            $inst setDoNotTouch $untouchable
            dict set touched [$net getName] 1
        }
        size {
            lassign $line - inst_name master_name
            set inst [$block findInst $inst_name]
            set master [$db findMaster $master_name]
            if {$inst eq "NULL" || $master eq "NULL"} { error "no instance $inst_name or master $master_name" }
            if {[$master getWidth] != [[$inst getMaster] getWidth]} { error "$master_name is not as wide as $inst_name" }
            set untouchable [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $inst swapMaster $master
            $inst setDoNotTouch $untouchable
            dict set sized $inst_name 1
            say "  size $inst_name $master_name"
        }
        default { error "plan line not understood: $line" }
    }
}
global_connect
say "plan: [llength $new_cells] cells placed, [llength $removed_fill] fill cells taken off, [dict size $touched] nets touched"

# A new cell with an open input stops the run
foreach name $new_cells {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "$name/[[$iterm getMTerm] getName] is open" }
    }
}

# The touched nets routed again, every other wire held as a fixed shape. A new
# cell with a pin that the held wires shut in moves to the next run of fill.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net isSpecial]} { error "$name is a special net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes [$net getWire]] { odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE }
    $net setSpecial
    lappend held $net
}
say "[llength $held] nets held, [dict size $touched] to route"
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 0} {1} {incr round} {
    global_route
    set log $report_dir/reset_race_route_$round.log
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $report_dir/reset_race_route_drc.rpt \
        -droute_end_iter $detail_route_iterations -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -verbose 1} message]
    utl::teeFileEnd
    if {!$failed} break
    set channel [open $log]
    set shut [lsort -unique [lmap {- name} [regexp -all -inline -line {No access point for ([^/ ]+)/} [read $channel]] { set name }]]
    close $channel
    set movable [lmap name $shut { expr {[lsearch -exact $new_cells $name] >= 0 ? $name : [continue]} }]
    if {![llength $movable] || $round >= 6} { error "routing: $message" }
    foreach name $movable { say "  $name: a pin is shut in, moved"; move_cell $name }
}
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}
foreach hole $holes {
    lassign $hole x y orient width status
    foreach fill [refill_gap $x $y $orient $width $status hole_fill[incr fill_round]] { lappend new_cells [$fill getName] }
}
global_connect
check_whole_block $report_dir

# Nothing but the plan's cells and nets changed
set moved {}
set resized {}
set removed {}
dict for {name entry} $cells_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend removed $name; continue }
    lassign $entry master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { lappend moved $name }
    if {[[$inst getMaster] getName] ne $master} { lappend resized [list $name $master [[$inst getMaster] getName]] }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} { lappend added [$inst getName] }
}
set rerouted {}
dict for {name shapes} $wires_before {
    set net [$block findNet $name]
    if {$net eq "NULL" || [wire_shapes [$net getWire]] ne $shapes} { lappend rerouted $name }
}
foreach name [dict keys $touched] { if {![dict exists $wires_before $name]} { lappend rerouted $name } }
if {[llength $moved]} { error "cells of the release below moved: [lrange $moved 0 9]" }
foreach entry $resized { if {![dict exists $sized [lindex $entry 0]]} { error "cell [lindex $entry 0] resized, which the plan does not size" } }
foreach name $removed { if {[lsearch -exact $removed_fill $name] < 0} { error "cell $name of the release below removed" } }
foreach name $rerouted { if {![dict exists $touched $name]} { error "wire of $name changed, which the plan does not touch" } }

save_stage 5_4_eco
write_def $out_dir/5_4_eco.def
write_verilog -remove_cells $physical_cells $out_dir/5_4_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
save_stage 6_1_fill

say "cells added: [llength $added]"
foreach name [lsort $added] { say "  added $name [[[$block findInst $name] getMaster] getName]" }
say "cells removed: [llength $removed]"
foreach name [lsort $removed] { say "  removed $name [lindex [dict get $cells_before $name] 0]" }
say "cells moved: 0"
say "cells resized: [llength $resized]"
foreach entry [lsort -index 0 $resized] { say [format "  resized %s %s to %s" {*}$entry] }
say "nets routed again: [llength $rerouted]"
foreach name [lsort $rerouted] { say "  rerouted $name" }

close $report
