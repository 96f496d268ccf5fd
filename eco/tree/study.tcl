# Release 1.5 plan study: the clock tree of release 1.4 balanced by the timer
# on its final database, with sign-off's extraction, without touching the
# layout. Gives the spread before and after, the cells that change, and setup
# and hold at SS and FF on the registers whose clock moved.
#
#   STUDY_SPEF     parasitics of the final layout (make skew's final.spef)
#   STUDY_LADDERS  the ladders of flow/clock_balance.tcl, as a Tcl list
#   STUDY_TARGET   the spread the balance aims at, ps
#   STUDY_REPORT   the report written

source flow/common.tcl
source flow/report.tcl
source flow/clock_balance.tcl
set ::clock_tree_built 1
open_stage 6_2_final {SS FF}
read_spef $::env(STUDY_SPEF)

proc study_slack {kind scene} {
    set paths [find_timing_paths -path_delay $kind -scene $scene -group_path_count 1]
    if {![llength $paths]} { error "study: no $kind path at $scene" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

# Endpoints under a slack, by scene
proc study_endpoints {kind scene limit} {
    set found {}
    foreach path [find_timing_paths -path_delay $kind -scene $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
        dict set found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $found
}

set channel [open $::env(STUDY_REPORT) w]
set paths [open $::env(STUDY_REPORT).paths w]
proc say {text} { puts $::channel $text; puts $text }

set masters {}
foreach inst [[ord::get_db_block] getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
foreach scene {SS FF} {
    foreach kind {max min} { set before($scene,$kind) [study_slack $kind $scene] }
}
foreach scene {SS FF} {
    set edge_before($scene,min) [study_endpoints min $scene 12]
    set edge_before($scene,max) [study_endpoints max $scene 12]
}

# With STUDY_GUARD = {setup_floor hold_floor} (ps), a change is kept only if
# the worst setup slack at SS and the worst hold slack at FF and SS stay at or
# above the floors, or where they were already below, do not fall further
if {[info exists ::env(STUDY_GUARD)] && $::env(STUDY_GUARD) ne ""} {
    lassign $::env(STUDY_GUARD) setup_floor hold_floor
    set ::guard_setup [expr {min($setup_floor, $before(SS,max))}]
    set ::guard_hold [expr {min($hold_floor, $before(FF,min), $before(SS,min))}]
    rename balance_better balance_better_spread
    proc balance_better {spread excess than_spread than_excess} {
        if {![balance_better_spread $spread $excess $than_spread $than_excess]} { return 0 }
        expr {[study_slack max SS] >= $::guard_setup - 0.05 && [study_slack min FF] >= $::guard_hold - 0.05 &&
              [study_slack min SS] >= $::guard_hold - 0.05}
    }
    say "guard: setup at SS >= $::guard_setup ps, hold at FF and SS >= $::guard_hold ps"
}

# Each set of ladders in turn (flavour alone first, say, then sizes)
foreach ladders $::env(STUDY_LADDERS) {
    lassign [balance_clock_tree clk SS $::env(STUDY_TARGET) $ladders 400] spread_before spread_after changed
    say [format "spread at SS by the timer: %.1f ps before, %.1f ps after, %d cells changed" $spread_before $spread_after $changed]
}

set widths 0
foreach inst [[ord::get_db_block] getInsts] {
    set old [dict get $masters [$inst getName]]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    set grow [expr {[[$inst getMaster] getWidth] - [[[ord::get_db] findMaster $old] getWidth]}]
    if {$grow != 0} { incr widths }
    say [format "changed %s %s to %s, width %+.3f um, at %.3f %.3f" [$inst getName] $old $new \
        [expr {$grow / 1000.0}] {*}[lmap c [$inst getLocation] { expr {$c / 1000.0} }]]
}
say "cells whose width changes: $widths"
foreach scene {SS FF} {
    foreach kind {max min} {
        say [format "%s %s worst slack: %.2f ps before, %.2f ps after" $scene [expr {$kind eq "max" ? "setup" : "hold"}] \
            $before($scene,$kind) [study_slack $kind $scene]]
    }
}
proc study_before {key pin} {
    if {[dict exists $::edge_before($key) $pin]} { return [format "%.2f" [dict get $::edge_before($key) $pin]] }
    return ">12"
}
foreach {scene kind limit} {FF min 6 SS min 6 SS max 0 FF max 0} {
    set what [expr {$kind eq "max" ? "setup" : "hold"}]
    set low [study_endpoints $kind $scene $limit]
    say "$scene $what endpoints under $limit ps after: [dict size $low]"
    dict for {pin slack} $low {
        say [format "  %s %s %s %.2f ps (before %s)" $what $scene $pin $slack [study_before $scene,$kind $pin]]
        with_output_to_variable text {
            report_checks -path_delay $kind -scene $scene -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout} -digits 2
        }
        puts $::paths $text
    }
}
close $paths
if {[info exists ::env(STUDY_DB)]} { write_db $::env(STUDY_DB) }
close $channel
