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
    global layout_libs
    if {[llength $corners] > 1} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach lib $layout_libs($corner) { read_liberty -corner $corner $lib }
        }
    } else {
        foreach lib $layout_libs($corners) { read_liberty $lib }
    }
}

# Behind the tree (::clock_tree_built) the port budgets count from the mean
# clock arrival, and the clocks are propagated
proc read_constraints {} {
    global sdc_file sdc_modes
    read_sdc $sdc_file([lindex $sdc_modes 0])
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { set_propagated_clock [all_clocks] }
}

# Port budgets count from one register near the mean clock arrival, which
# sign-off picks anew at each corner from arrivals without wires. With wires,
# the registers near that mean still lie up to 35 ps apart at SS, so repairs
# hold every port delay to a margin that covers any of them: maximum delays
# grow and minimum delays shrink by it, against the same reference. The delays
# are read back from the timer's own constraints. This runs before parasitics
# are read, so that the reference is the one that the constraints chose.
proc pad_port_budgets {margin} {
    global report_dir
    set file $report_dir/port_budgets.sdc
    write_sdc $file
    set channel [open $file]
    set budgets {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*\[get_ports \{(.+)\}\]$} $line -> kind value clock side port]} {
            dict lappend budgets $port [list $kind $clock $side $value]
        }
    }
    close $channel
    file delete $file
    set references {}
    set padded 0
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $budgets $name]} continue
        foreach budget [dict get $budgets $name] {
            lassign $budget kind clock side value
            if {![dict exists $references $clock]} { dict set references $clock [at_mean_arrival $clock] }
            set value [expr {$side eq "max" ? $value + $margin : $value - $::port_hold_margin}]
            set_${kind}_delay {*}[dict get $references $clock] -$side -add_delay $value $port
        }
        incr padded
    }
    set ::port_margin_applied $margin
    puts "port budgets: $padded ports held to a margin of $margin ps ($::port_hold_margin ps on minimum delays)"
}

proc set_parasitic_estimates {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    # Clock nets run on M5 and above, whose resistance is well under the
    # platform's clock wire figure.
    set_wire_rc -clock -layer M5
    set_routing_layers -signal $signal_layers -clock $clock_layers
    # A grade may have the estimates foretell extraction by the kit's rules
    if {$::estimate_from_rules} { router_step estimate_from_rules }
}

# Open the database of an earlier stage with libraries and constraints; the
# database carries its own LEF data
proc open_stage {name {corners {SS}} {constraints 1}} {
    global out_dir
    read_timing_libraries $corners
    read_db $out_dir/$name.odb
    set_dont_use $::dont_use_cells
    # Delay cells serve hold repair alone, in the stages that time both corners
    if {[llength $::repair_delay_cells] && [llength $corners] > 1} { unset_dont_use $::repair_delay_cells }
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

# Cells that count towards the threshold mix: all but macros, taps and fill
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        lappend cells $inst
    }
    return $cells
}

proc slvt_share {} {
    set cells [logic_cells]
    set slvt 0
    foreach inst $cells {
        if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
    }
    list $slvt [llength $cells]
}

proc on_clock_net {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

# SLVT swap: each combinational cell on a path that misses the margin takes its
# SLVT twin, which has the same footprint, worst slack first, while SLVT stays
# under its share of the cells. Clock cells keep their flavour, and so do the
# flops, whose clock pins would move the tree. The timer gives clock buffers a
# setup slack too, so they are known by their nets. Returns the count swapped.
proc swap_to_slvt {margin} {
    global slvt_share_limit
    set block [ord::get_db_block]
    lassign [slvt_share] slvt cells
    set budget [expr {int($slvt_share_limit * $cells) - $slvt}]
    set late {}
    set twins {}
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack in {"" INF} || $slack >= $margin} continue
        set inst [$block findInst [get_full_name [get_property $pin instance]]]
        if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock] || [on_clock_net $inst]} continue
        if {![regsub {_ASAP7_75t_(R|L)$} [$master getName] _ASAP7_75t_SL twin]} continue
        set twin [[ord::get_db] findMaster $twin]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
        dict set late $inst [expr {[dict exists $late $inst] ? min($slack, [dict get $late $inst]) : $slack}]
        dict set twins $inst $twin
    }
    set swapped 0
    foreach {inst slack} [lsort -stride 2 -index 1 -real $late] {
        if {$swapped >= $budget} break
        if {[$inst swapMaster [dict get $twins $inst]]} { incr swapped }
    }
    puts [format "SLVT swap: %d cells under %.0f ps, %d swapped, SLVT %d of %d cells" \
        [dict size $late] $margin $swapped [expr {$slvt + $swapped}] $cells]
    return $swapped
}

