# VSS strap on M5 at x = 65.724 um, west of weight bank 0, over the rails that
# end at the bank's halo between y = 15.66 and 47.52 um. In release 1.4 a
# single stack fed the rail at y = 19.98 um; in the grade, with more current
# there, the rail at y = 30.78 um read 1.70% of static drop (run 39), so
# every such rail takes the stack of the grid's own straps. Sourced by the grid
# stage (grid_feeds).

namespace eval bank_edge_strap {}

proc bank_edge_strap::add {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set dbu [$block getDbUnitsPerMicron]
    set net [$block findNet VSS]
    if {$net eq "NULL"} { error "no net VSS" }

    set x [expr {round(65.724 * $dbu)}]
    set low [expr {round(15.4 * $dbu)}]
    set high [expr {round(47.8 * $dbu)}]

    # Vias of the grid's own straps
    set vias {}
    foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58 via5_6_120_288_1_2_58_322} {
        set via [$block findVia $name]
        if {$via eq "NULL"} { error "no via $name in the database" }
        dict set vias $name $via
    }

    # Rails that end between the strap and the bank, and the M6 stripes it crosses
    set rails {}
    set stripes {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$y < $low || $y > $high || [$box xMin] > $x || [$box xMax] < $x} continue
            if {$layer eq "M2"} { lappend rails $y }
            if {$layer eq "M6"} { lappend stripes $y }
        }
    }
    set rails [lsort -integer -unique $rails]
    set stripes [lsort -integer -unique $stripes]
    if {[llength $rails] < 50 || [llength $stripes] < 5} {
        error "bank edge strap: [llength $rails] VSS rails and [llength $stripes] M6 stripes under x = 65.724 um"
    }

    # Strap, then a stack at each rail and a via at each stripe
    set swire [odb::dbSWire_create $net ROUTED]
    set m3 [$tech findLayer M3]
    odb::dbSBox_create $swire [$tech findLayer M5] [expr {$x - 60}] [expr {[lindex $rails 0] - 60}] \
        [expr {$x + 60}] [expr {[lindex $rails end] + 60}] STRIPE
    foreach y $rails {
        odb::dbSBox_create $swire $m3 [expr {$x - 45}] [expr {$y - 17}] [expr {$x + 45}] [expr {$y + 17}] STRIPE
        foreach name {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58} {
            odb::dbSBox_create $swire [dict get $vias $name] $x $y STRIPE
        }
    }
    foreach y $stripes {
        odb::dbSBox_create $swire [dict get $vias via5_6_120_288_1_2_58_322] $x $y STRIPE
    }
    puts "bank edge strap: VSS on M5 at x = 65.724 um over [llength $rails] rails and [llength $stripes] M6 stripes"
}

bank_edge_strap::add
