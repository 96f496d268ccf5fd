# Worst slack at each port under the chip-side constraints, from the Liberty
# model or the flat netlist

source flow/settings.tcl
set_thread_count 4

set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set final_dir $::env(OUT_DIR)/final
set result $::env(HANDOFF_RESULT)
file delete $result

if {$view eq "liberty"} {
    read_liberty $final_dir/${design_top}_$corner.lib
    read_verilog $::env(HANDOFF_WRAPPER)
    link_design ${design_top}_chip
    read_sdc $::env(HANDOFF_SDC)
} elseif {$view eq "flat"} {
    foreach lib $layout_libs($corner) { read_liberty $lib }
    read_verilog $final_dir/$design_top.v
    link_design $design_top
    read_sdc $::env(HANDOFF_SDC)
    # Parasitics last, since a load set after them is timed wrongly
    read_spef $final_dir/${design_top}_$corner.spef
} else {
    error "no view $view"
}

# Ports by role
set port_names {}
foreach port [concat [all_inputs] [all_outputs]] { dict set port_names [get_full_name $port] 1 }
set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_sources [get_full_name $source] 1 }
}

# Worst slack of the paths from (or to) a port whose other end is inside the
# block, so that paths straight through from port to port stay out
proc worst_slack {side port delay} {
    global port_names
    set paths [find_timing_paths -$side $port -path_delay $delay -group_path_count 50 -endpoint_path_count 50]
    set worst ""
    set far ""
    foreach path $paths {
        set end [get_full_name [get_property $path [expr {$side eq "from" ? "endpoint" : "startpoint"}]]]
        if {[dict exists $port_names $end]} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set far $end
        }
    }
    list $worst $far
}

set channel [open $result.new w]
set counts {}
foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[dict exists $clock_sources $name]} {
        puts $channel "$name\tclock\t-\t-"
        continue
    }
    set net [get_property $port net]
    if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} {
        puts $channel "$name\tunconnected\t-\t-"
        continue
    }
    set held [sta::pin_case_logic_value [sta::get_port_pin $port]]
    if {$held ne "X"} {
        puts $channel "$name\theld_$held\t-\t-"
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set checks {from max input_setup from min input_hold}
    } else {
        set checks {to max output_max to min output_min}
    }
    foreach {side delay class} $checks {
        lassign [worst_slack $side $port $delay] slack far
        if {$slack eq ""} { set slack none; set far - }
        puts $channel "$name\t$class\t$slack\t$far"
        dict incr counts $class
    }
}
close $channel
file rename -force $result.new $result
puts "port timing, $view view at $corner: $counts"
