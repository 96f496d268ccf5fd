# Broadcast fanout: no window or weight register under u_mac drives more than
# 24 sinks after placement

source flow/checks/common.tcl
set block [open_checked_db]

set registers 0
set worst 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_mac.* $name] || ![regexp {win|weight} [lindex [split $name .] end]]} continue
    if {![[$inst getMaster] isSequential]} continue
    incr registers
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set sinks 0
        foreach load [[$iterm getNet] getITerms] { if {[$load isInputSignal]} { incr sinks } }
        set worst [expr {max($worst, $sinks)}]
        if {$sinks > $max_broadcast_fanout} { fail "$name drives $sinks sinks" }
    }
}
if {$registers == 0} { fail "no window or weight registers under u_mac" }
puts "$registers window and weight registers, at most $worst sinks"

finish check_fanout
