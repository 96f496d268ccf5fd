# Clock tree, then budgets from the mean arrival and timing repair at both corners

source flow/common.tcl
source flow/report.tcl
open_stage 3_3_place {SS FF}

set block [ord::get_db_block]

# For the skew measure (flow/clock_skew.mk): with TREE_SNAPSHOTS set, the
# database after each step that may touch the tree, as 4_0_STEP.odb; with
# TREE_STOP set to a step, the stage ends there
proc tree_snapshot {step} {
    if {[info exists ::env(TREE_SNAPSHOTS)] && $::env(TREE_SNAPSHOTS) ne ""} { save_stage 4_0_$step }
    if {[info exists ::env(TREE_STOP)] && $::env(TREE_STOP) eq $step} { exit 0 }
}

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

# The skew target (clock_max_skew) goes in by the router's own option
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[router_options clock_tree_synthesis]

# Leaf nets under a clock net: nets behind tree buffers alone, never behind a
# clock gate, whose loads include register clock pins
proc leaf_nets {net} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|CKBUF)} [$master getName]]} {
            lappend leaves {*}[leaf_nets [[$inst findITerm Y] getNet]]
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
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

# Each SRAM clock pin gets a leaf buffer of its own beside it, fed by the net
# that feeds the nearest leaf of the tree it left, so that it sits at the depth
# of the registers. The pin takes 25 fF, as much as a full leaf of flops: hung
# on such a leaf it raised that leaf's slew to 57 ps at TT. A gate that clocks
# only its SRAM has no leaves, and the pin goes back where it was.
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set macro_leaves 0
foreach entry $macro_clocks {
    lassign $entry iterm net
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance Inf
    foreach leaf [leaf_nets $net] {
        lassign [net_driver_place $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        $iterm connect $net
        continue
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_macro_$macro_leaves]
    set leaf [odb::dbNet_create $block clknet_macro_$macro_leaves]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $iterm connect $leaf
    set macro_box [[$iterm getInst] getBBox]
    set buffer_x [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ?
        [$macro_box xMin] - [$leaf_master getWidth] : [$macro_box xMax]}]
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_leaves
}
global_connect
puts "SRAM clock pins on leaves of their own: $macro_leaves"
tree_snapshot tree

# A grade that sets clock_balance_target evens the tree out by the timer
# (flow/clock_balance.tcl) before anything else is placed round it
# (flow/clock_balance.tcl) before anything else is placed round it. Resized
# cells are legalized after each pass, which moves some of them, so the next
# pass balances the tree as placed.
if {$clock_balance_target > 0} {
    source flow/clock_balance.tcl
    for {set pass 1} {$pass <= $clock_balance_passes} {incr pass} {
        estimate_parasitics -placement
        foreach clock $clock_balance_clocks {
            balance_clock_tree $clock [lindex $clock_balance_scenes 0] $clock_balance_target $clock_balance_cells $clock_balance_rounds
        }
        detailed_placement
    }
    tree_snapshot balance
}

# Scan chains in the order of the tree: a shift between two branches of the
# tree, most of all behind different clock gates, costs hold buffers, so each
# chain keeps its flops and visits them leaf by leaf. The leaves follow where
# the chain by placement first meets them, and within a leaf each next flop is
# the nearest, so that the shifts stay short on the functional outputs.
set chains {}
set channel [open $out_dir/scan/chains.txt]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[lindex $line 0] eq "chain"} {
        lappend chains [lrange $line 1 2] {}
    } else {
        lset chains end [concat [lindex $chains end] [list [string trim $line]]]
    }
}
close $channel

proc distance {from to} {
    set a [$from getBBox]
    set b [$to getBBox]
    expr {abs([$a xMin] - [$b xMin]) + abs([$a yMin] - [$b yMin])}
}

set by_name [dict create]
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }
set sync_first_stage {*sync_meta*}
set chain_file [open $out_dir/scan/chains_cts.txt w]
puts $chain_file "# chains as stitched again behind the clock tree, in the format of chains.txt"
set shifts_between_leaves 0
foreach {header names} $chains {
    lassign $header index clock
    set leaves [dict create]
    foreach name $names {
        if {![dict exists $by_name $name]} { error "chain $index: no flop $name" }
        set inst [dict get $by_name $name]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set flops {}
    set previous [dict get $by_name [lindex $names 0]]
    dict for {leaf members} $leaves {
        while {[llength $members]} {
            set nearest 0
            set best Inf
            set k 0
            foreach member $members {
                set step [distance $previous $member]
                if {$step < $best} {
                    set best $step
                    set nearest $k
                }
                incr k
            }
            set previous [lindex $members $nearest]
            lappend flops $previous
            set members [lreplace $members $nearest $nearest]
        }
    }
    if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
    }
    incr shifts_between_leaves [expr {[dict size $leaves] - 1}]

    # The old end leaves scan_out's buffer, and each SI takes its new source
    set scan_out_buffer [[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
    set buffer_input [[$scan_out_buffer getInst] findITerm A]
    set source [[[dict get $by_name [lindex $names 0]] findITerm SI] getNet]
    foreach flop $flops {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $source
        set output [$flop findITerm QN]
        if {[$output getNet] eq "NULL"} { $output connect [odb::dbNet_create $block "scan_shift_[$flop getId]"] }
        set source [$output getNet]
    }
    $buffer_input disconnect
    $buffer_input connect $source

    puts $chain_file "chain $index $clock [llength $flops] [expr {[llength $flops] % 2 ? "inverted" : "true"}]"
    foreach flop $flops { puts $chain_file "  [string map {\\ {}} [$flop getName]]" }
}
close $chain_file

# Chain nets that the new order left without a load
foreach net [$block getNets] {
    if {![regexp {^scan_(chain|shift)} [$net getName]]} continue
    if {![llength [$net getBTerms]] && [llength [$net getITerms]] == 1} { odb::dbNet_destroy $net }
}
puts "scan chains: $shifts_between_leaves shifts between leaves"

# Port budgets now count from the mean arrival at the registers
set ::clock_tree_built 1
read_constraints
pad_port_budgets $port_margin
estimate_parasitics -placement

# Cells that a grade's settings place once the tree stands (tree_hooks)
foreach hook $tree_hooks { source $hook }
tree_snapshot hooks

# Hold at both corners. A hold buffer on a bank write-data net drives all nine
# banks, so the slews are repaired once more behind it.
set hold_before [count_hold_buffers]
repair_design
tree_snapshot repair_design
repair_timing -setup -setup_margin $setup_margin
tree_snapshot repair_setup
swap_to_slvt $setup_margin
recover_slvt
tree_snapshot slvt
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
repair_design
repair_timing -hold -hold_margin $hold_margin {*}[router_options repair_hold]
set hold_added [expr {[count_hold_buffers] - $hold_before}]
tree_snapshot hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_1_cts
report_clock_skew >> $report_dir/4_1_cts.rpt
report_hold_buffers 4_1_cts $hold_added

save_stage 4_1_cts
