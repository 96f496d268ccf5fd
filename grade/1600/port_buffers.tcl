# Port buffers keep the cells that placement gave them from the tree on, or
# hold repair, which may take delay cells in this grade, turns output buffers
# into delay cells that drive the chip. Sourced by the clock tree stage
# (tree_hooks), after the scan chains are ordered.

set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    incr kept
}
puts "port buffers kept: $kept"
