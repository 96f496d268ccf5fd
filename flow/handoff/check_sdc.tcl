# Hand-off constraints of one mode in a fresh session on the final netlist

source flow/settings.tcl
set_thread_count 4

set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_SDC)
set final_dir $::env(OUT_DIR)/final
if {![file exists $constraints]} { error "no hand-off constraints $constraints" }

# The corners that the final stage read, since the file names their libraries
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
    foreach lib $layout_libs($corner) { read_liberty -corner $corner $lib }
}
read_verilog $final_dir/$design_top.v
link_design $design_top

# Every message while reading counts, so that a name matching nothing or a
# command that does nothing is seen
set failed 0
if {[catch {with_output_to_variable messages { read_sdc $constraints }} error]} {
    puts "FAIL: $mode: read_sdc stopped: $error"
    set failed 1
    set messages ""
}
set warnings [lsearch -all -inline -regexp [split $messages "\n"] {WARNING|ERROR|Warning|Error}]
foreach line $warnings { puts "FAIL: $mode: $line" }
if {[llength $warnings]} { set failed 1 }
puts "$mode: [llength [all_clocks]] clocks, [llength $warnings] messages while reading"

# The report also holds the library notes of the first timing update, which
# are left out here
with_output_to_variable report { set clean [check_setup -unconstrained_endpoints -verbose] }
if {!$clean} {
    foreach line [split [string trim $report] "\n"] {
        if {![string match {\[*} $line]} { puts "FAIL: $mode: $line" }
    }
    set failed 1
}
puts "$mode: check_setup -unconstrained_endpoints [expr {$clean ? "clean" : "not clean"}]"

puts "check_sdc $mode: [expr {$failed ? "FAILED" : "passed"}]"
if {$failed} { exit 1 }
