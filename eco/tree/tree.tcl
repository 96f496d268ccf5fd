# Release 1.5: the clock tree of release 1.4 balanced on its routed and filled
# layout (specification, section "Release 1.5")
#
# 1. The tree is balanced by the timer at SS on the parasitics that sign-off
#    extracts from release 1.4 (flow/clock_balance.tcl, with the ladders of
#    eco/tree/settings.tcl); no step may take setup or hold past its floor.
# 2. Endpoints under the setup target at SS take LVT on their worst path.
# 3. LVT logic cells with ample setup slack take RVT, for the tree's power.
# 4. Endpoints under the hold target at FF or SS take a buffer in front of the
#    data pin, on fill beside the register.
# 5. The nets whose pins changed are routed again with every other wire held
#    as a fixed shape; nothing else of release 1.4 may change.

source flow/common.tcl
source flow/report.tcl
source flow/clock_balance.tcl
source $::env(TREE_SETTINGS)
source eco/tree/held_routing.tcl
set ::clock_tree_built 1

set start_dir $::env(START_DIR)
read_timing_libraries {SS FF}
read_db $start_dir/6_2_final.odb
set_dont_use $dont_use_cells
read_constraints
set_parasitic_estimates
read_spef $::env(TREE_SPEF)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report [open $report_dir/tree.rpt w]
proc say {text} { puts $::report $text; puts $text }

proc worst {kind scene} {
    set paths [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1]
    if {![llength $paths]} { error "tree: no $kind path at $scene" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc endpoints_under {kind scene limit} {
    set found {}
    foreach path [find_timing_paths -path_delay $kind -scene $scene -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $limit] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

# Cells and wires of release 1.4, to show what changed
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { dict set wires_before [$net getName] [wire_shapes [$net getWire]] }
}
foreach scene {SS FF} { foreach kind {max min} { set before($scene,$kind) [worst $kind $scene] } }
say [format "release 1.4: setup %.2f ps at SS; hold %.2f ps at FF, %.2f ps at SS" $before(SS,max) $before(FF,min) $before(SS,min)]

# 1. Balance, each change kept only if no floor is crossed
set guard_setup [expr {min($tree_setup_floor, $before(SS,max))}]
set guard_hold [expr {min($tree_hold_floor, $before(FF,min), $before(SS,min))}]
rename balance_better balance_better_spread
proc balance_better {spread excess than_spread than_excess} {
    if {![balance_better_spread $spread $excess $than_spread $than_excess]} { return 0 }
    expr {[worst max SS] >= $::guard_setup && [worst min FF] >= $::guard_hold && [worst min SS] >= $::guard_hold}
}
lassign [balance_clock_tree $tree_balance_clock $tree_balance_scene $tree_balance_target $tree_balance_ladders \
    $tree_balance_rounds] spread_start spread_balanced -
say [format "balance: spread %.1f ps to %.1f ps at %s by the timer (floors: setup %.1f ps, hold %.1f ps)" \
    $spread_start $spread_balanced $tree_balance_scene $guard_setup $guard_hold]

# 2. Setup: LVT on the worst path of each endpoint under the target, the cell
# with the largest delay first, until the endpoint meets it. Clock cells,
# registers and cells without an LVT twin keep their masters.
proc lvt_twin {master} {
    if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L twin]} { return "" }
    if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
    return $twin
}
set setup_swaps {}
foreach {pin slack} [endpoints_under max SS $tree_setup_target] {
    set tried {}
    while {1} {
        set path [lindex [find_timing_paths -path_delay max -scene SS -to [get_pins $pin]] 0]
        set slack [get_property $path slack]
        if {$slack >= $tree_setup_target} break
        set best ""
        set best_delay 0
        set arrival ""
        foreach point [get_property $path points] {
            set point_pin [get_property $point pin]
            set time [get_property $point arrival]
            if {[get_property $point_pin direction] eq "output" && $arrival ne ""} {
                set inst [sta::sta_to_db_inst [get_property $point_pin instance]]
                set master [[$inst getMaster] getName]
                set twin [lvt_twin $master]
                if {$twin ne "" && ![[$inst getMaster] isSequential] && ![dict exists $tried [$inst getName]] &&
                    ![sta::is_clock $point_pin] && $time - $arrival > $best_delay} {
                    set best $inst
                    set best_delay [expr {$time - $arrival}]
                }
            }
            set arrival $time
        }
        if {$best eq ""} { error "tree: setup at $pin stays at [format %.2f $slack] ps with no cell left to take LVT" }
        dict set tried [$best getName] 1
        set old [[$best getMaster] getName]
        $best swapMaster [$db findMaster [lvt_twin $old]]
        lappend setup_swaps [list [$best getName] $old [lvt_twin $old] $pin]
    }
}
say "setup: [llength $setup_swaps] cells to LVT"
foreach swap $setup_swaps { say [format "  setup %s %s to %s for %s" {*}$swap] }

