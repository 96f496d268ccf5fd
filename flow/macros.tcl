# Macro placement, row cuts, taps and MAC column fences

source flow/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set core [$block getCoreArea]
set x0 [ord::dbu_to_microns [$core xMin]]
set y0 [ord::dbu_to_microns [$core yMin]]
set x1 [ord::dbu_to_microns [$core xMax]]
set y1 [ord::dbu_to_microns [$core yMax]]

# Find one macro by master and instance path
proc find_macro {master path} {
    set inst [[ord::get_db_block] findInst $path]
    if {$inst eq "NULL"} { error "no macro instance $path" }
    if {[[$inst getMaster] getName] ne $master} { error "$path is a [[$inst getMaster] getName], not a $master" }
    return $inst
}

proc macro_width {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Snap down to the placement grid: x to the site, y to the row; place_macro then
# moves the pins onto their tracks
proc snap {value step origin} { expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step} }

set placed {}
proc put_macro {inst x y orient} {
    global placed x0 y0
    set x [snap $x 0.054 $x0]
    set y [snap $y 0.270 $y0]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

# Macros in the design, by the architecture's instance paths
set feature_ram0 [find_macro fakeram_256x128 u_feat_buf.u_ram0.u_macro]
set feature_ram1 [find_macro fakeram_256x128 u_feat_buf.u_ram1.u_macro]
set coverage_ram [find_macro fakeram7_256x32 u_cov_buf.u_ram.u_macro]
set banks [lmap j {0 1 2 3 4 5 6 7 8} { find_macro fakeregfile_64x64 u_weights.u_bank$j.u_macro }]
set delay_ram0 [find_macro fakeram_256x64 u_meas_delay.u_ram0.u_macro]
set delay_ram1 [find_macro fakeram_256x64 u_meas_delay.u_ram1.u_macro]
set coef_ram [find_macro fakeram_256x64 u_scorer.u_coef.u_macro]

# Line buffers in the north-west corner. All three face east, read pins up,
# toward the window logic. The channels between them carry wires only; their
# pins also reach the logic over the next macro on M5 and above.
set x $x0
foreach inst [list $feature_ram0 $feature_ram1] {
    put_macro $inst $x [expr {$y1 - [macro_height $inst]}] R180
    set x [expr {$x + [macro_width $inst] + $macro_channel}]
}
put_macro $coverage_ram $x [expr {$y1 - [macro_height $coverage_ram]}] R180
set west_edge [expr {$x + [macro_width $coverage_ram] + $macro_halo}]

# Measured delay RAMs stacked on the east edge, pins west toward the scorer,
# read pins up, with tapped rows between them and the banks
set east_x [expr {$x1 - [macro_width $delay_ram0]}]
set east_edge [expr {$east_x - $min_row_beside_macro - 2 * $macro_halo - 0.5}]
put_macro $delay_ram0 $east_x $y0 MX
put_macro $delay_ram1 $east_x [expr {$y0 + [macro_height $delay_ram0] + 2 * $macro_halo}] MX

# Coefficient RAM on top of them where the core is tall enough. In a lower core
# it stands in the north-east corner of the MAC area, pins east toward the
# scorer, and the MAC columns end short of it.
set mac_east_edge $east_edge
set stack_top [expr {$y0 + [macro_height $delay_ram0] + [macro_height $delay_ram1] + 4 * $macro_halo}]
if {$stack_top + [macro_height $coef_ram] <= $y1} {
    put_macro $coef_ram $east_x [expr {$y1 - [macro_height $coef_ram]}] MX
} else {
    set coef_x [expr {$east_edge - [macro_width $coef_ram]}]
    put_macro $coef_ram $coef_x [expr {$y1 - [macro_height $coef_ram]}] R180
    set mac_east_edge [expr {$coef_x - $macro_halo}]
}

# Weight banks in one row under the MAC columns, evenly spread so that bank j
# lies under columns 8j/9 to 8(j+1)/9. MX keeps the pins west with rdata_out
# up; the gaps between banks carry the pins and are too narrow for rows.
set bank_y [expr {$y0 + $south_band}]
set bank_pitch [expr {($east_edge - $west_edge) / [llength $banks]}]
set bank_width [macro_width [lindex $banks 0]]
if {$bank_pitch < $bank_width + $macro_halo} { error "bank pitch $bank_pitch um leaves no pin channel" }
set j 0
foreach inst $banks {
    put_macro $inst [expr {$west_edge + ($j + 1) * $bank_pitch - $bank_width}] $bank_y MX
    incr j
}
set bank_top [expr {$bank_y + [macro_height [lindex $banks 0]]}]

# Rows: cut around the macros with a halo, and drop pieces too narrow for taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_beside_macro

# Fences hold their cells inside a box; other cells may share it
proc add_fence {name box insts} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box { ord::microns_to_dbu $value }] left bottom right top
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts { $group addInst $inst }
}

# MAC column fences, west to east above their banks. Each is as tall as its
# column's cells need at the fence density.
set column_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp $mac_column_pattern [$inst getName] -> column index]} {
        dict lappend column_cells [list $index $column] $inst
    }
}
set columns [lsort -integer -index 0 [dict keys $column_cells]]
if {[llength $columns] == 0} { error "no MAC column cells match $mac_column_pattern" }
set fence_width [expr {($mac_east_edge - $west_edge) / [llength $columns]}]
set fence_bottom [expr {$bank_top + $macro_halo}]
set fence_height 0.0
dict for {key insts} $column_cells {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set fence_height [expr {max($fence_height, $area / $fence_density / $fence_width)}]
}
set fence_top [snap [expr {min($fence_bottom + $fence_height, $y1 - $north_band)}] 0.270 $y0]
set c 0
foreach key $columns {
    set left [expr {$west_edge + $c * $fence_width}]
    add_fence [lindex $key 1] [list $left $fence_bottom [expr {$left + $fence_width}] $fence_top] \
        [dict get $column_cells $key]
    incr c
}

# Through-bus stages: stage 1 at the west edge and stage 2 just west of the
# east macros, both at the height of the bank row, so that the full cycle
# between them spans the die on M6 over the banks
foreach stage {1 2} {
    set insts {}
    foreach inst [$block getInsts] {
        if {[string match "u_thru_bus.stage${stage}_*" [$inst getName]]} { lappend insts $inst }
    }
    if {[llength $insts] == 0} { error "no cells of through-bus stage $stage" }
    if {$stage == 1} {
        set box [list $x0 $bank_y [expr {$x0 + $bus_stage_width}] $bank_top]
    } else {
        set box [list [expr {$east_x - $macro_halo - $bus_stage_width}] $bank_y [expr {$east_x - $macro_halo}] $bank_top]
    }
    add_fence u_thru_bus.stage$stage $box $insts
}

set summary [open $report_dir/macros.rpt w]
foreach inst $placed {
    set box [$inst getBBox]
    puts $summary [format "%-32s %-18s %-5s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
puts $summary [format "fences: %d columns, %.2f um wide, y %.2f to %.2f um" [llength $columns] $fence_width $fence_bottom $fence_top]
close $summary

save_stage 2_2_macros
