# The routed layout of release 1.4 timed at the grade's period, with no
# rebuild: its database and parasitics under the grade's constraints at SS.
# Writes the failing endpoints by unit and path group, with their worst slack,
# and the cells of each unit's worst path, to reports/timing_1_4_at_625.rpt of
# the grade's build folder.

source flow/common.tcl

set start $::env(START_DIR)
foreach file [list $start/5_4_eco.odb $start/5_4_eco.spef] {
    if {![file readable $file]} { error "cannot read $file" }
}
read_timing_libraries SS
read_db $start/5_4_eco.odb
set ::clock_tree_built 1
read_constraints
read_spef $start/5_4_eco.spef

set report_name [expr {[info exists ::env(TIMING_REPORT)] ? $::env(TIMING_REPORT) : "timing_1_4_at_625"}]
set rpt [open $report_dir/$report_name.rpt w]
puts $rpt "Routed layout $start/5_4_eco.odb under [lindex [array get sdc_file func] 1], SS, propagated clocks"

# Failing endpoints: unit from the instance name, group from the timer
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set unit [lindex [split $name .] 0]
    if {![regexp {^u_} $unit]} { set unit "(top)" }
    # Group as the flow's reports give it: ports, macros, or register to register
    set from [get_property $path startpoint]
    set group reg_to_reg
    if {[get_property $from is_port]} {
        set group inputs
    } elseif {[[[sta::sta_to_db_inst [get_property $from instance]] getMaster] isBlock]} {
        set group macro_to_reg
    }
    if {[get_property $pin is_port]} {
        set group outputs
    } elseif {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
        set group reg_to_macro
    }
    set slack [get_property $path slack]
    dict lappend ends "$unit $group" [list $slack $name $path]
}
puts $rpt [format "\n%-16s %-14s %6s %9s %10s" unit group ends worst_ps total_ps]
set total 0
foreach key [lsort [dict keys $ends]] {
    set list [lsort -real -index 0 [dict get $ends $key]]
    set sum 0.0
    foreach end $list { set sum [expr {$sum + [lindex $end 0]}] }
    incr total [llength $list]
    puts $rpt [format "%-16s %-14s %6d %9.1f %10.1f" {*}$key [llength $list] [lindex $list 0 0] $sum]
}
set all [lsort -real -index 0 [concat {*}[dict values $ends]]]
puts $rpt [format "failing endpoints: %d, worst %.1f ps" $total [expr {$total ? [lindex $all 0 0] : 0}]]

# The worst path of each unit, cell by cell
foreach key [lsort [dict keys $ends]] {
    set worst [lindex [lsort -real -index 0 [dict get $ends $key]] 0]
    puts $rpt "\n== $key: [lindex $worst 1], slack [format %.1f [lindex $worst 0]] ps"
    close $rpt
    with_output_to_variable text { report_checks -to [lindex $worst 1] -path_delay max -fields {cap slew} -digits 1 }
    set rpt [open $report_dir/$report_name.rpt a]
    puts $rpt $text
}
close $rpt
puts "wrote $report_dir/$report_name.rpt"
