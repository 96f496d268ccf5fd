# Scan flop swap: every plain flop takes its scan twin, enables on scan_en

source flow/common.tcl
open_stage 2_4_grid SS 0

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Scan twins have two more pins, so each flop is rebuilt under its own name with
# its connections, fence group and place. The asynchronous reset synchronizer
# flops have no twin and stay plain.
dict for {plain scan} $scan_flop_map {
    set scan_master [$db findMaster $scan]
    if {$scan_master eq "NULL"} { error "no master $scan" }
    dict set twin $plain $scan_master
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $twin [$master getName]]} {
        if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
            lappend kept "[$inst getName] [$master getName]"
        }
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [dict get $twin [$master getName]] $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $flop }
    incr swapped
}
global_connect

set summary [open $report_dir/scan_swap.rpt w]
puts $summary "swapped flops  $swapped"
puts $summary "plain flops    [llength $kept]"
foreach line $kept { puts $summary "  $line" }
close $summary

save_stage 2_5_scan_swap
