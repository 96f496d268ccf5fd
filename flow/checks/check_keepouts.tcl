# Macro keep-outs: no cell inside a macro's halo, no row narrower than the tap
# rule allows beside a macro

source flow/checks/common.tcl
set block [open_checked_db]

set halo [ord::microns_to_dbu $macro_halo]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
if {[llength $macros] != 15} { fail "[llength $macros] macros, not 15" }

set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        lassign $macro name left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            if {[incr intruders] <= 10} { fail "[$inst getName] lies within the keep-out of $name" }
        }
    }
}
if {$intruders > 10} { fail "[expr {$intruders - 10}] more cells within keep-outs" }

set narrow 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[microns [$box dx]] < $min_row_beside_macro - 0.001} {
        if {[incr narrow] <= 10} { fail [format "row %s is %.2f um wide" [$row getName] [microns [$box dx]]] }
    }
}
puts "[llength $macros] macros, $intruders cells in keep-outs, $narrow narrow rows"

finish check_keepouts
