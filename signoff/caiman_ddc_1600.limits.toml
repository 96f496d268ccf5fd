kind = "block"
kit = "asap7"
cells = 164000                 # twice the estimate of 82,000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.2
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_256x32 = 1.2

# core clock of the 1.6 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = "render_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "meas_*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "score_*"
modes = ["func"]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bus_in_*"
modes = ["func"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bus_out_*"
modes = ["func"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# throughput at C = 8, from FIGURE cycles_per_pixel of the sustained workload
[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.0

# 2 lines + 3 pixel intervals + 42 cycles at C = 8, from FIGURE latency_cycles
[[goal]]
figure = "bench_latency_cycles"
max = 8258

# the outline of the 1.47 GHz grade, so that either grade takes the same place
# on the chip: a rectangle at 1.6:1, long side west to east
[[goal]]
figure = "die_area_um2"
max = 25910
