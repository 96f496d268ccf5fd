# Macro orientations: pins on a vertical edge, banks with rdata_out up

source flow/checks/common.tcl
set block [open_checked_db]

# Read pins up: the banks and the RAMs stand mirrored in x or turned
set wanted {
    fakeregfile_64x64 {MX R180}
    fakeram_256x128 {MX R180}
    fakeram7_256x32 {MX R180}
    fakeram_256x64 {MX R180}
}
set count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} { fail "[$inst getName] stands $orient, which turns its pins off a vertical edge" }
    if {![dict exists $wanted $master]} { fail "[$inst getName] is an unknown macro $master"; continue }
    if {$orient ni [dict get $wanted $master]} { fail "[$inst getName] stands $orient, not [dict get $wanted $master]" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "[$inst getName] is not fixed" }
    puts "[$inst getName] $master $orient"
}
if {$count != 15} { fail "$count macros, not 15" }

finish check_macros