# 3. Power: logic cells in LVT whose outputs keep at least tree_recover_slack
# of setup slack at SS in RVT take RVT, the most slack first; the tree's LVT
# and the hold buffers are paid for so
set recover_swaps {}
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_L [$master getName]] || [$master isSequential] || [is_fill $inst] || [$inst isDoNotTouch]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clock 1 }
    }
    if {$clock} continue
    set slack [output_setup_slack $inst]
    if {$slack ne "INF" && $slack >= $tree_recover_slack} { lappend candidates [list $slack $inst] }
}
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    lassign $candidate slack inst
    set old [$inst getMaster]
    set twin [$db findMaster [regsub {_ASAP7_75t_L$} [$old getName] _ASAP7_75t_R]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    set after [output_setup_slack $inst]
    if {$after eq "INF" || $after >= $tree_recover_slack} {
        lappend recover_swaps [list [$inst getName] [$old getName] [$twin getName] $slack $after]
    } else {
        $inst swapMaster $old
    }
}
say "power: [llength $recover_swaps] of [llength $candidates] LVT cells with $tree_recover_slack ps or more to RVT"
foreach swap $recover_swaps { say [format "  power %s %s to %s, slack %.1f ps to %.1f ps" {*}$swap] }

# 4. Hold: a buffer in front of the data pin of each endpoint under the
# target at FF or SS, on a run of fill beside the register
set hold_pins [dict create]
foreach scene {FF SS} {
    dict for {pin slack} [endpoints_under min $scene $tree_hold_target] { dict set hold_pins $pin 1 }
}
set buffer_master [$db findMaster $tree_hold_buffer]
set touched_nets [dict create]
set new_cells {}
set removed_fill {}
set index 0
foreach pin [dict keys $hold_pins] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set site [find_fill_run $x $y [$buffer_master getWidth] [expr {round($tree_hold_search_um * $dbu)}]]
    if {$site eq ""} { error "tree: no fill within $tree_hold_search_um um of $pin" }
    lassign $site fills run_x run_y orient run_width
    set status [[lindex $fills 0] getPlacementStatus]
    foreach fill $fills { lappend removed_fill [$fill getName]; odb::dbInst_destroy $fill }
    set name tree_hold_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setOrient $orient
    $buffer setLocation $run_x $run_y
    $buffer setPlacementStatus PLACED
    lappend new_cells $name
    foreach fill [refill_gap [expr {$run_x + [$buffer_master getWidth]}] $run_y $orient \
            [expr {$run_width - [$buffer_master getWidth]}] $status tree_fill_$index] {
        lappend new_cells [$fill getName]
    }
    set old_net [$iterm getNet]
    set new_net [odb::dbNet_create $block ${name}_data]
    $iterm disconnect
    $iterm connect $new_net
    [$buffer findITerm A] connect $old_net
    [$buffer findITerm Y] connect $new_net
    dict set touched_nets [$old_net getName] 1
    dict set touched_nets ${name}_data 1
    say [format "  hold %s: %s at %.3f %.3f um, net %s" $pin $name [expr {$run_x / double($dbu)}] \
        [expr {$run_y / double($dbu)}] [$old_net getName]]
    incr index
}
global_connect
say "hold: [dict size $hold_pins] buffers, [llength $removed_fill] fill cells taken off, [expr {[llength $new_cells] - $index}] put back"

# 5. The touched nets routed again, every other wire held
if {[dict size $touched_nets]} {
    route_with_held_wires [dict keys $touched_nets] $report_dir/tree_route_drc.rpt
}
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
foreach name [dict keys $touched_nets] { if {![dict exists $wires_before $name]} { lappend rerouted $name } }
if {[llength $moved]} { error "cells of release 1.4 moved: [lrange $moved 0 9]" }
foreach name $removed { if {[lsearch -exact $removed_fill $name] < 0} { error "cell $name of release 1.4 removed" } }
foreach name $rerouted { if {![dict exists $touched_nets $name]} { error "wire of $name changed, which the plan does not touch" } }

save_stage 5_4_eco
write_def $out_dir/5_4_eco.def
write_verilog -remove_cells $physical_cells $out_dir/5_4_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
save_stage 6_1_fill

say "cells resized: [llength $resized]"
foreach entry [lsort -index 0 $resized] { say [format "  resized %s %s to %s" {*}$entry] }
say "cells added: [llength $added]"
foreach name [lsort $added] { say "  added $name [[[$block findInst $name] getMaster] getName]" }
say "cells removed: [llength $removed]"
foreach name [lsort $removed] { say "  removed $name [lindex [dict get $cells_before $name] 0]" }
say "cells moved: 0"
say "nets routed again: [llength $rerouted]"
foreach name [lsort $rerouted] { say "  rerouted $name" }
close $report
