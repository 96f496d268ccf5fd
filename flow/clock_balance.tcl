# Balance of a built clock tree by the timer (release 2.0's clock tree stage)
#
# The tree builder balances the tree by a delay model of its own, which reads
# a branch fed by a slow edge (a driver with many loads, a leaf of a smaller
# cell) some 10 ps faster than the timer does: on the grade, a tree that the
# builder gave 15.7 ps read 33.5 ps in the timer before any other step. This
# step evens the tree out in the timer's own terms, branch by branch: the
# branch that holds the latest registers gets a stronger driver, the branch
# that holds the earliest a weaker one. A branch is the highest cell of the
# tree, buffer or clock gate, whose registers all lie in the later (or the
# earlier) half of the spread; where its driver has no larger (smaller) size
# or flavour, the cell below it on the way to the latest (earliest) register
# takes the change. Of the masters tried, the one that narrows the spread most
# is kept; where none narrows it, the cell keeps its master and is not tried
# again. Sizes come from ladders of RVT masters (clock_balance_cells); a cell
# may also go from RVT to LVT when late, or back when early.
# Registers are the rising-edge flip-flops of the clock, as for sign-off's
# skew; arrivals are the mean of early and late at the scene given.

# Cells of the tree from the clock port down to the register clock pin
proc balance_register_path {iterm} {
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set path [linsert $path 0 [$driver getInst]]
        set input ""
        foreach candidate [[$driver getInst] getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" && [[$candidate getNet] getSigType] eq "CLOCK"} {
                set input $candidate
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    return $path
}

proc balance_arrival {pin clock scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clock balance: no rising arrival of $clock at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# {register arrival} of every register, and the spread
proc balance_arrivals {registers clock scene} {
    set times {}
    foreach {inst pin} $registers { lappend times [balance_arrival $pin $clock $scene] }
    return $times
}

proc balance_spread {times} {
    expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}
}

# How far registers lie outside a band of the target's width round the median:
# where two branches hold the earliest (or latest) registers, a change to one
# of them narrows no spread but lessens this
proc balance_excess {times target} {
    set sorted [lsort -real $times]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set low [expr {$median - $target / 2.0}]
    set high [expr {$median + $target / 2.0}]
    set excess 0.0
    foreach time $times {
        if {$time > $high} { set excess [expr {$excess + $time - $high}] }
        if {$time < $low} { set excess [expr {$excess + $low - $time}] }
    }
    return $excess
}

# A change is kept if it narrows the spread, or keeps it and lessens the excess
proc balance_better {spread excess than_spread than_excess} {
    expr {$spread < $than_spread - 0.05 || ($spread <= $than_spread + 0.05 && $excess < 0.98 * $than_excess)}
}

# Masters that make a cell faster (late) or slower (early): the next size of
# its ladder in the same flavour, then the same size in the next flavour
# (RVT to LVT when late, LVT to RVT when early)
proc balance_alternatives {master side ladders} {
    set found {}
    regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour
    if {![info exists base]} { return {} }
    foreach ladder $ladders {
        set step [lsearch -exact $ladder ${base}_ASAP7_75t_R]
        if {$step < 0} continue
        set next [expr {$side eq "late" ? $step + 1 : $step - 1}]
        if {$next >= 0 && $next < [llength $ladder]} {
            lappend found [regsub {_R$} [lindex $ladder $next] _$flavour]
        }
    }
    if {$side eq "late" && $flavour eq "R"} { lappend found ${base}_ASAP7_75t_L }
    if {$side eq "early" && $flavour eq "L"} { lappend found ${base}_ASAP7_75t_R }
    return $found
}

# The cell on the path that takes the change, with the masters to try, or ""
# if none can
proc balance_branch {path times members side middle ladders tried} {
    foreach inst $path {
        if {![dict exists $members $inst] || [dict exists $tried $inst]} continue
        set own [lmap index [dict get $members $inst] { lindex $times $index }]
        set inside [expr {$side eq "late" ? [tcl::mathfunc::min {*}$own] >= $middle : [tcl::mathfunc::max {*}$own] <= $middle}]
        if {!$inside} continue
        # The highest such cell, or the first below it that can change
        set masters [balance_alternatives [[$inst getMaster] getName] $side $ladders]
        if {[llength $masters]} { return [list $inst $masters] }
    }
    return ""
}

# Returns the spread before and after, in the timer's units
proc balance_clock_tree {clock scene target ladders rounds} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    # Registers and the cells above each
    set registers {}
    set paths {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [$pin instance]
        set db_inst [sta::sta_to_db_inst $inst]
        if {[[$db_inst getMaster] isBlock]} continue
        set gate 0
        foreach output [get_pins -of_objects $inst -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        lappend registers $db_inst $pin
        lappend paths [balance_register_path [sta::sta_to_db_pin $pin]]
    }
    set members {}
    set index 0
    foreach path $paths {
        foreach inst $path { dict lappend members $inst $index }
        incr index
    }
    set times [balance_arrivals $registers $clock $scene]
    set before [balance_spread $times]
    set spread $before
    set excess [balance_excess $times $target]
    set tried {}
    set changed 0
    for {set round 1} {$round <= $rounds && $spread > $target} {incr round} {
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        set middle [expr {($low + $high) / 2}]
        set progress 0
        set found 0
        foreach side {late early} {
            set extreme [lsearch -exact $times [expr {$side eq "late" ? $high : $low}]]
            set branch [balance_branch [lindex $paths $extreme] $times $members $side $middle $ladders $tried]
            if {$branch eq ""} continue
            incr found
            lassign $branch inst masters
            set old [$inst getMaster]
            set best ""
            foreach master $masters {
                set candidate [$db findMaster $master]
                if {$candidate eq "NULL"} { error "clock balance: no master $master" }
                $inst swapMaster $candidate
                set new_times [balance_arrivals $registers $clock $scene]
                set new_spread [balance_spread $new_times]
                set new_excess [balance_excess $new_times $target]
                if {[balance_better $new_spread $new_excess $spread $excess] &&
                    ($best eq "" || [balance_better $new_spread $new_excess {*}[lrange $best 1 2]])} {
                    set best [list $master $new_spread $new_excess $new_times]
                }
            }
            if {$best ne ""} {
                lassign $best master new_spread new_excess new_times
                $inst swapMaster [$db findMaster $master]
                puts [format "clock balance %d: %s %s to %s (%s), spread %.1f to %.1f ps, excess %.0f to %.0f ps" $round \
                    [$inst getName] [$old getName] $master $side $spread $new_spread $excess $new_excess]
                set times $new_times
                set spread $new_spread
                set excess $new_excess
                incr changed
                set progress 1
            } else {
                $inst swapMaster $old
                dict set tried $inst 1
            }
        }
        if {!$found} break
    }
    puts [format "clock balance of %s at %s: %d cells resized, spread %.1f to %.1f ps" $clock $scene $changed $before $spread]
    list $before $spread $changed
}
