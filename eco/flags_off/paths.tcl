# New paths of release 1.4 at both corners, on the routed layout

source flow/common.tcl
set ::clock_tree_built 1
open_stage 5_4_eco {SS FF}
read_spef $out_dir/5_4_eco.spef

set report [open $report_dir/flags_off_paths.rpt w]
puts $report [format "%-18s %-6s %-6s %9s  %s" net check corner slack_ps path]
set channel [open $::env(FLAGS_OFF_PLAN)]
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] ne "net"} continue
    set name [lindex $line 1]
    foreach {kind corner} {max SS max FF min SS min FF} {
        foreach path [find_timing_paths -through [get_nets $name] -path_delay $kind -corner $corner] {
            puts $report [format "%-18s %-6s %-6s %9.2f  %s -> %s" $name [expr {$kind eq "max" ? "setup" : "hold"}] \
                $corner [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $channel
close $report
puts [read [open $report_dir/flags_off_paths.rpt]]
