# Release 1.4: FLAGS_OFF in spares of release 1.3 and the VSS feed west of
# bank 0, in metal and vias alone on the routed and filled layout of release 1.3

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1

set start_dir $::env(START_DIR)
set eco_dir $::env(FLAGS_OFF_DIR)
read_timing_libraries {SS FF}
read_db $start_dir/6_2_final.odb
set_dont_use $dont_use_cells
read_constraints
set_parasitic_estimates
read_spef $start_dir/5_4_eco.spef

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# Cells of release 1.3, to show that none moves or changes
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Wires of a net as a list, to compare before and after
proc wire_shapes {wire} {
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

# VSS feed of the rail end west of bank 0
set vss_boxes_before [llength [concat {*}[lmap swire [[$block findNet VSS] getSWires] { $swire getWires }]]]
source $::env(FLAGS_OFF_GRID)
set vss_boxes_after [llength [concat {*}[lmap swire [[$block findNet VSS] getSWires] { $swire getWires }]]]

# Netlist change of the plan
set touched [dict create]
set untouchable [dict create]
set new_nets {}
set channel [open $::env(FLAGS_OFF_PLAN)]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    switch -- [lindex $line 0] {
        net {
            set name [lindex $line 1]
            if {[$block findNet $name] ne "NULL"} { error "net $name exists already" }
            odb::dbNet_create $block $name
            lappend new_nets $name
            dict set touched $name 1
        }
        pin {
            lassign $line - inst_name pin_name net_name
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { error "no instance $inst_name" }
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} { error "$inst_name has no pin $pin_name" }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { error "no net $net_name" }
            # Spares are dont_touch since release 1.3; the flag goes back on below
            if {[$inst isDoNotTouch]} {
                $inst setDoNotTouch 0
                dict set untouchable $inst_name 1
            }
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
                $iterm disconnect
            }
            $iterm connect $net
            dict set touched $net_name 1
        }
        default { error "plan line not understood: $line" }
    }
}
close $channel
dict for {name -} $untouchable { [$block findInst $name] setDoNotTouch 1 }

# A net whose pins changed is routed again whole
dict for {name -} $touched {
    set net [$block findNet $name]
    if {[$net isSpecial]} { error "$name is a special net" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# Every other wire stands as a fixed shape while the plan's nets are routed, as
# for the spares of release 1.3
set held_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes [$net getWire]]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes { odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE }
    $net setSpecial
    dict set held_nets [$net getName] $shapes
}
puts "[dict size $held_nets] nets of release 1.3 held, [dict size $touched] to route"

global_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/flags_off_route_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
dict for {name shapes} $held_nets {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}

# The router's checker on the whole block, with the report the routed gate reads
drt::check_drc -output_file $report_dir/eco_drc.rpt
router_step wiring_check
set violations 0
set channel [open $report_dir/eco_drc.rpt]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $channel
set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
set channel [open $report_dir/eco_summary.rpt w]
puts $channel "router violations $violations"
puts $channel "antenna violations $antenna_violations"
close $channel
if {$violations || $antenna_violations} { error "$violations router violations, $antenna_violations antenna violations" }

# Nothing but the plan's nets and VSS changed
set rerouted {}
dict for {name shapes} $held_nets {
    if {[wire_shapes [[$block findNet $name] getWire]] ne $shapes} { lappend rerouted $name }
}
if {[llength $rerouted]} { error "[llength $rerouted] wires of release 1.3 changed: [lrange $rerouted 0 9]" }
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { error "new cell $name" }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
    }
}
if {[llength $changed] || [dict size $cells_before] != [llength [$block getInsts]]} {
    error "cells of release 1.3 changed: [lrange $changed 0 9]"
}

# Saved as the routed stage for the checks and as the filled stage for final;
# fill is a base layer, so it is not run again
save_stage 5_4_eco
write_def $out_dir/5_4_eco.def
write_verilog -remove_cells $physical_cells $out_dir/5_4_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
read_spef $out_dir/5_4_eco.spef
save_stage 6_1_fill
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]

# New paths at both corners
set report [open $report_dir/flags_off.rpt w]
puts $report "nets routed: [dict size $touched] ([llength $new_nets] new)"
foreach name [lsort [dict keys $touched]] { puts $report "  $name" }
puts $report "VSS shapes: $vss_boxes_before before, $vss_boxes_after after"
puts $report "cells [dict size $cells_before], none moved, resized, added or removed"
puts $report "nets of release 1.3 held: [dict size $held_nets], wires changed: [llength $rerouted]"
puts $report [format "setup %.2f ps before, %.2f ps after" $setup_before $setup_after]
puts $report [format "hold %.2f ps before, %.2f ps after" $hold_before $hold_after]
close $report
foreach name $new_nets {
    foreach {kind corner} {max SS min FF} {
        set paths [find_timing_paths -through [get_nets $name] -path_delay $kind -corner $corner]
        foreach path $paths {
            puts [format "%-20s %s %s slack %.2f ps  %s -> %s" $name $kind $corner [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
puts [read [open $report_dir/flags_off.rpt]]
report_stage 5_4_eco

if {$setup_after < min($setup_before, $setup_margin) - 1 || $hold_after < min($hold_before, $hold_margin) - 1} {
    error "the change costs slack"
}
