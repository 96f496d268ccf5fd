# CAIMAN-DDC constraints shared by both modes; func.sdc or shift.sdc sets the
# clocks and case analysis first. Units are ps and fF.

# Crossing endpoints by instance name. The synchronizers' first stages are
# named by their data pins, so that the scan path into them keeps its checks.
# Mode files that set core_reset_repair (releases 1.6 and 2.1) add the bridge's
# synchronizer of the fabric's view of a core reset.
if {![info exists core_reset_repair]} { set core_reset_repair 0 }
set core_sync_stages {u_bridge.u_sync_req.sync_meta*/D}
if {$core_reset_repair} { lappend core_sync_stages u_bridge.u_sync_fabric_seen.sync_meta*/D }
set fabric_sync_stages {
    u_bridge.u_sync_ack.sync_meta*/D u_bridge.u_sync_core_reset.sync_meta*/D
    u_bridge.u_sync_release.sync_meta*/D u_bridge.u_sync_overrun.sync_meta*/D
    u_bridge.u_sync_core_idle.sync_meta*/D
}
set reset_sync_stages {u_rst_core.sync_* u_rst_fabric.sync_*}
set held_fabric_registers {u_bridge.held_kind* u_bridge.held_addr* u_bridge.held_data*}
set held_core_registers {u_bridge.answer_rdata* u_bridge.answer_error*}
# Crossings settle within one functional core cycle, which the mode file gives
# as core_cycle in both modes (shift mode included, so that its bounds equal func's)
set crossing_max_delay $core_cycle
set qualified_max_delay [expr {2 * $core_cycle}]

# A renamed register must stop the run rather than leave an exception empty
proc crossing_objects {kind patterns} {
    set found [get_$kind $patterns]
    if {![llength $found]} { error "no $kind match $patterns" }
    return $found
}

# Clock uncertainty
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their cells take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_clock [at_mean_arrival hclk]

# Render interface (north)
set render_inputs [get_ports {render_valid render_coverage[*] render_class[*]}]
set_input_delay {*}$core_clock -max [expr {0.40 * $clk_period}] $render_inputs
set_input_delay {*}$core_clock -min 0 $render_inputs
set_output_delay {*}$core_clock -max [expr {0.40 * $clk_period}] [get_ports render_ready]
set_output_delay {*}$core_clock -min 0 [get_ports render_ready]

# Measured input and through bus in (west)
set west_inputs [get_ports {meas_valid meas_trans[*] meas_refl[*] bus_in_valid bus_in_data[*]}]
set_input_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $west_inputs
set_input_delay {*}$core_clock -min 0 $west_inputs

# Score output (east)
set score_outputs [get_ports {score_valid score_value[*] score_flag}]
set_output_delay {*}$core_clock -max [expr {0.45 * $clk_period}] $score_outputs
set_output_delay {*}$core_clock -min 0 $score_outputs

# Through bus out (east)
set bus_outputs [get_ports {bus_out_valid bus_out_data[*]}]
set_output_delay {*}$core_clock -max [expr {0.50 * $clk_period}] $bus_outputs
set_output_delay {*}$core_clock -min 0 $bus_outputs

# AHB-Lite slave (south)
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$fabric_clock -max 1000 $ahb_inputs
set_input_delay {*}$fabric_clock -min 0 $ahb_inputs
set_output_delay {*}$fabric_clock -max 1000 $ahb_outputs
set_output_delay {*}$fabric_clock -min 0 $ahb_outputs

# Scan ports (south): chains 0 to 14 on clk, chain 15 on hclk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_clock -max [expr {0.20 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_output_delay {*}$core_clock -max [expr {0.20 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_input_delay {*}$fabric_clock -max [expr {0.20 * $hclk_period}] [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_clock -max [expr {0.20 * $hclk_period}] [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {scan_out[15]}]

