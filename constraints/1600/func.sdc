# CAIMAN-DDC functional mode, 1.6 GHz grade (release 2.0)

# Clocks: clk at 625 ps, hclk at 400 MHz as in the 1.47 GHz grade
set clk_period 625
set hclk_period 2500
# Functional core cycle of the grade, which bounds the crossings
set core_cycle 625
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Scan is idle in functional mode, so the scan muxes and clock-gate test pins
# are held at their functional value.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/caiman_ddc.sdc
