# Threshold mix: SLVT at most 32% of the cells

source flow/checks/common.tcl
set block [open_checked_db]

set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
        dict incr counts $flavor
    } else {
        fail "[$inst getName] is a [$master getName] of no known flavour"
    }
    incr total
}
if {$total == 0} { fail "no cells" }
set share [expr {$total ? double([dict get $counts SL]) / $total : 1.0}]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f %%)" $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] [expr {100 * $share}]]
if {$share > $slvt_share_limit} { fail [format "SLVT is %.1f %% of the cells" [expr {100 * $share}]] }

finish check_vt_mix
