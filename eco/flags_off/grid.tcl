# Release 1.4: second VSS feed for the rail end at y = 19.98 west of weight bank 0

# Source this before the release routes anything, so that the router takes the
# new shapes as fixed. The M5 stub lies exactly 72 nm, the wide-metal spacing,
# from the signal wires on either side.

namespace eval vss_feed {}

proc vss_feed::to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc vss_feed::shape_boxes {shape} {
    if {![$shape isVia]} {
        return [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    lassign [$shape getViaXY] x y
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

proc vss_feed::via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
            [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# A proc, so that the stage script's own variables stay as they are
proc vss_feed::add {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]

    set net [$block findNet VSS]
    if {$net eq "NULL"} { error "no net VSS" }

    # Vias of the existing grid
    set via_m2_m3 [$block findVia VIA23_1_3_36_36]
    set via_m4_m5 [$block findVia VIA45_1_2_58_58]
    set via_m5_m6 [$block findVia via5_6_120_288_1_2_58_322]
    set via_m3_m4 [$tech findVia VIA34]
    foreach via [list $via_m2_m3 $via_m4_m5 $via_m5_m6 $via_m3_m4] name {VIA23_1_3_36_36 VIA45_1_2_58_58 via5_6_120_288_1_2_58_322 VIA34} {
        if {$via eq "NULL"} { error "no via $name in the database" }
    }

    # Rail and stripe that the drop joins
    set rail_y 19.980
    set stripe_y 18.333
    set rail_found 0
    set stripe_found 0
    set added_before 0
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                if {[$box getViaXY] eq [list [to_dbu 65.724] [to_dbu $stripe_y]]} { set added_before 1 }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M2" && [$box yMin] <= [to_dbu $rail_y] && [$box yMax] >= [to_dbu $rail_y]
                    && [$box xMin] <= [to_dbu 65.9] && [$box xMax] >= [to_dbu 66.1]} {
                set rail_found 1
            }
            if {$layer eq "M6" && [$box yMin] <= [to_dbu 18.189] && [$box yMax] >= [to_dbu 18.477]
                    && [$box xMin] <= [to_dbu 65.6] && [$box xMax] >= [to_dbu 65.8]} {
                set stripe_found 1
            }
        }
    }
    if {!$rail_found} { error "no VSS M2 rail at y = $rail_y under x = 65.9 to 66.1" }
    if {!$stripe_found} { error "no VSS M6 stripe at y = $stripe_y over x = 65.6 to 65.8" }
    if {$added_before} { error "the VSS feed at x = 66 is in the database already" }

    # New shapes: rectangles in um, vias by their centre
    set wires {
        M3 65.934 19.963 66.051 19.997
        M4 65.672 19.968 65.963 19.992
        M5 65.664 18.189 65.784 20.003
    }
    set vias [list \
        $via_m2_m3 66.006 $rail_y \
        $via_m3_m4 65.943 $rail_y \
        $via_m4_m5 65.724 $rail_y \
        $via_m5_m6 65.724 $stripe_y]

    # Signal shapes in the way
    set new_boxes {}
    foreach {layer x0 y0 x1 y1} $wires {
        lappend new_boxes [list $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    }
    foreach {via x y} $vias {
        lappend new_boxes {*}[via_boxes $via [to_dbu $x] [to_dbu $y]]
    }

    # Clearance by layer; wide metal on M4 to M6 needs 72 nm
    set spacing [dict create M2 18 V2 18 M3 18 V3 34 M4 24 V4 34 M5 24 V5 34 M6 32]
    set keep_out {}
    foreach box $new_boxes {
        lassign $box layer x0 y0 x1 y1
        set gap [dict get $spacing $layer]
        if {$layer in {M4 M5 M6} && min($x1 - $x0, $y1 - $y0) > $gap + 1} { set gap 72 }
        lappend keep_out [list $layer [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
    }
    set area_x0 [to_dbu 65.0]
    set area_y0 [to_dbu 17.5]
    set area_x1 [to_dbu 67.0]
    set area_y1 [to_dbu 20.5]

    set in_the_way {}
    foreach other [$block getNets] {
        if {$other eq $net} continue
        set shapes {}
        if {[$other getWire] ne "NULL"} {
            set iterator [odb::dbWireShapeItr]
            set shape [odb::dbShape]
            $iterator begin [$other getWire]
            while {[$iterator next $shape]} { lappend shapes {*}[shape_boxes $shape] }
        }
        foreach wire [$other getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    lassign [$box getViaXY] x y
                    lappend shapes {*}[via_boxes $via $x $y]
                } else {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach shape $shapes {
            lassign $shape layer x0 y0 x1 y1
            if {$x1 < $area_x0 || $x0 > $area_x1 || $y1 < $area_y0 || $y0 > $area_y1} continue
            foreach box $keep_out {
                lassign $box box_layer bx0 by0 bx1 by1
                if {$layer eq $box_layer && $x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
                    lappend in_the_way "[$other getName] $layer"
                }
            }
        }
    }
    if {[llength $in_the_way]} {
        set in_the_way [lsort -unique $in_the_way]
        error "VSS feed at x = 66: [llength $in_the_way] nets in the way: [lrange $in_the_way 0 9]"
    }

    # Drop to the rail
    set swire [odb::dbSWire_create $net ROUTED]
    foreach {layer x0 y0 x1 y1} $wires {
        odb::dbSBox_create $swire [$tech findLayer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1] STRIPE
    }
    foreach {via x y} $vias {
        odb::dbSBox_create $swire $via [to_dbu $x] [to_dbu $y] STRIPE
    }
    puts "VSS feed at x = 66.0, y = $rail_y: [expr {[llength $wires] / 5}] wires and [expr {[llength $vias] / 3}] vias added"
}

vss_feed::add
