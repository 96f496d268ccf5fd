# Shared steps of the layout stages

source flow/settings.tcl
set_thread_count $threads

# Options and steps that only some routers have; plain OpenROAD takes none.
# tools/ gives the router's own in the file that ROUTER_HOOKS names.
proc router_options {command} { return {} }
proc router_step {step} {}
if {[info exists ::env(ROUTER_HOOKS)] && $::env(ROUTER_HOOKS) ne ""} { source $::env(ROUTER_HOOKS) }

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

# Buffer trees by place, for wide nets that the repair would chain
proc pin_place {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [lrange [$iterm getAvgXY] 1 2] }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Loads as {iterm x y}, in full groups of fanout by cutting the longer side
proc split_loads {loads fanout} {
    set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
    if {$groups <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
    set cut [expr {$fanout * (($groups + 1) / 2)}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $fanout] [split_loads [lrange $sorted $cut end] $fanout]
}

# Each group of loads moves to a new buffer at its centre, level by level,
# until the driver has at most fanout loads. Masters go by level from the
# leaves up, the last for all higher levels. Returns the buffers added.
proc build_buffer_tree {net masters fanout prefix} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list $iterm {*}[pin_place $iterm]] }
    }
    set count 0
    set level 0
    while {[llength $loads] > $fanout} {
        set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
        incr level
        set next {}
        foreach group [split_loads $loads $fanout] {
            incr count
            set buffer [odb::dbInst_create $block $master ${prefix}_buffer_$count]
            set branch [odb::dbNet_create $block ${prefix}_net_$count]
            [$buffer findITerm Y] connect $branch
            set x 0
            set y 0
            foreach load $group {
                lassign $load iterm load_x load_y
                $iterm disconnect
                $iterm connect $branch
                incr x $load_x
                incr y $load_y
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
        }
        set loads $next
    }
    foreach load $loads {
        set iterm [lindex $load 0]
        if {[$iterm getNet] ne $net} { $iterm connect $net }
    }
    return $count
}
