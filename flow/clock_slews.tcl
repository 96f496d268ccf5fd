# Worst clock-pin slews at TT on the final layout, with their leaf nets and
# drivers

source flow/common.tcl
set ::clock_tree_built 1
open_stage 6_2_final TT
set spef $out_dir/final/${design_top}_TT.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] && ![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked] && [[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [get_pins -quiet [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew eq "INF"} continue
        set driver [$net getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
        set loads [llength [lsearch -all -exact [lmap load [$net getITerms] { $load isInputSignal }] 1]]
        lappend rows [list $slew [get_full_name $pin] [$net getName] $driver_name $loads]
    }
}
if {![llength $rows]} { error "no clock pins with a slew" }

set file $report_dir/clock_slews.rpt
set channel [open $file w]
puts $channel [format "%d clock pins at TT, worst ten" [llength $rows]]
puts $channel [format "%8s  %-52s %-40s %-22s %s" slew_ps pin leaf_net driver loads]
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 9] {
    lassign $row slew pin net driver loads
    puts $channel [format "%8.1f  %-52s %-40s %-22s %d" $slew $pin $net $driver $loads]
}
close $channel
puts [read [open $file]]
