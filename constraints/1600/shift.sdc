# CAIMAN-DDC scan shift mode, 1.6 GHz grade (release 2.0): shift runs at
# 100 MHz in either grade; only the crossing bounds follow the grade's cycle

# Clocks
set clk_period 10000
set hclk_period 10000
# Functional core cycle of the grade, which bounds the crossings
set core_cycle 625
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Shift holds the test controls high: every scan flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source constraints/caiman_ddc.sdc