# Resets (south)
# Both resets are asynchronous and are bounded by the exceptions below. They
# still get a fifth of their clock as input delay, because in shift mode
# test_mode routes them past the synchronizers as data, and the reset mux that
# synthesis builds lets rst_n reach registers as data in func mode too.
set_input_delay {*}$core_clock -max [expr {0.20 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$fabric_clock -max [expr {0.20 * $hclk_period}] [get_ports hresetn]
set_input_delay {*}$fabric_clock -min 0 [get_ports hresetn]

# Reset assertion is asynchronous: bound the reset ports to the reset
# synchronizers within one core cycle, and leave release timing to their stages.
# Each bound is one period of the reset's own clock in the mode, because the
# input delay of a fifth of that clock, counted from the mean clock arrival,
# comes first.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n] -to [crossing_objects cells {u_rst_core.sync_*}]
set_max_delay $hclk_period -ignore_clock_latency -from [get_ports hresetn] -to [crossing_objects cells {u_rst_fabric.sync_*}]
# Removal at the reset synchronizers is not a real check, since release is resynchronized.
set_false_path -hold -from [get_ports {rst_n hresetn}] -to [crossing_objects cells $reset_sync_stages]

# rst_n gates render_ready asynchronously, so that no render transfer is taken
# once it has fallen: the renderer's first edge after rst_n arrives must see
# render_ready low, which leaves the path the period less both port budgets
# (272 ps at 680 ps). The timer launches the rst_n input delay at the clock
# arrival of its reference register and ignores latency at the capture end, so
# the bound adds that arrival (the slowest corner's, in a session with several)
# to count both ends from it. The arrival is taken when the constraints are
# read, so the wires' parasitics must be read first. The reset synchronizer's
# cleared stage holds render_ready low after a short pulse, so preset and clear
# arcs are timed. Mode files without core_reset_repair (releases 1.0 to 1.5 and
# 2.0) keep the bound that those releases were signed off with.
if {$core_reset_repair} {
    set ::sta_preset_clear_arcs_enabled 1
    # A first stage's clear reaches only the second stage's data pin, which the
    # same port clears at once, so that arc carries no timing.
    set_disable_timing -from RESETN -to QN \
        [get_cells -of_objects [crossing_objects pins {u_rst_core.sync_meta*/RESETN u_rst_fabric.sync_meta*/RESETN}]]
    set reset_launch 0.0
    if {[llength $core_clock] > 2} { set reset_launch [get_property [lindex $core_clock end] arrival_max_rise] }
    # One period, counted at both ends from the launch register's clock arrival
    set_max_delay [expr {$clk_period + $reset_launch}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports render_ready]
} else {
    # Two periods, the capture end counted from zero: 577 ps for the path at SS
    # in release 1.0, more than the rule leaves
    set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports render_ready]
}

# Level and handshake synchronizers: each first stage takes one foreign bit,
# which must settle within one core cycle. The bound starts at the other
# clock only, since the synchronizers' own resets come from their domain.
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [crossing_objects pins $core_sync_stages]
# No hold relation exists between the two clocks at a synchronizer.
set_false_path -hold -from [get_clocks hclk] -to [crossing_objects pins $core_sync_stages]

# Status levels and the acknowledge toward the fabric, bounded the same way
set_max_delay $crossing_max_delay -ignore_clock_latency -from [get_clocks clk] -to [crossing_objects pins $fabric_sync_stages]
# No hold relation exists between the two clocks at a synchronizer.
set_false_path -hold -from [get_clocks clk] -to [crossing_objects pins $fabric_sync_stages]

# Address and data held on the fabric side are read by the core only after the
# request has passed its two-stage synchronizer, so they get two core cycles.
set_max_delay $qualified_max_delay -ignore_clock_latency -from [crossing_objects cells $held_fabric_registers] -to [get_clocks clk]
# Held data is stable around the core's capture edge, so hold is not checked.
set_false_path -hold -from [crossing_objects cells $held_fabric_registers] -to [get_clocks clk]

# Read data held on the core side returns under the acknowledge, which the
# fabric synchronizes first, so it gets two core cycles as well.
set_max_delay $qualified_max_delay -ignore_clock_latency -from [crossing_objects cells $held_core_registers] -to [get_clocks hclk]
# Held read data is stable around the fabric's capture edge.
set_false_path -hold -from [crossing_objects cells $held_core_registers] -to [get_clocks hclk]
