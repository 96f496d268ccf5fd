# Core utilization: cells, taps and macros over the core

source flow/checks/common.tcl
set block [open_checked_db]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
set fill 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} { set fill [expr {$fill + [area_of $master]}]; continue }
    set used [expr {$used + [area_of $master]}]
}
set utilization [expr {$used / $core_area}]
puts [format "core %.1f um2, cells, taps and macros %.1f um2, utilization %.1f %%" $core_area $used [expr {100 * $utilization}]]

# The core was sized at the target from the synthesized netlist; scan, port
# buffers and repair add to that, up to the placement limit
if {$utilization < $core_utilization - 0.01} {
    fail [format "utilization %.1f %% is under the target of %.0f %%" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}
if {$utilization > $placed_utilization_limit} {
    fail [format "utilization %.1f %% is over the limit of %.0f %%" [expr {100 * $utilization}] [expr {100 * $placed_utilization_limit}]]
}

finish check_utilization
