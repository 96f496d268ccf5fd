# Release 1.2: clock tree and hold repair again, on the placement of release 1.1

source flow/common.tcl
source flow/report.tcl
source $::env(POWER_SETTINGS)
read_timing_libraries {SS FF}
read_db $::env(START_DIR)/5_4_eco.odb
set_dont_use $::dont_use_cells
read_constraints
set_parasitic_estimates

set block [ord::get_db_block]
set cells_before [count_cells]

# The logic of release 1.1 stays: no later repair rebuilds cones, swaps pins or
# takes out a port buffer. The settings are kept in the database for the
# routing stages.
router_step keep_logic_and_port_buffers

# Every wire goes, since the router lays the whole block again behind the new tree
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The tree of release 1.1 and its hold buffers come out. A buffer on an output
# port's net gives that net its input's driver and loads, so the port keeps its
# net.
proc remove_buffer {inst} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]] && [llength [$input getBTerms]]} { return 0 }
    set keep $input
    set drop $output
    if {[llength [$output getBTerms]]} {
        set keep $output
        set drop $input
    }
    odb::dbInst_destroy $inst
    foreach iterm [$drop getITerms] {
        $iterm disconnect
        $iterm connect $keep
    }
    odb::dbNet_destroy $drop
    return 1
}

# The leaf buffers of the SRAM clock pins stay where they stand. Each leaves
# its clock net during the build and then takes its input from the parent of
# the nearest new leaf of that net, as in release 1.0.
set removed_tree 0
set removed_hold 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_macro_* $name]} continue
    if {[string match clkbuf* $name]} {
        incr removed_tree [remove_buffer $inst]
    } elseif {[string match hold* $name]} {
        incr removed_hold [remove_buffer $inst]
    }
}
set macro_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_macro_* [$inst getName]]} continue
    set input [$inst findITerm A]
    lappend macro_leaves [list $inst [$input getNet]]
    $input disconnect
}
puts "removed $removed_tree tree buffers and $removed_hold hold buffers, kept [llength $macro_leaves] SRAM clock leaves"

# Port nets and the cells on them keep what release 1.1 had, so that the
# timing views keep each port's capacitance and drive: no repair resizes a port
# buffer, puts a delay cell in its place or buffers a port net
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_cells 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] in {POWER GROUND CLOCK ANALOG}} continue
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 1
        incr port_cells
    }
}
puts "$port_cells cells on port nets held as they are"

# New tree: leaves may drive more registers at a slower edge, on smaller buffers
clock_tree_synthesis -root_buf $tree_root_buffer -buf_list $tree_buffers \
    -sink_clustering_size $tree_leaf_fanout {*}[router_options clock_tree_leaves]

# Every clock net keeps twice the spacing to its neighbours, which takes the
# coupling off the wires that switch in every cycle
create_ndr -name clock_spacing -spacing $tree_spacing
assign_ndr -ndr clock_spacing -all_clocks

# Leaf nets under a clock net: behind tree buffers alone, with register clock
# pins among the loads
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match clkbuf* [$inst getName]]} {
            lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

foreach entry $macro_leaves {
    lassign $entry buffer root
    set box [$buffer getBBox]
    set best ""
    set best_distance Inf
    foreach leaf [leaf_nets $root] {
        set driver_box [[[$leaf getFirstOutput] getInst] getBBox]
        set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq "" || $best eq $root} { error "no leaf of the new tree under [$root getName] for [$buffer getName]" }
    [$buffer findITerm A] connect [[[[$best getFirstOutput] getInst] findITerm A] getNet]
}
global_connect

# Port budgets from the mean arrival, then setup and hold at both corners. Hold
# repair may take the delay cells, which pad a long chain on a through-bus input
# with one cell where buffers took six.
set ::clock_tree_built 1
read_constraints
pad_port_budgets $port_margin
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $setup_margin
swap_to_slvt $setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
repair_design
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_clock_skew >> $report_dir/4_1_cts.rpt
report_hold_buffers 4_1_cts [count_hold_buffers]
puts "cells $cells_before before, [count_cells] after"

save_stage 4_1_cts
