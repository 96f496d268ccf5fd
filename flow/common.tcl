# Shared steps of the layout stages

source flow/settings.tcl
set_thread_count $threads

set out_dir $::env(OUT_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir

proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef $cell_lefs { read_lef $lef }
    foreach lef $macro_lefs { read_lef $lef }
}

# Slow corner for setup; the fast one joins once hold is repaired
proc read_timing_libraries {{corners {SS}}} {
    global corner_libs
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $corner_libs($corner) { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib $corner_libs($corners) { read_liberty $lib }
    }
}

# Behind the tree (::clock_tree_built) the port budgets count from the mean
# clock arrival, and the clocks are propagated
proc read_constraints {} {
    global sdc_file sdc_modes
    read_sdc $sdc_file([lindex $sdc_modes 0])
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

proc set_parasitic_estimates {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    # Clock nets run on M5 and above, whose resistance is well under the
    # platform's clock wire figure.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Open the database of an earlier stage with libraries and constraints; the
# database carries its own LEF data
proc open_stage {name {corners {SS}} {constraints 1}} {
    global out_dir
    read_timing_libraries $corners
    read_db $out_dir/$name.odb
    set_dont_use $::dont_use_cells
    if {$constraints} { read_constraints }
    set_parasitic_estimates
}

proc save_stage {name} {
    global out_dir
    write_db $out_dir/$name.odb
}
