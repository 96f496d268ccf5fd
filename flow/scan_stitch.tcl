# Scan stitching by placement, and port buffers

source flow/common.tcl
open_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $out_dir/scan

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            ICG* { set net [[$inst findITerm CLK] getNet] }
            BUF* - CKBUF* { set net [[$inst findITerm A] getNet] }
            default { break }
        }
    }
    return ""
}

# Scan flops by clock domain
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} { error "[$inst getName] is clocked by '$clock'" }
    dict lappend domains $clock $inst
}

# Order a set of flops as a U through its strip: north along the western half,
# back south along the eastern half, so that both ends lie near the south edge
proc u_order {insts} {
    set by_x [lsort -integer -index 1 [lmap inst $insts { list $inst {*}[center $inst] }]]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    lmap entry [concat $west $east] { lindex $entry 0 }
}

# Core chains split the flops into strips of equal count, west to east
set chains {}
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] { list $inst {*}[center $inst] }]]
set count [llength $core_flops]
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $count / $scan_chains_clk}]
    set last [expr {($chain + 1) * $count / $scan_chains_clk - 1}]
    lappend chains [list clk [u_order [lmap entry [lrange $core_flops $first $last] { lindex $entry 0 }]]]
}
lappend chains [list hclk [u_order [dict get $domains hclk]]]
if {[llength $chains] != $scan_chains_clk + $scan_chains_hclk} { error "chain count [llength $chains]" }

# A chain must not end on a synchronizer's first stage, whose output would then
# reach a port; the flop before it takes the end instead
set sync_first_stage {*sync_meta*}
set ordered {}
foreach entry $chains {
    lassign $entry clock flops
    if {[string match $sync_first_stage [[lindex $flops end] getName]]} {
        set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
        if {[string match $sync_first_stage [[lindex $flops end] getName]]} { error "chain ends on [[lindex $flops end] getName]" }
    }
    lappend ordered [list $clock $flops]
}
set chains $ordered

# Stitch: scan_in to the first SI, each QN to the next SI, the last QN to the
# buffer that drives scan_out in place of its tie
set chain_file [open $out_dir/scan/chains.txt w]
puts $chain_file "# chain index, clock, length, polarity at scan_out; then the flops from scan_in"
puts $chain_file "# to scan_out, by their netlist names"
set index 0
foreach entry $chains {
    lassign $entry clock flops
    set scan_in [[$block findBTerm "scan_in\[$index\]"] getNet]
    set scan_out [[$block findBTerm "scan_out\[$index\]"] getNet]
    [[lindex $flops 0] findITerm SI] connect $scan_in
    for {set k 1} {$k < [llength $flops]} {incr k} {
        set previous [[lindex $flops [expr {$k - 1}]] findITerm QN]
        if {[$previous getNet] eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_$k"]
            $previous connect $net
        }
        [[lindex $flops $k] findITerm SI] connect [$previous getNet]
    }
    set last [[lindex $flops end] findITerm QN]
    if {[$last getNet] eq "NULL"} { $last connect [odb::dbNet_create $block "scan_chain${index}_end"] }
    set driver [$scan_out getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input connect [$last getNet]
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    # SDFH stores and shifts the complement, so every flop inverts the chain
    set polarity [expr {[llength $flops] % 2 ? "inverted" : "true"}]
    puts $chain_file "chain $index $clock [llength $flops] $polarity"
    foreach flop $flops { puts $chain_file "  [string map {\\ {}} [$flop getName]]" }
    incr index
}
close $chain_file

# Port buffers. The command leaves out the clocks and the ports under case
# analysis, so test_mode and scan_en get theirs here.
buffer_ports -buffer_cell $buffer_cell

# Loads of a net behind its buffers and inverters, each with the count of
# inverters on its way; the repeaters go
proc strip_repeaters {net inverted} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|CKBUF|HB|INV|CKINV)} $master]} {
            lappend sinks [list $iterm $inverted]
            continue
        }
        set output [$inst findITerm Y]
        set branch [$output getNet]
        if {$branch ne "NULL"} {
            lappend sinks {*}[strip_repeaters $branch [expr {$inverted ^ [regexp {^(CK)?INV} $master]}]]
            odb::dbNet_destroy $branch
        }
        odb::dbInst_destroy $inst
    }
    return $sinks
}

# test_mode feeds logic through inverters of its own and keeps its loads.
# scan_en reaches only scan and clock-gate enables, which the timing-driven
# placement chains through up to 17 buffers, so its repeaters go and a tree
# by place takes the enables instead.
foreach port {test_mode scan_en} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    if {$port eq "scan_en"} {
        set loads [strip_repeaters $net 0]
    } else {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [list $iterm 0] : [continue]} }]
    }
    set inner [odb::dbNet_create $block ${port}_buffered]
    set master [expr {$port eq "scan_en" ? "BUFx12f_ASAP7_75t_R" : $buffer_cell}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] ${port}_port_buffer]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    foreach load $loads {
        lassign $load iterm inverted
        if {$inverted} { error "[[$iterm getInst] getName] takes $port inverted" }
        $iterm disconnect
        $iterm connect $inner
    }
    $buffer setLocation [[$bterm getBBox] xMin] [[$bterm getBBox] yMax]
    $buffer setPlacementStatus PLACED
}

# The repair would take the tree of this constant net apart again, and sees
# no slew on it, so its buffers and the port buffer driving it across the die
# are kept as built
set scan_enable_tree [build_buffer_tree [$block findNet scan_en_buffered] {BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx12f_ASAP7_75t_R} 16 scan_en_tree]
foreach inst [$block getInsts] {
    if {[regexp {^scan_en_(tree|port)_buffer} [$inst getName]]} { $inst setDoNotTouch 1 }
}
global_connect

set summary [open $report_dir/scan_stitch.rpt w]
set index 0
foreach entry $chains {
    lassign $entry clock flops
    puts $summary [format "chain %2d  %-5s %5d flops" $index $clock [llength $flops]]
    incr index
}
puts $summary "scan_en tree  $scan_enable_tree buffers"
close $summary

save_stage 3_2_scan_stitch
