# Routing layers: signals on M2 to M7, supply up to M9, pins on signal layers

source flow/checks/common.tcl
set block [open_checked_db]
set tech [[ord::get_db] getTech]

proc level {name} { [[[ord::get_db] getTech] findLayer $name] getRoutingLevel }
lassign [split $signal_layers -] low high
if {[level $low] != 2 || [level $high] != 7} { fail "signal layers are $signal_layers, not M2-M7" }
if {$supply_top_layer ne "M9"} { fail "top supply layer is $supply_top_layer, not M9" }

# Layers the router was given
if {[$block getMinRoutingLayer] != [level $low] || [$block getMaxRoutingLayer] != [level $high]} {
    fail "the database routes signals on levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"
}

# Supply wires
set supply_levels {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getType] ne "ROUTING"} continue
            dict set supply_levels [$layer getName] [$layer getRoutingLevel]
        }
    }
}
if {![dict size $supply_levels]} { fail "no supply wires" }
dict for {name value} $supply_levels {
    if {$value > [level $supply_top_layer]} { fail "supply wires on $name" }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
    if {![dict exists $supply_levels $layer]} { fail "no supply wires on $layer" }
}

# Signal wires, where routed, and pins. Wires below the lowest signal layer
# only reach cell pins, so the top layer is what counts.
set path_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set wire_levels {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in $path_ops} { dict set wire_levels [[$decoder getLayer] getName] 1 }
    }
}
foreach name [dict keys $wire_levels] {
    if {[level $name] > [level $high]} { fail "signal wires on $name" }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set name [[$box getTechLayer] getName]
            if {[level $name] < [level $low] || [level $name] > [level $high]} { fail "pin [$bterm getName] on $name" }
        }
    }
}
puts "supply layers: [dict keys $supply_levels]; signal wire layers: [dict keys $wire_levels]"

finish check_layers