# SLVT recovery, for a grade that lets repair take SLVT (slvt_recovery_steps
# set): SLVT cells whose outputs have setup slack at or above each step take
# their LVT twins, in rounds from the most slack down, until SLVT is within
# slvt_recovery_share of the cells. A cell goes back to SLVT while a path
# through its outputs falls under slvt_recovery_guard. Clock cells and flops
# are left as they are. Returns the count recovered.
proc recover_slvt {} {
    global slvt_recovery_steps slvt_recovery_share slvt_recovery_guard
    if {![info exists slvt_recovery_steps]} { return 0 }
    set block [ord::get_db_block]
    set db [ord::get_db]
    set recovered 0
    foreach threshold $slvt_recovery_steps {
        lassign [slvt_share] slvt cells
        if {$slvt <= $slvt_recovery_share * $cells} break
        set round {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![string match *_ASAP7_75t_SL [$master getName]]} continue
            if {[$inst isDoNotTouch] || [$master isSequential] || [on_clock_net $inst]} continue
            set twin [$db findMaster [regsub {_ASAP7_75t_SL$} [$master getName] _ASAP7_75t_L]]
            if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} continue
            set slack [output_setup_slack $inst]
            if {$slack eq "INF" || $slack < $threshold} continue
            lappend round [list $inst $master $twin]
        }
        foreach entry $round { [lindex $entry 0] swapMaster [lindex $entry 2] }
        while 1 {
            set kept {}
            set back 0
            foreach entry $round {
                set slack [output_setup_slack [lindex $entry 0]]
                if {$slack ne "INF" && $slack < $slvt_recovery_guard} {
                    [lindex $entry 0] swapMaster [lindex $entry 1]
                    incr back
                } else {
                    lappend kept $entry
                }
            }
            set round $kept
            if {!$back} break
        }
        incr recovered [llength $round]
    }
    lassign [slvt_share] slvt cells
    puts [format "SLVT recovery: %d cells to LVT, SLVT %d of %d cells (%.1f %%)" $recovered $slvt $cells \
        [expr {100.0 * $slvt / $cells}]]
    return $recovered
}

proc output_setup_slack {inst} {
    set worst INF
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [get_pins [string map {\[ \\[ \] \\]} "[$inst getName]/[[$iterm getMTerm] getName]"]]
        set slack [get_property $pin slack_max]
        if {$slack ni {"" INF} && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# Detailed route of the changed nets. Any violation that the router leaves, or
# an antenna fault, stops the stage; NAME_drc.rpt and NAME_summary.rpt hold them.
proc route_and_check {name} {
    global signal_layers detail_route_iterations report_dir
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $report_dir/${name}_drc.rpt -droute_end_iter $detail_route_iterations \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    router_step wiring_check

    set violations 0
    set channel [open $report_dir/${name}_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
    set antenna_violations [check_antennas -report_file $report_dir/${name}_antenna.rpt]
    set channel [open $report_dir/${name}_summary.rpt w]
    puts $channel "router violations $violations"
    puts $channel "antenna violations $antenna_violations"
    close $channel
    if {$violations || $antenna_violations} { error "$violations router violations, $antenna_violations antenna violations" }
}
