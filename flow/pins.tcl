# Pins by edge: render north, measured and bus in west, score and bus out east,
# AHB, clocks, resets and test south

source flow/common.tcl
open_stage 2_2_macros

set block [ord::get_db_block]

# Pins at the positions of a list (pin_positions), for a grade that must keep
# the pins of another release exactly
if {$pin_positions ne ""} {
    set channel [open $pin_positions]
    set placed 0
    while {[gets $channel line] >= 0} {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line name layer x y width height
        if {[$block findBTerm $name] eq "NULL"} { error "$pin_positions: no port $name" }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $channel
    set signal_ports [llength [lmap bterm [$block getBTerms] { expr {[[$bterm getNet] isSpecial] ? [continue] : $bterm} }]]
    if {$placed != $signal_ports} { error "$pin_positions places $placed pins of $signal_ports" }
    puts "pins: $placed placed as $pin_positions gives them"
    save_stage 2_3_pins
    exit
}

proc macro_box {path} {
    set box [[[ord::get_db_block] findInst $path] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
proc ports {patterns} { lmap port [get_ports $patterns] { get_name $port } }
proc span {low high} { format "%.2f-%.2f" $low $high }

lassign [macro_box u_cov_buf.u_ram.u_macro] coverage_x0 - coverage_x1 -
lassign [macro_box u_weights.u_bank0.u_macro] - bank_y0 - bank_y1
lassign [macro_box u_weights.u_bank8.u_macro] - - bank_x1 -
lassign [macro_box u_scorer.u_coef.u_macro] coef_x0 coef_y0 - coef_y1
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# North: render stream, over the coverage buffer and layer 1
set_io_pin_constraint -region top:[span $coverage_x0 [expr {$coverage_x1 + 40}]] \
    -pin_names [ports {render_valid render_ready render_coverage[*] render_class[*]}]

# Through bus across the bank row. Neighbouring slices abut, so bit i leaves on
# the east edge at exactly the height, layer and size at which it enters on the
# west edge: valid, then data in bit order, upward on every second track,
# centred on the row.
set bus_layer M4
set bus_track_step 2
set tech [ord::get_db_tech]
set layer [$tech findLayer $bus_layer]
set grid_step [$tech getManufacturingGrid]
set pin_width [$layer getWidth]
set pin_length [expr {max($pin_width, int(ceil(double([$layer getArea]) / $pin_width / $grid_step)) * $grid_step)}]
set tracks [[$block findTrackGrid $layer] getGridY]
set bus_bits [concat valid [lmap index [lsort -integer [lmap bit [ports {bus_in_data[*]}] { regexp -inline {\d+} $bit }]] { string cat data\[$index\] }]]
set span [expr {([llength $bus_bits] - 1) * $bus_track_step}]
set middle [ord::microns_to_dbu [expr {($bank_y0 + $bank_y1) / 2}]]
set first [lsearch -sorted -integer -bisect $tracks [expr {$middle - $span / 2 * ([lindex $tracks 1] - [lindex $tracks 0])}]]
set bus_west [expr {[$die xMin] + $pin_length / 2}]
set bus_east [expr {[$die xMax] - $pin_length / 2}]
set index $first
foreach bit $bus_bits {
    set y [lindex $tracks $index]
    foreach {side x} [list in $bus_west out $bus_east] {
        place_pin -pin_name bus_${side}_$bit -layer $bus_layer -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -pin_size [list [ord::dbu_to_microns $pin_length] [ord::dbu_to_microns $pin_width]]
    }
    incr index $bus_track_step
}
puts [format "bus pins: %d a side on %s, %.3f to %.3f um, every %d tracks" [llength $bus_bits] $bus_layer \
    [ord::dbu_to_microns [lindex $tracks $first]] [ord::dbu_to_microns [lindex $tracks [expr {$index - $bus_track_step}]]] $bus_track_step]

# West: measured stream below the bus
set_io_pin_constraint -region left:[span 2 [expr {$bank_y0 - 4}]] \
    -pin_names [ports {meas_valid meas_trans[*] meas_refl[*]}]

# East: score beside the scorer
set_io_pin_constraint -region right:[span [expr {$bank_y1 + 8}] $coef_y0] \
    -pin_names [ports {score_valid score_value[*] score_flag}]

# South: AHB-Lite under the control logic, clocks and resets in the middle, test
# ports beside them
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region bottom:[span [expr {$middle - 4}] [expr {$middle + 4}]] \
    -pin_names [ports {clk hclk rst_n hresetn}]
set_io_pin_constraint -region bottom:[span [expr {$middle + 4}] $bank_x1] \
    -pin_names [ports {ahb_*}]
set_io_pin_constraint -region bottom:[span $coverage_x0 [expr {$middle - 4}]] \
    -pin_names [ports {test_mode scan_en scan_in[*] scan_out[*]}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

save_stage 2_3_pins
