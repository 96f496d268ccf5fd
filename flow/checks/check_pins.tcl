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

finish check_pins
