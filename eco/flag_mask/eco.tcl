# Flag mask on the routed layout of release 1.0: the mask register beside the
# other coefficient registers, one gate in front of limit_off_q, and the new
# register stitched into its nearest scan chain. No cell of release 1.0 moves.

source flow/common.tcl
source flow/report.tcl
set ::clock_tree_built 1

set start_dir $::env(ECO_START_DIR)
read_timing_libraries {SS FF}
read_db $start_dir/5_4_eco.odb
set_dont_use $dont_use_cells
read_constraints
set_parasitic_estimates
read_spef $start_dir/5_4_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $out_dir/scan

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_slacks {inst pin} {
    set timing_pin [get_pins [$inst getName]/$pin]
    format "setup %.1f ps, hold %.1f ps" [get_property $timing_pin slack_max] [get_property $timing_pin slack_min]
}

# Objects of the change, by their netlist names
set mask_name {u_scorer.coef_q\[63\]$_DFF_P_}
set neighbour [find_inst {u_scorer.coef_q[62]$_DFF_P_}]
set limit_off [find_inst {u_scorer.limit_off_q$_DFF_P_}]
set coef_ram [find_inst u_scorer.u_coef.u_macro]

# The resynthesized netlist must add exactly this register to the layout's,
# as a flop that the scan swap maps
set added {}
set channel [open $::env(ECO_NETLIST)]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(DFF\S+)\s+\\(\S+)\s+\($} $line -> master name]} continue
    if {[$block findInst $name] eq "NULL"} { lappend added $name $master }
}
close $channel
if {[llength $added] != 2 || [lindex $added 0] ne [string map {\\ {}} $mask_name]} {
    error "the resynthesized netlist adds {$added}, not $mask_name alone"
}
set mask_master [$db findMaster [dict get $scan_flop_map [lindex $added 1]]]
set report [open $report_dir/flag_mask.rpt w]
puts $report "new register [lindex $added 0]: [lindex $added 1] in synthesis, [$mask_master getName] in the layout"
puts $report "before: limit_off_q/D [pin_slacks $limit_off D]"

# From here on the global router follows every net that changes
global_route -start_incremental
set touched {}

# Mask register: D from the RAM's bit 63, clock and scan enable as its neighbour
set mask [odb::dbInst_create $block $mask_master $mask_name]
set rdata [[$coef_ram findITerm {rd_out[63]}] getNet]
[$mask findITerm D] connect $rdata
foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$mask findITerm $pin] connect $net
    lappend touched $net
}
lappend touched $rdata
set mask_n [odb::dbNet_create $block eco_flag_mask_n]
[$mask findITerm QN] connect $mask_n

# limit_off_q takes (&threshold) | mask. Its D comes from an inverter, so a
# NAND2 of the inverter's input and the register's QN gives the new function.
set limit_off_d [$limit_off findITerm D]
set old_d [$limit_off_d getNet]
set inverter [[$old_d getFirstOutput] getInst]
if {![string match INV* [[$inverter getMaster] getName]]} {
    error "limit_off_q/D is driven by [[$inverter getMaster] getName], not an inverter"
}
set all_ones_n [[$inverter findITerm A] getNet]
regsub {^INV[^_]*_} [[$inverter getMaster] getName] NAND2x1_ gate_master
set gate [odb::dbInst_create $block [$db findMaster $gate_master] eco_flag_mask_gate]
set gate_out [odb::dbNet_create $block eco_limit_off_d]
[$gate findITerm A] connect $all_ones_n
[$gate findITerm B] connect $mask_n
[$gate findITerm Y] connect $gate_out
$limit_off_d disconnect
$limit_off_d connect $gate_out
lappend touched $old_d $all_ones_n
global_connect

