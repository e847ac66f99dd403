include = "signoff/mtna_port.limits.toml"
name = "mtna_port"
design = "designs/mtna_port.json"

[files]
synth = "build/mtna_port/1_synth.v"
def = "build/mtna_port/11_fill.def"
gds = "build/mtna_port/mtna_port.gds"

# PORT BUDGETS
# The partition's own budgets, derived in its functional SDC. Client ports
# take the top's 40%, and bus and control-band ports 60% of core_clk on each
# side of the boundary.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "ibus_in_*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "ebus_in_*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "grant_*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "ing_credit"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "port_index*"
modes = ["func"]
input_pct = [0.0, 60.0]

[[timing.port]]
name = "ibus_out_*"
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "ebus_out_*"
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "nom_*"
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "egr_credit"
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtna_port.func.sdc", "constraints/scan_lockup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtna_port.shift.sdc"]

# MACROS OF THE TOP'S BENCH
# The partition holds no SRAM, but the top's RTL around it in the bench does.
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "port_rx_rst_n", "tx_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at the pin and released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray"]
reason = "Gray pointers of the receive and transmit elastic buffers"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_active", "*.rd_active"]
reason = "each side of an elastic buffer passes its reset state to the other side"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "elastic buffer words are read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_tx_buffer.eop_map"]
reason = "end-of-frame flags beside the transmit buffer are read only below the synchronized write pointer, as its words are"

[[crossing]]
scheme = "synchroniser"
from = ["u_tx_buffer.tx_active", "u_tx_buffer.frame_toggle", "u_tx_buffer.error_toggle"]
reason = "frame and error toggles for the core-side counters, with the transmit domain's active flag that tells a cleared toggle from a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.fill_threshold"]
reason = "gap threshold register, one synchronizer a bit; a word of old and new bits lasts one transmit cycle and moves one gap decision at most"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chain segments on different clock trees; the scan stitch adds them"

[power]
workload = "test=workload"
