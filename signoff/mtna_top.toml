include = "signoff/mtna_top.limits.toml"
name = "mtna_top"
design = "design.json"
patience = 3

[vars]
port_views = "build/mtna_port/views"
top_build = "build/mtna_top"

[files]
synth = "$top_build/1_synth.v"
def = "$top_build/11_fill.def"
gds = "$top_build/mtna_top.gds"

# PORT BUDGETS
# The tester drives and samples every port on test_clk in shift, with 3 ns on
# each side of the 10 ns cycle.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mtna_top.func.sdc", "constraints/scan_lockup.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mtna_top.shift.sdc"]

# MACROS
[[macro]]
name = "mtna_port"
lef = "$port_views/mtna_port.lef"
gds = "build/mtna_port/mtna_port.gds"
lib = { slow = "$port_views/mtna_port.slow.lib", typical = "$port_views/mtna_port.typical.lib", fast = "$port_views/mtna_port.fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

# The kit's register file models have the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# CROSSINGS
# The partitions synchronize their own resets, so the top wires the reset pins straight to theirs.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "tx_rst_n", "port*_rx_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.tx_rst_n", "u_port*.port_rx_rst_n"]
reason = "each partition releases its resets through synchronizers of its own, which the partition's sign-off judges"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_config_master.acknowledge", "u_top_registers.init_done"]
reason = "request and acknowledge of the APB crossing, and the core's start-up flag that the slave reads"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_wdata", "u_apb.request_addr"]
reason = "held by the APB slave from before its request rises until the acknowledge returns, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_master.response_error", "u_config_master.response_data"]
reason = "held by the config master from before its acknowledge rises until the request falls, and taken by the slave only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "tx_rst_n", "apb_rst_n", "mtn*_rx_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously at the pin and released through a synchronizer in its domain; the client resets go only into the partitions, which the entry above takes"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray", "*.rd_gray"]
reason = "Gray pointers of the lane transmit buffers and the deskew buffers"

[[crossing]]
scheme = "synchroniser"
from = ["*.wr_active", "*.rd_active"]
reason = "each side of an asynchronous buffer passes its reset state to the other side"

[[crossing]]
scheme = "qualified"
from = ["*.storage"]
reason = "buffer words are read only below the synchronized write pointer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the slave applies no protection rule, so every privilege and security level reaches the same registers"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts on PSEL in either phase, since the slave's reset can release after a setup phase; PREADY stays low until the access phase"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches join chain segments on different clock trees; the scan stitch adds them"

[power]
workload = "test=workload"
# SRAM power as the specification gives it for IR analysis; the kit's views carry none.
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_32x46 = 1.0
