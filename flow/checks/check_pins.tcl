# Pin sides: render north, measured and bus in west, score and bus out east,
# AHB, clocks, resets and test south

source flow/checks/common.tcl
set block [open_checked_db]

set sides {
    render_*   top
    meas_*     left
    bus_in_*   left
    score_*    right
    bus_out_*  right
    ahb_*      bottom
    clk        bottom
    hclk       bottom
    rst_n      bottom
    hresetn    bottom
    test_mode  bottom
    scan_*     bottom
}

set die [$block getDieArea]
set counts {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$wanted eq ""} { fail "$name has no side"; continue }
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$box dx] == 0} { fail "$name is not placed"; continue }
    set side ""
    if {[$box yMax] >= [$die yMax]} { set side top }
    if {[$box yMin] <= [$die yMin]} { set side bottom }
    if {[$box xMin] <= [$die xMin]} { set side left }
    if {[$box xMax] >= [$die xMax]} { set side right }
    if {$side ne $wanted} { fail "$name lies on the [expr {$side eq "" ? "inside" : $side}], not the $wanted edge" }
    dict incr counts $wanted
}
puts "pins by edge: $counts"

# Through bus: bit i of bus_out faces bit i of bus_in across the die, so that
# abutted slices meet pin to pin, and the bits climb in order
proc pin_shape {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name"; return {} }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} { fail "$name has no pin"; return {} }
    set box [lindex [$bpin getBoxes] 0]
    list [[$box getTechLayer] getName] [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
set data_bits [llength [lsearch -all [lmap bterm [$block getBTerms] { $bterm getName }] {bus_in_data\[*}]]
if {$data_bits == 0} { fail "no bus_in_data pins" }
set previous ""
set facing 0
for {set index -1} {$index < $data_bits} {incr index} {
    set bit [expr {$index < 0 ? "valid" : "data\[$index\]"}]
    set in [pin_shape bus_in_$bit]
    set out [pin_shape bus_out_$bit]
    if {$in eq "" || $out eq ""} continue
    lassign $in in_layer in_y0 in_y1 in_x0 in_x1
    lassign $out out_layer out_y0 out_y1 out_x0 out_x1
    if {$in_layer ne $out_layer || $in_y0 != $out_y0 || $in_y1 != $out_y1} {
        fail [format "bus_out_%s (%s, %.3f-%.3f um) does not face bus_in_%s (%s, %.3f-%.3f um)" $bit \
            $out_layer [microns $out_y0] [microns $out_y1] $bit $in_layer [microns $in_y0] [microns $in_y1]]
    } elseif {$in_x0 != [$die xMin] || $out_x1 != [$die xMax] || ($in_x1 - $in_x0) != ($out_x1 - $out_x0)} {
        fail "bus_in_$bit and bus_out_$bit are not flush with the west and east edges at one length"
    } else {
        incr facing
    }
    if {$previous ne "" && $in_y0 <= $previous} { fail "bus_in_$bit lies below the bit before it" }
    set previous $in_y0
}
puts "bus pins facing: $facing of [expr {$data_bits + 1}]"

finish check_pins
