# CAIMAN-DDC scan shift mode

# Clocks
set clk_period 10000
set hclk_period 10000
# Functional core cycle of the 1.47 GHz grade, which bounds the crossings
set core_cycle 680
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Shift holds the test controls high: every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/caiman_ddc.sdc
