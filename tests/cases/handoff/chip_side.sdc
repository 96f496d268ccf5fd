# One placement of the block as the chip sees it in mission mode. Units are ps and fF.

# Clocks
create_clock -name clk -period 680 [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_propagated_clock [all_clocks]

# Mission mode
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Port budgets, the same for every port. Each port takes the clock of its
# interface: AHB-Lite, hresetn and scan chain 15 are on hclk.
set fabric_ports [lmap port [get_ports {ahb_* hresetn scan_in[15] scan_out[15]}] { get_full_name $port }]
set unbudgeted_ports {clk hclk test_mode scan_en}
foreach kind {inputs outputs} {
    set core_$kind {}
    set fabric_$kind {}
    foreach port [all_$kind] {
        set name [get_full_name $port]
        if {$name in $unbudgeted_ports} continue
        if {$name in $fabric_ports} { lappend fabric_$kind $port } else { lappend core_$kind $port }
    }
}
set_input_delay 100 -clock clk $core_inputs
set_input_delay 100 -clock hclk $fabric_inputs
set_output_delay 100 -clock clk $core_outputs
set_output_delay 100 -clock hclk $fabric_outputs

# On-chip variation as the block was timed. The model's setup and hold checks
# already hold these derates and its delays do not, so the chip must time it
# with the same ones. The SRAMs have typical views only; in the session that
# reads the block's Liberty there are none.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells -quiet {*/fakeram* */fakeregfile*}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Drive and load
set_input_transition 20 [all_inputs]
set_load 4 [all_outputs]
