# Release 1.5: procedures of the tree stage for cells on fill and for routing
# a few nets on a routed layout with every other wire held

# Wires of a net as a list, to compare before and after
proc wire_shapes {wire} {
    if {$wire eq "NULL"} { return {} }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set shapes {}
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend shapes [list via $via {*}[$shape getViaXY]]
        } else {
            lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    return $shapes
}

proc is_fill {inst} {
    set name [[$inst getMaster] getName]
    expr {[string match FILLER* $name] || [string match DECAP* $name]}
}

# The nearest run of abutting fill cells in one row, at least width wide,
# within reach of x y (database units): {fills x y orient width} or ""
proc find_fill_run {x y width reach} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_fill $inst]} continue
        lassign [$inst getLocation] fx fy
        if {abs($fx - $x) > $reach || abs($fy - $y) > $reach} continue
        dict lappend rows $fy [list $fx $inst]
    }
    set best ""
    set best_distance ""
    dict for {row fills} $rows {
        set fills [lsort -integer -index 0 $fills]
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set run {}
            set end [lindex $fills $first 0]
            set start $end
            for {set next $first} {$next < $count && $end - $start < $width} {incr next} {
                lassign [lindex $fills $next] fx inst
                if {$fx != $end} break
                lappend run $inst
                set end [expr {$fx + [[$inst getMaster] getWidth]}]
            }
            if {$end - $start < $width} continue
            set distance [expr {abs($start - $x) + abs($row - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best [list $run $start $row [[lindex $run 0] getOrient] [expr {$end - $start}]]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Fill of the kit's RVT masters in a gap of a row, widest first; returns the
# cells, named PREFIX_N, with the placement status of the fill they replace
proc refill_gap {x y orient width status prefix} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set masters {}
    foreach name $::filler_cells {
        if {![string match *_ASAP7_75t_R $name]} continue
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "no fill master $name" }
        lappend masters [list [$master getWidth] $master]
    }
    set masters [lsort -integer -decreasing -index 0 $masters]
    set cells {}
    set index 0
    while {$width > 0} {
        set placed 0
        foreach entry $masters {
            lassign $entry master_width master
            if {$master_width > $width} continue
            set cell [odb::dbInst_create $block $master ${prefix}_$index]
            $cell setOrient $orient
            $cell setLocation $x $y
            $cell setPlacementStatus $status
            lappend cells $cell
            incr index
            set x [expr {$x + $master_width}]
            set width [expr {$width - $master_width}]
            set placed 1
            break
        }
        if {!$placed} { error "no fill fits a gap of $width database units" }
    }
    return $cells
}

# The given nets lose their wires and are routed again while every other wire
# stands as a fixed shape, so the router can neither move nor reroute it
proc route_with_held_wires {nets drc_report} {
    global signal_layers detail_route_iterations
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net isSpecial]} { error "$name is a special net" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set swire [odb::dbSWire_create $net ROUTED]
        foreach shape [wire_shapes [$net getWire]] { odb::dbSBox_create $swire {*}[lrange $shape 1 end] NONE }
        $net setSpecial
        lappend held $net
    }
    puts "[llength $held] nets held, [llength $nets] to route"
    global_route
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    foreach net $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
    }
}

# The router's checker, wiring check and antennas on the whole block, with the
# reports that the routed gate reads
proc check_whole_block {report_dir} {
    drt::check_drc -output_file $report_dir/eco_drc.rpt
    router_step wiring_check
    set violations 0
    set channel [open $report_dir/eco_drc.rpt]
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr violations }
    }
    close $channel
    set antenna_violations [check_antennas -report_file $report_dir/eco_antenna.rpt]
    set channel [open $report_dir/eco_summary.rpt w]
    puts $channel "router violations $violations"
    puts $channel "antenna violations $antenna_violations"
    close $channel
    if {$violations || $antenna_violations} { error "$violations router violations, $antenna_violations antenna violations" }
}
