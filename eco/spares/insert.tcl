# Spare groups as a plan gives them: each cell on its site, inputs on the
# group's low or high tie, outputs open; a line for each group goes to the
# report. Returns the groups, the spare cells and the tie nets.
proc insert_spare_groups {plan report} {
    global spare_ties spare_mix spare_low_roles max_broadcast_fanout
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDefUnits]
    set groups {}
    set spares {}
    set tie_nets {}
    set channel [open $plan]
    while {[gets $channel line] >= 0} {
        switch -- [lindex $line 0] {
            group {
                lassign $line - group unit reason x y
                lappend groups $group
                puts $report [format "%-10s %-14s %-6s %9.2f %9.2f" $group $unit $reason [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
            }
            spare {
                lassign $line - name master_name x y orient
                set master [$db findMaster $master_name]
                if {$master eq "NULL"} { error "no cell $master_name" }
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend spares $inst
            }
        }
    }
    close $channel
    if {![llength $groups]} { error "the plan holds no groups" }

    foreach group $groups {
        set nets [dict create]
        foreach {level master_name} $spare_ties {
            set net [odb::dbNet_create $block ${group}_$level]
            [[$block findInst ${group}_tie$level] findITerm [expr {$level eq "lo" ? "L" : "H"}]] connect $net
            dict set nets $level $net
            lappend tie_nets $net
        }
        dict for {role master_name} $spare_mix {
            set inst [$block findInst ${group}_$role]
            if {$inst eq "NULL"} { error "the plan has no ${group}_$role" }
            set level [expr {$role in $spare_low_roles ? "lo" : "hi"}]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    $iterm connect [dict get $nets $level]
                }
            }
        }
    }
    foreach net $tie_nets {
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads > $max_broadcast_fanout} { error "[$net getName] drives $loads pins" }
    }
    foreach inst $spares { $inst setDoNotTouch 1 }
    global_connect
    return [list $groups $spares $tie_nets]
}
