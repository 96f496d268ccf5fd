# CAIMAN-DDC functional mode

# Clocks
set clk_period 680
set hclk_period 2500
# Functional core cycle of the 1.47 GHz grade, which bounds the crossings
set core_cycle 680
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# Scan is idle in functional mode, so the scan muxes and clock-gate test pins
# are held at their functional value.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source constraints/caiman_ddc.sdc
