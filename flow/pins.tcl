# Pins by edge: render north, measured and bus in west, score and bus out east,
# AHB, clocks, resets and test south

source flow/common.tcl
open_stage 2_2_macros

set block [ord::get_db_block]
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

# West: through bus in at the height of the bank row, measured stream below it
set_io_pin_constraint -region left:[span [expr {$bank_y0 - 4}] [expr {$bank_y1 + 4}]] \
    -pin_names [ports {bus_in_valid bus_in_data[*]}]
set_io_pin_constraint -region left:[span 2 [expr {$bank_y0 - 4}]] \
    -pin_names [ports {meas_valid meas_trans[*] meas_refl[*]}]

# East: through bus out at the bank row, score beside the scorer
set_io_pin_constraint -region right:[span [expr {$bank_y0 - 4}] [expr {$bank_y1 + 4}]] \
    -pin_names [ports {bus_out_valid bus_out_data[*]}]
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
