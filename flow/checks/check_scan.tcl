# Scan: chain count and domains, lengths, stitching in the database, ends,
# enables, and the flops left out

source flow/checks/common.tcl
set block [open_checked_db]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$::env(OUT_DIR)/scan/chains.txt"}]
if {![file readable $chain_file]} { error "cannot read $chain_file" }

# Source of a net through buffers and inverters: a port name or the driving
# instance, and whether the way there inverts
proc source_of {net} {
    set inverted 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        switch -glob -- [[$inst getMaster] getName] {
            BUF* - CKBUF* - HB* { }
            INV* - CKINV* { set inverted [expr {!$inverted}] }
            default { return [list inst $inst $inverted] }
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none {} $inverted]
}

# Loads of a net through buffers and inverter pairs, as instance and pin names
proc loads_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            lappend found {*}[loads_of [[$inst findITerm Y] getNet]]
        } else {
            lappend found [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
    foreach bterm [$net getBTerms] { lappend found [$bterm getName] }
    return $found
}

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

# Chains as written
set chains {}
set channel [open $chain_file]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[lindex $line 0] eq "chain"} {
        lassign $line - index clock length polarity
        dict set chains $index [dict create clock $clock length $length polarity $polarity flops {}]
    } else {
        dict with chains $index { lappend flops [string trim $line] }
    }
}
close $channel

# Instances by their netlist names, as the chain file gives them
set by_name {}
foreach inst [$block getInsts] { dict set by_name [string map {\\ {}} [$inst getName]] $inst }

set clk_chains 0
set hclk_chains 0
set in_chains {}
set lengths {}
dict for {index chain} $chains {
    set clock [dict get $chain clock]
    set flops [dict get $chain flops]
    if {[llength $flops] != [dict get $chain length]} { fail "chain $index lists [llength $flops] flops, not [dict get $chain length]" }
    if {$clock eq "clk"} { incr clk_chains; lappend lengths [llength $flops] }
    if {$clock eq "hclk"} { incr hclk_chains }
    set wanted [expr {[llength $flops] % 2 ? "inverted" : "true"}]
    if {[dict get $chain polarity] ne $wanted} { fail "chain $index is $wanted at scan_out, not [dict get $chain polarity]" }
    if {[string match {*sync_meta*} [lindex $flops end]]} { fail "chain $index ends on a synchronizer's first stage" }

    set previous [list port "scan_in\[$index\]"]
    foreach name $flops {
        if {![dict exists $by_name $name]} { fail "chain $index: no flop $name"; break }
        set inst [dict get $by_name $name]
        if {[dict exists $in_chains $name]} { fail "$name is in two chains" }
        dict set in_chains $name $index
        set root [clock_root [$inst findITerm CLK]]
        if {$root ne $clock} { fail "chain $index on $clock holds $name, clocked by $root" }
        lassign [source_of [[$inst findITerm SI] getNet]] kind what inverted
        set found [expr {$kind eq "inst" ? [list inst [string map {\\ {}} [$what getName]]] : [list $kind $what]}]
        if {$found ne $previous || $inverted} { fail "chain $index: $name shifts from $found, not $previous"; break }
        set previous [list inst $name]
    }
    set last [dict get $by_name [lindex $flops end]]
    if {"scan_out\[$index\]" ni [loads_of [[$last findITerm QN] getNet]]} {
        fail "chain $index does not end at scan_out\[$index\]"
    }
}
if {$clk_chains != $scan_chains_clk || $hclk_chains != $scan_chains_hclk} {
    fail "$clk_chains chains on clk and $hclk_chains on hclk"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "clk chains range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}

# Every flop is scanned but the reset synchronizers' asynchronous pairs, and
# every scan enable hangs on scan_en
# Spare flip-flops (CHECK_SPARES names them) stay out of the chains with their
# scan enable on a tie cell, but those that a fix has taken (CHECK_SPARES_USED
# lists them) are checked as every other flop
set plain {}
set spares 0
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
set spares_used [expr {[info exists ::env(CHECK_SPARES_USED)] ? $::env(CHECK_SPARES_USED) : ""}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]] && [$inst getName] ni $spares_used} {
        incr spares
        if {[dict exists $in_chains [$inst getName]]} { fail "spare [$inst getName] is in a chain" }
        set driver [[[$inst findITerm SE] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
            fail "spare [$inst getName] has its scan enable on no tie cell"
        }
        continue
    }
    if {[string match SDF* [$master getName]]} {
        if {![dict exists $in_chains [string map {\\ {}} [$inst getName]]]} { fail "[$inst getName] is in no chain" }
        lassign [source_of [[$inst findITerm SE] getNet]] kind what inverted
        if {$kind ne "port" || $what ne "scan_en" || $inverted} { fail "[$inst getName] enables from $kind $what" }
    } else {
        lappend plain [$inst getName]
        if {![string match DFFASR* [$master getName]] || ![regexp {sync_(meta|out)} [$inst getName]]} {
            fail "[$inst getName] ([$master getName]) is not scanned"
        }
    }
}
if {[llength $plain] != 4} { fail "[llength $plain] flops without scan, not the four of the reset synchronizers" }

# scan_en reaches the enables through a buffer tree of a few levels
proc enable_depth {net depth} {
    set deepest $depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKBUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
            set deepest [expr {max($deepest, [enable_depth [[$inst findITerm Y] getNet] [expr {$depth + 1}]])}]
        }
    }
    return $deepest
}
set depth [enable_depth [[$block findBTerm scan_en] getNet] 0]
if {$depth > $scan_enable_levels} { fail "scan_en passes $depth buffers on its way to an enable, over $scan_enable_levels" }
puts "scan_en tree: $depth levels"
puts "chains: $clk_chains on clk ([tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops), $hclk_chains on hclk; [dict size $in_chains] flops scanned, [llength $plain] plain, $spares spare"

finish check_scan
