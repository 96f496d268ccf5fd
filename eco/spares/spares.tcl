# Release 1.3: spare groups on free sites of the routed layout of release 1.2.
# Every cell of release 1.2 stays locked; only the new tie nets are routed.

source flow/common.tcl
source flow/report.tcl
source $::env(SPARE_SETTINGS)
set ::clock_tree_built 1

set start_dir $::env(START_DIR)
read_timing_libraries {SS FF}
read_db $start_dir/5_4_eco.odb
set_dont_use $dont_use_cells
read_constraints
set_parasitic_estimates
read_spef $start_dir/5_4_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set cells_before [count_cells]
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]

# Every cell of release 1.2 is locked while the spares are legalised
set held [dict create]
foreach inst [$block getInsts] {
    dict set held [$inst getName] [list [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}

# Spares on the sites of the plan; inputs on the group's low or high tie,
# outputs open
set report [open $report_dir/spares.rpt w]
puts $report [format "%-10s %-14s %-6s %9s %9s" group unit reason x_um y_um]
source eco/spares/insert.tcl
lassign [insert_spare_groups $::env(SPARE_PLAN) $report] groups spares tie_nets

detailed_placement
check_placement -verbose

# No cell of release 1.2 moved; each gets its own placement status back
set moved 0
dict for {name entry} $held {
    lassign $entry status location orient
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} { incr moved }
    $inst setPlacementStatus $status
}
if {$moved} { error "$moved cells of release 1.2 moved" }

# Wires of release 1.2 stand as fixed shapes while the ties are routed, so the
# router can neither move nor reroute them; a net's own wire stays underneath
# and takes over again afterwards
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

set held_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set shapes [wire_shapes [$net getWire]]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes { odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE }
    $net setSpecial
    dict set held_nets [$net getName] $shapes
}
puts "[dict size $held_nets] nets of release 1.2 held"

global_route
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/spares_drc.rpt -droute_end_iter $detail_route_iterations \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
dict for {name shapes} $held_nets {
    set net [$block findNet $name]
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
    $net clearSpecial
}

# The router's checker then reads the whole block as it stands, with the
# report that the routed gate reads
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

set rerouted {}
dict for {name shapes} $held_nets {
    if {[wire_shapes [[$block findNet $name] getWire]] ne $shapes} { lappend rerouted $name }
}
if {[llength $rerouted]} { error "[llength $rerouted] wires of release 1.2 changed: [lrange $rerouted 0 9]" }

# Saved under the name of the routed stage, which fill, final and the checks read
save_stage 5_4_eco
write_def $out_dir/5_4_eco.def
write_verilog -remove_cells $physical_cells $out_dir/5_4_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
read_spef $out_dir/5_4_eco.spef
set setup_after [worst_slack -max]
set hold_after [worst_slack -min]

puts $report ""
puts $report "groups [llength $groups], spares and ties [llength $spares], tie nets [llength $tie_nets]"
puts $report "cells $cells_before before, [count_cells] after"
puts $report "nets of release 1.2 held: [dict size $held_nets], routed again: [llength $rerouted]"
puts $report [format "setup %.2f ps before, %.2f ps after" $setup_before $setup_after]
puts $report [format "hold %.2f ps before, %.2f ps after" $hold_before $hold_after]
close $report
puts [read [open $report_dir/spares.rpt]]
report_stage 5_4_eco

# The tie wires may load a neighbour by coupling, but no path may fall under
# the margins
if {$setup_after < min($setup_before, $setup_margin) - 1 || $hold_after < min($hold_before, $hold_margin) - 1} {
    error "the spares cost slack"
}
