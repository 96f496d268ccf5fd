# M9 feed points under the chip's bumps, for the sign-off configuration's
# [power] sources. Sourced by the grid stage once the grid is built.
#
# Bumps of each rail stand on a square grid at the bump pitch, VSS offset from
# VDD by half a pitch in both directions. The bank row gets an extra line of
# bumps at half the pitch along its middle, since it draws about a third of
# the block's power in a tenth of its area. Each bump feeds every strap of its
# net under its pad, at three points along the strap.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# M9 straps of a net as {left right bottom top}
proc m9_straps {net_name} {
    set straps {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
            lappend straps [lmap value [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]] { ord::dbu_to_microns $value }]
        }
    }
    if {![llength $straps]} { error "$net_name has no M9 straps" }
    return $straps
}

proc bump_points {straps bump_x bump_y} {
    global bump_pad
    set half [expr {$bump_pad / 2}]
    set points {}
    foreach strap $straps {
        lassign $strap left right bottom top
        set x [expr {($left + $right) / 2}]
        if {abs($x - $bump_x) > $half} continue
        foreach offset [list [expr {-$half / 2}] 0 [expr {$half / 2}]] {
            set y [expr {$bump_y + $offset}]
            if {$y >= $bottom && $y <= $top} { lappend points [format {["M9", %.3f, %.3f]} $x $y] }
        }
    }
    return $points
}

# Bank row extent
set bank_left Inf
set bank_right -Inf
set bank_bottom Inf
set bank_top -Inf
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
    set box [$inst getBBox]
    set bank_left [expr {min($bank_left, [ord::dbu_to_microns [$box xMin]])}]
    set bank_right [expr {max($bank_right, [ord::dbu_to_microns [$box xMax]])}]
    set bank_bottom [expr {min($bank_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set bank_top [expr {max($bank_top, [ord::dbu_to_microns [$box yMax]])}]
}
set bank_middle [expr {($bank_bottom + $bank_top) / 2}]

set sources {}
foreach {net offset} [list VDD [expr {$bump_pitch / 4}] VSS [expr {3 * $bump_pitch / 4}]] {
    set straps [m9_straps $net]
    set points {}
    for {set y [expr {$core_y0 + $offset}]} {$y < $core_y1} {set y [expr {$y + $bump_pitch}]} {
        for {set x [expr {$core_x0 + $offset}]} {$x < $core_x1} {set x [expr {$x + $bump_pitch}]} {
            lappend points {*}[bump_points $straps $x $y]
        }
    }
    for {set x [expr {$bank_left + $offset / 2}]} {$x < $bank_right} {set x [expr {$x + $bump_pitch / 2}]} {
        lappend points {*}[bump_points $straps $x $bank_middle]
    }
    if {![llength $points]} { error "no feed points on $net" }
    dict set sources $net $points
}

file mkdir $out_dir/grid
set channel [open $out_dir/grid/power_sources.toml w]
puts $channel "# M9 feed points under bumps at a $bump_pitch um pitch, pads of $bump_pad um;"
puts $channel "# written by flow/power_sources.tcl from the grid stage."
puts $channel "\[power\]"
dict for {net points} $sources {
    puts $channel "sources.$net = \["
    puts $channel "    [join $points ",\n    "],"
    puts $channel "\]"
}
close $channel
