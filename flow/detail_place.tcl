# Placement repair and legalization, with the placed timing report

source flow/common.tcl
source flow/report.tcl
open_stage 3_2_scan_stitch

# Steps from here on time the design as sign-off will
set_signoff_aim
estimate_parasitics -placement

# The fences have set the MAC columns and bus stages in place. The repair puts
# its buffers into the driver's fence, which strands a long wire between two
# fences on one driver (460 ps of slew on the through bus), so they go now.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Wide nets into macros get a buffer tree by place: the shared bank write mask
# drives 288 macro pins per polarity, and the repair leaves such a net far over
# its load limit (seen as 1.5 pF on one BUFx12f).
set tree_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set tree_fanout 16
set tree_count 0

proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [lrange [$iterm getAvgXY] 1 2] }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads in groups of at most tree_fanout, by halving the longer side
proc split_loads {loads} {
    global tree_fanout
    if {[llength $loads] <= $tree_fanout} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}

foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set loads {}
    set macro_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} { incr macro_loads }
        lappend loads [list $iterm {*}[pin_place $iterm]]
    }
    if {$macro_loads <= 64} continue
    while {[llength $loads] > $tree_fanout} {
        set next {}
        foreach group [split_loads $loads] {
            set name macro_tree_[incr tree_count]
            set buffer [odb::dbInst_create $block $tree_master $name]
            set branch [odb::dbNet_create $block $name]
            [$buffer findITerm Y] connect $branch
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm disconnect
                $iterm connect $branch
                incr x $load_x
                incr y $load_y
            }
            $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        }
        set loads $next
    }
    foreach load $loads { [lindex $load 0] connect $net }
}
global_connect
puts "macro fanout trees: $tree_count buffers"

repair_design -case_ports
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 3_3_place

save_stage 3_3_place
write_def $out_dir/3_3_place.def
