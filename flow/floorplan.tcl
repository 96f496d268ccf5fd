# Floorplan: core outline from the synthesized area

source flow/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $design_top
read_constraints

# Areas of the netlist
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set macro_count 0
set macro_rows 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        set macro_rows [expr {$macro_rows + [ord::dbu_to_microns [$master getHeight]]}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core at the target utilization and aspect, long side west to east. Taps are
# estimated per row: both row ends, one every tap distance, and the cuts at macros.
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $site_name]] ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {[ord::dbu_to_microns [$tap_master getWidth]] * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width [expr {sqrt($core_area * $core_aspect)}]
    set core_height [expr {$core_width / $core_aspect}]
    set rows [expr {int(ceil($core_height / $row_height))}]
    set taps_per_row [expr {2 + ceil($core_width / $tap_distance)}]
    set macro_row_cuts [expr {2 * $macro_rows / $row_height}]
    set taps [expr {$rows * $taps_per_row + $macro_row_cuts}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_utilization}]
}
set core_width [expr {sqrt($core_area * $core_aspect)}]
set core_height [expr {$core_width / $core_aspect}]
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]

# The outline is fixed at RTL freeze. The sizing above still runs, so the report
# shows what the netlist alone would ask for.
if {[info exists frozen_outline]} {
    puts [format "outline sized from the netlist: %d rows of %d sites; frozen outline used" $rows $sites]
    lassign $frozen_outline rows sites
    lassign $frozen_die die_rows die_sites
    set core_x [expr {($die_sites - $sites) / 2 * $site_width}]
    set core_y [expr {($die_rows - $rows) / 2 * $row_height}]
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$die_sites * $site_width}] [expr {$die_rows * $row_height}]] \
        -core_area [list $core_x $core_y [expr {$core_x + $sites * $site_width}] [expr {$core_y + $rows * $row_height}]]
} else {
    set core_width [expr {$sites * $site_width}]
    set core_height [expr {$rows * $row_height}]
    initialize_floorplan -site $site_name \
        -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
        -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
}
source $platform_dir/openRoad/make_tracks.tcl
router_step track_alignment

set core [$block getCoreArea]
set summary [open $report_dir/floorplan.rpt w]
puts $summary [format "cell area        %10.1f um2" $cell_area]
puts $summary [format "macro area       %10.1f um2 (%d macros)" $macro_area $macro_count]
puts $summary [format "tap estimate     %10.1f um2 (%d taps)" [expr {$taps * $tap_area}] [expr {int($taps)}]]
puts $summary [format "core             %10.3f x %.3f um (%d rows of %d sites)" \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $rows $sites]
puts $summary [format "die              %10.3f x %.3f um" \
    [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]]
puts $summary [format "target util      %10.1f %%" [expr {100 * $core_utilization}]]
close $summary

save_stage 2_1_floorplan
