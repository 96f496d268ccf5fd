# Outline: the die at its aspect and area, the core on the grid inside it, and
# the starting utilization of the core

source flow/checks/common.tcl
if {![info exists ::env(CHECK_DB)]} { set ::env(CHECK_DB) $::env(OUT_DIR)/2_4_grid.odb }
set block [open_checked_db]

# Die
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
puts [format "die %.3f x %.3f um, %.1f um2, aspect %.4f" $width $height [expr {$width * $height}] [expr {$width / $height}]]
if {abs($width - $die_aspect * $height) > $site_width + $die_aspect * $row_height} {
    fail [format "die aspect %.4f is not %.1f within one site and one row" [expr {$width / $height}] $die_aspect]
}
if {$width * $height > $die_area_limit} {
    fail [format "die area %.1f um2 is over %d um2" [expr {$width * $height}] $die_area_limit]
}
if {$width < $height} { fail "the long side of the die runs south to north" }

# Core on the row and site grid, inside the die
set core [$block getCoreArea]
foreach {edge value step} [list west [$core xMin] $site_width east [$core xMax] $site_width \
        south [$core yMin] $row_height north [$core yMax] $row_height] {
    set steps [expr {[microns [expr {$value - ($edge in {west east} ? [$die xMin] : [$die yMin])}]] / $step}]
    if {abs($steps - round($steps)) > 1e-6} { fail "the core's $edge edge is off the grid" }
}
if {[$core xMin] < [$die xMin] || [$core yMin] < [$die yMin] || [$core xMax] > [$die xMax] || [$core yMax] > [$die yMax]} {
    fail "the core reaches outside the die"
}

# Starting utilization: synthesized cells, taps and macros over the core. The
# sizing allowed one tap every tap distance in every row, and the kit's pattern
# places them in alternate rows, so the core starts up to a point under target.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] { set used [expr {$used + [area_of [$inst getMaster]]}] }
set utilization [expr {$used / $core_area}]
puts [format "core %.3f x %.3f um, starting utilization %.2f %%" [microns [$core dx]] [microns [$core dy]] [expr {100 * $utilization}]]
if {$utilization < $core_utilization - 0.01 || $utilization > $core_utilization + 0.005} {
    fail [format "starting utilization %.2f %% is not within 1 point under or half a point over %.0f %%" \
        [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

finish check_outline
