# Sign-off settings that release 1.0, its ECOs and the 1.6 GHz grade share;
# each grade's modes stand in a file of their own

# SRAM macros: the kit's views with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in by the flow after the floorplan"

# Ports that the specification gives no budget. The clocks and the static
# test controls need only their driver.
[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# The resets are asserted asynchronously and bounded by set_max_delay; a fifth
# of their clock times them as data where test_mode passes them straight through
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

# Scan data takes a fifth of its chain's clock at either end, in both modes
[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Shift mode keeps the functional shares of its 10 ns clocks
[[timing.port]]
name = "render_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "meas_*"
modes = ["shift"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "score_*"
modes = ["shift"]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "bus_in_*"
modes = ["shift"]
input_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "bus_out_*"
modes = ["shift"]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req", "u_bridge.ack", "u_bridge.core_reset_level", "u_config.core_idle_level", "u_config.overrun_level", "u_config.release_level"]
reason = "bridge request and acknowledge, and the core's status levels, each a single-bit level into a two-flop synchronizer (ddc_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_kind", "u_bridge.held_addr", "u_bridge.held_data"]
reason = "the fabric holds the operation while req is high, and the core samples it only after req has passed u_bridge.u_sync_req"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.answer_rdata", "u_bridge.answer_error"]
reason = "the core holds its answer while ack is high, and the fabric reads it only after ack has passed u_bridge.u_sync_ack"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_rst_core.sync_meta", "u_rst_core.sync_out"]
reason = "core reset, asserted asynchronously and released through u_rst_core (ddc_reset_sync)"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_rst_fabric.sync_meta", "u_rst_fabric.sync_out"]
reason = "fabric reset, asserted asynchronously and released through u_rst_fabric (ddc_reset_sync)"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "test_mode drives each domain reset straight from its port, past the synchronizers, so that the tester controls it; both are held inactive while the chains shift"

# Structure
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[0] only tells SEQ from NONSEQ, which the slave treats alike, so a transfer starts on htrans[1]"
