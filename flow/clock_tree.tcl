# Clock tree, then budgets from the mean arrival and timing repair at both corners

source flow/common.tcl
source flow/report.tcl
open_stage 3_3_place {SS FF}

set block [ord::get_db_block]

# The tree builder would give SRAM clock pins on a register net a macro tree of
# their own, clocked well ahead of the flops, which costs thousands of hold
# buffers: those pins leave the net for the build and join the register tree's
# leaves after it. A gate that clocks one SRAM alone moves next to its clock
# pin, since a long wire behind it made the SRAM 250 ps late, and the tree
# balances its branch against the flops.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] && [llength $loads] == 1} {
            lassign [$iterm getAvgXY] - x y
            [$driver getInst] setLocation $x $y
            continue
        }
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
    }
}
detailed_placement

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
    -max_skew $clock_max_skew

# Leaf nets under a clock net: nets whose driver is a tree buffer and whose
# loads include register clock pins
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKBUF|ICG)} $master]} {
            set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
            lappend leaves {*}[leaf_nets [[$inst findITerm $output] getNet]]
        } elseif {[[$inst getMaster] isSequential]} {
            incr registers
        }
    }
    if {$registers} { lappend leaves $net }
    return $leaves
}

proc net_driver_place {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return {} }
    set box [[$driver getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each SRAM clock pin joins the nearest leaf of the tree it left; a gate that
# clocks only its SRAM has no leaves, and the pin goes back where it was
foreach entry $macro_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best $net
    set best_distance Inf
    foreach leaf [leaf_nets $net] {
        lassign [net_driver_place $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect $best
}

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

repair_design -case_ports
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_clock_skew >> $report_dir/4_1_cts.rpt

save_stage 4_1_cts