# Places: the register on its neighbour, the gate between the inverter and
# limit_off_q. Every cell of release 1.0 is locked while the placer makes room.
lassign [center $neighbour] x y
$mask setLocation $x $y
lassign [center $inverter] inverter_x inverter_y
lassign [center $limit_off] limit_x limit_y
$gate setLocation [expr {($inverter_x + $limit_x) / 2}] [expr {($inverter_y + $limit_y) / 2}]
set status {}
foreach inst [$block getInsts] {
    if {$inst eq $mask || $inst eq $gate} {
        $inst setPlacementStatus PLACED
        continue
    }
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
check_placement -verbose
foreach inst [list $mask $gate] {
    puts $report [format "placed %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
        {*}[lmap value [$inst getLocation] { ord::dbu_to_microns $value }]]
}

# Scan: the register goes behind the nearest flop of the shortest core chains,
# whose successor then takes the register's QN. The longest chain, and with it
# the tester's shift count, stays as it was.
set chains {}
set channel [open $start_dir/scan/chains_cts.txt]
set header {}
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} { lappend header $line; continue }
    if {[lindex $line 0] eq "chain"} {
        lassign $line - index clock length polarity
        dict set chains $index [dict create clock $clock polarity $polarity flops {}]
    } else {
        dict with chains $index { lappend flops [string trim $line] }
    }
}
close $channel

set shortest {}
dict for {index chain} $chains {
    if {[dict get $chain clock] eq "clk"} { lappend shortest [llength [dict get $chain flops]] }
}
set shortest [tcl::mathfunc::min {*}$shortest]
lassign [center $mask] x y
set nearest {}
dict for {index chain} $chains {
    if {[dict get $chain clock] ne "clk" || [llength [dict get $chain flops]] != $shortest} continue
    set position 0
    foreach name [dict get $chain flops] {
        lassign [center [find_inst $name]] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $index $position] }
        incr position
    }
}
lassign $nearest distance index position
set flops [dict get $chains $index flops]
set before [find_inst [lindex $flops $position]]
if {$position + 1 < [llength $flops]} {
    set after_pin [[find_inst [lindex $flops [expr {$position + 1}]]] findITerm SI]
} else {
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    set after_pin [[[$scan_out getFirstOutput] getInst] findITerm A]
}
set chain_net [$after_pin getNet]
$after_pin disconnect
$after_pin connect $mask_n
[$mask findITerm SI] connect $chain_net
lappend touched $chain_net
dict set chains $index flops [linsert $flops [expr {$position + 1}] [string map {\\ {}} $mask_name]]
dict set chains $index polarity [expr {[dict get $chains $index polarity] eq "inverted" ? "true" : "inverted"}]
puts $report [format "scan: chain %d, behind %s (%.1f um away), ahead of %s" $index [$before getName] \
    [ord::dbu_to_microns $distance] [[$after_pin getInst] getName]]

foreach file {chains.txt chains_cts.txt} {
    set channel [open $out_dir/scan/$file w]
    foreach line $header { puts $channel $line }
    dict for {number chain} $chains {
        dict with chain {
            puts $channel "chain $number $clock [llength $flops] $polarity"
            foreach name $flops { puts $channel "  $name" }
        }
    }
    close $channel
}

# Routes: the nets whose pins changed lose their wires and are routed again,
# with the new nets
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "nets routed again: [llength $touched] changed, 2 new"
foreach net $touched { puts $report "  [$net getName]" }
global_route -end_incremental
route_and_check eco

# Saved under the name of the routed stage of release 1.0, which the fill,
# final and check scripts read
save_stage 5_4_eco
write_def $out_dir/5_4_eco.def
write_verilog -remove_cells $physical_cells $out_dir/5_4_eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_4_eco.spef
read_spef $out_dir/5_4_eco.spef

# The new paths keep the margins of the routed repair
set failed 0
foreach {inst pin} [list $limit_off D $mask D $mask SI [$after_pin getInst] [[$after_pin getMTerm] getName]] {
    set timing_pin [get_pins [$inst getName]/$pin]
    set setup [get_property $timing_pin slack_max]
    set hold [get_property $timing_pin slack_min]
    set verdict [expr {$setup < $setup_margin || $hold < $hold_margin ? "under the margins" : "met"}]
    if {$verdict ne "met"} { set failed 1 }
    puts $report [format "after: %s/%s setup %.1f ps, hold %.1f ps, %s" [$inst getName] $pin $setup $hold $verdict]
}
close $report
puts [read [open $report_dir/flag_mask.rpt]]
report_stage 5_4_eco
if {$failed} { error "a path of the change is under the margins" }
