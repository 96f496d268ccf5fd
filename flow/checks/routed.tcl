# Gates of the routed design: constraints, macros, supplies, wiring, router
# violations and slack in one mode (CHECK_MODE). Negative slack passes only
# where signoff/pending has a row for its item that states a figure no better
# than the slack found here.

source flow/common.tcl
source flow/checks/common.tcl

set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : [lindex $sdc_modes 0]}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "5_4_eco"}]
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set corners {SS TT FF}
if {![info exists sdc_file($mode)]} { error "no constraints for mode $mode" }
foreach file [list $out_dir/$stage.odb $out_dir/$stage.spef $pending_file] {
    if {![file readable $file]} { error "cannot read $file" }
}

read_timing_libraries $corners
read_db $out_dir/$stage.odb
set block [ord::get_db_block]

# Constraints as sign-off reads them, after the wires' parasitics, so that the
# clock arrivals that they take include the wires. A name that matches nothing
# is only a warning of the timer, so the warnings are caught and counted.
set ::clock_tree_built 1
read_spef $out_dir/$stage.spef
set sdc_log ""
if {[catch { with_output_to_variable sdc_log { read_sdc $sdc_file($mode) } } message]} {
    fail "$sdc_file($mode) stops: $message"
}
puts -nonewline $sdc_log
foreach line [split $sdc_log \n] {
    if {[string match "*not found*" $line]} { fail "$mode constraints: [string trim $line]" }
}
set_propagated_clock [all_clocks]
read_spef $out_dir/$stage.spef

# Unconstrained endpoints, unclocked registers, ports without delays, loops
with_output_to_variable setup_log { check_setup -verbose }
set setup_lines [lmap line [split [string trim $setup_log] \n] { expr {[string trim $line] eq "" ? [continue] : $line} }]

# Spare flip-flops have their clock tied off on purpose; CHECK_UNCLOCKED names
# their pins, and the count line goes only when every pin under it is named
if {[info exists ::env(CHECK_UNCLOCKED)] && $::env(CHECK_UNCLOCKED) ne ""} {
    set kept {}
    set listed 0
    set header ""
    set under 0
    foreach line $setup_lines {
        set text [string trim $line]
        if {[regexp {There are (\d+) unclocked register/latch pins} $text -> count]} {
            set header $line
            set under $count
            continue
        }
        if {$under > 0 && [string match $::env(CHECK_UNCLOCKED) $text]} {
            incr listed
            incr under -1
            continue
        }
        lappend kept $line
    }
    if {$header ne "" && $listed != [lindex [regexp -inline {\d+} $header] 0]} { set kept [linsert $kept 0 $header] }
    if {$listed} { puts "LISTED: $mode check_setup: $listed unclocked pins matching $::env(CHECK_UNCLOCKED), tied off on purpose" }
    set setup_lines $kept
}
foreach line [lrange $setup_lines 0 19] { fail "$mode check_setup: [string trim $line]" }
if {[llength $setup_lines] > 20} { fail "$mode check_setup: [expr {[llength $setup_lines] - 20}] more lines" }

# Pending rows of the slack check: item pattern, the first negative figure of
# its text in ps, and the row
set pending {}
set channel [open $pending_file]
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} continue
    set key [lindex [split $line] 0]
    lassign [split $key :] name check item
    if {$check ne "slack" || ![string match $name $design_top]} continue
    if {$item eq ""} { set item * }
    set figure ""
    if {[regexp {(-[0-9]+(?:\.[0-9]+)?)\s*(ps|ns)\M} [string range $line [string length $key] end] -> value unit]} {
        set figure [expr {$unit eq "ns" ? 1000.0 * $value : double($value)}]
    }
    lappend pending [list $item $figure $line]
}
close $channel

