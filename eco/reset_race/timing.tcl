# Releases 1.6 and 2.1: slack of the ECO stage against that of the release
# below, with the constraints read after the extracted wires, so that the new
# synchronizer's bounds find it and the render_ready bound takes its clock
# arrival from the wires. Fails if the change costs slack.

source flow/common.tcl
set ::clock_tree_built 1
read_timing_libraries {SS FF}
read_db $out_dir/5_4_eco.odb
set_dont_use $dont_use_cells
read_spef $out_dir/5_4_eco.spef
read_constraints

set report [open $report_dir/reset_race_timing.rpt w]
proc say {text} { puts $::report $text; puts $text }

proc worst {kind scene} {
    set paths [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1]
    if {![llength $paths]} { error "reset_race: no $kind path at $scene" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

foreach scene {SS FF} { foreach kind {max min} { set after($scene,$kind) [worst $kind $scene] } }
say [format "after: setup %.2f ps at SS; hold %.2f ps at FF, %.2f ps at SS" $after(SS,max) $after(FF,min) $after(SS,min)]

# The render_ready bound, by the direct gate and by the synchronizer's clear
set cleared [get_pins -of_objects [get_cells u_rst_core.sync_out*] -filter "direction == output"]
foreach scene {SS FF} {
    foreach {name through} [list gate {} clear [list -through $cleared]] {
        set path [lindex [find_timing_paths -from [get_ports rst_n] {*}$through -to [get_ports render_ready] \
            -path_delay max -scene $scene] 0]
        if {$path eq ""} { error "reset_race: no path from rst_n to render_ready ($name) at $scene" }
        say [format "rst_n to render_ready (%s) at %s: slack %.2f ps" $name $scene [get_property $path slack]]
    }
}
report_checks -from [get_ports rst_n] -through $cleared -to [get_ports render_ready] -scene SS -digits 1

# Worst paths through the nets that the plan touched
set channel [open $::env(RESET_RACE_PLAN)]
set nets {}
while {[gets $channel line] >= 0} {
    if {[lindex $line 0] eq "pin"} { lappend nets [lindex $line 3] }
}
close $channel
foreach name [lsort -unique $nets] {
    foreach {kind scene} {max SS min FF} {
        foreach path [find_timing_paths -through [get_nets $name] -path_delay $kind -scene $scene] {
            say [format "  %-40s %s %s slack %8.2f ps  %s -> %s" $name $kind $scene [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
close $report

# The release below, timed alike by the ECO stage
set channel [open $report_dir/reset_race.rpt]
regexp {release below: setup (\S+) ps at SS; hold (\S+) ps at FF, (\S+) ps at SS} [read $channel] -> setup_before hold_ff_before hold_ss_before
close $channel
if {$after(SS,max) < min($setup_before, $setup_margin) - 1 ||
    $after(FF,min) < min($hold_ff_before, $hold_margin) - 1 || $after(SS,min) < min($hold_ss_before, $hold_margin) - 1} {
    error "the change costs slack"
}