# Failing ends by sign-off's items: register and macro pins, output ports and
# asynchronous pins, for late and early checks
set item_names {
    max {data setup output output_setup asynchronous recovery}
    min {data hold output output_hold asynchronous removal}
}
set misses {}
foreach corner $corners {
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -scene $corner -slack_max 0 -group_path_count 1000000 \
                -endpoint_path_count 1 -format end -digits 2
        }
        set group ""
        foreach line [split $text \n] {
            if {[regexp {^(max_delay/setup|min_delay/hold) group (.+)$} $line -> - group]} continue
            if {[regexp {^\s*(Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|No paths found\.)\s*$} $line] || [string trim $line] eq ""} continue
            if {![regexp {^(\S+) \(([^)]+)\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)$} $line -> end cell slack]} {
                fail "$mode $corner: cannot read the report line '$line'"
                continue
            }
            if {$slack >= 0} continue
            set kind [expr {$cell eq "output" ? "output" : ($group eq "asynchronous" ? "asynchronous" : "data")}]
            set item [dict get $item_names $side $kind]/$mode/$corner
            dict lappend misses $item [list $slack $end]
        }
    }
    with_output_to_variable text { report_check_types -min_pulse_width -min_period -violators -scenes $corner }
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^(\S+)(?: \([^)]*\))?\s+\S+\s+\S+\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin slack]} {
            set item [expr {[string match *Period* $check] ? "min_period" : "pulse_width"}]/$mode/$corner
            dict lappend misses $item [list $slack $pin]
        } elseif {[regexp {^\s*(Required|Min)\s} $line]} {
        } elseif {[regexp {^\s*Pin\s+(Width|Period)\s} $line -> what]} {
            set check $what
        } elseif {[string trim $line] ne "" && ![regexp {^\s*-+\s*$} $line]} {
            fail "$mode $corner: cannot read the report line '$line'"
        }
    }
    puts [format "%s %s: setup %.2f ps, hold %.2f ps" $mode $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}

dict for {item ends} $misses {
    set ends [lsort -real -index 0 $ends]
    lassign [lindex $ends 0] worst end
    set total [expr {-([tcl::mathop::+ {*}[lmap entry $ends { lindex $entry 0 }]])}]
    set text [format "%s: %.2f ps at %s; %d ends miss, by %.1f ps in all" $item $worst $end [llength $ends] $total]
    set row ""
    foreach entry $pending {
        lassign $entry pattern figure line
        if {[string match $pattern $item]} { set row $entry; break }
    }
    if {$row eq ""} {
        fail "$text; signoff/pending lists no row for it"
    } elseif {[lindex $row 1] eq ""} {
        fail "$text; its row gives no figure: [lindex $row 2]"
    } elseif {$worst < [lindex $row 1] - 0.005} {
        fail "$text; worse than its row: [lindex $row 2]"
    } else {
        puts "LISTED $text: [lindex $row 2]"
    }
}

# Layout gates need no mode: they run with the first one
if {$mode ne [lindex $sdc_modes 0]} { finish routed_$mode }

# Macros: fixed, upright, inside the core, on the grid, and clear of each other
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is [$inst getPlacementStatus], not fixed" }
    if {[$inst getOrient] ni {R0 MY MX R180}} { fail "macro $name stands [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name reaches outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { fail "macro $name is off the manufacturing grid" }
    foreach other $macros {
        lassign $other other_name other_box
        if {[$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fail "macros $name and $other_name overlap"
        }
    }
    lappend macros [list $name $box]
}
if {[llength $macros] != 15} { fail "[llength $macros] macros, not 15" }
if {[catch { check_placement -verbose } message]} { fail "placement: $message" }

# Supplies: every supply pin on a net of its kind, and each supply net in one piece
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr open_supplies] <= 10} { fail "[$inst getName]/[[$iterm getMTerm] getName] is on no $kind net" }
        }
    }
}
if {$open_supplies > 10} { fail "[expr {$open_supplies - 10}] more supply pins on no net of their kind" }
set supply_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    incr supply_nets
    if {[catch { check_power_grid -net [$net getName] } message]} { fail "supply net [$net getName]: $message" }
}
if {$supply_nets < 2} { fail "$supply_nets supply nets" }

# Wiring: every signal net with a driver and a load carries wires, and the
# router's own check finds no open
set unrouted 0
set signal_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        if {[incr unrouted] <= 10} { fail "net [$net getName] is not routed" }
    }
}
if {$unrouted > 10} { fail "[expr {$unrouted - 10}] more nets not routed" }
if {[catch { router_step wiring_check } message]} { fail $message }

# Violations left by the detailed router, one block a marker in its report
set drc_report $report_dir/[dict get {5_3_route_hold route 5_4_eco eco} $stage]_drc.rpt
if {![file readable $drc_report]} {
    fail "cannot read $drc_report"
} else {
    set violations 0
    set channel [open $drc_report]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
    if {$violations} { fail "$violations router violations in $drc_report" }
}
# SLVT share, which the swaps behind the placement check may have raised
lassign [slvt_share] slvt cells
if {$slvt > $slvt_share_limit * $cells} { fail [format "SLVT is %.1f %% of the cells" [expr {100.0 * $slvt / $cells}]] }
puts [format "%d macros, %d supply nets, %d signal nets, %d unrouted, SLVT %d of %d cells" \
    [llength $macros] $supply_nets $signal_nets $unrouted $slvt $cells]

finish routed_$mode
