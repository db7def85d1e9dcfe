include = "signoff/whitethroat_i2.limits.toml"
design = "designs/whitethroat_i2.json"
patience = 3

# A run on another build folder gives -D build=FOLDER.
[vars]
build = "build/whitethroat_i2"

[files]
synth = "$build/synth/whitethroat_i2.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# FROZEN OUTLINE
# The layout replaces release 1.3's in the chip without a change to its top,
# so the die, the pins and their order are those of the committed view.
# Placement, netlist, logic and clock tree are not kept: the layout is a new
# one of the mended function.
[frozen]
start = "outline/whitethroat_i2.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "709" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[power]
workload = "test=workload"

# DERIVATIVE GOALS
# Power on the workload run, cell area after layout with the spare cells,
# and the die of the released layout.
[[goal]]
figure = "power_mw"
max = 125.0

[[goal]]
figure = "cell_area_um2"
max = 6500.0

[[goal]]
figure = "die_area_um2"
min = 45394.0
max = 45395.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added in the layout flow; shift is tested by the scan shift simulation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_tlc.u_tapa_fifo.write_gray", "u_tlc.u_tapb_fifo.write_gray"]
to = ["u_tlc.u_tapa_fifo.u_write_sync.stage", "u_tlc.u_tapb_fifo.u_write_sync.stage"]
stages = 3
reason = "Gray-coded write pointer of a tap FIFO into the core clock; it moves at most once a tap cycle, so one bit changes between samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_tlc.u_tapa_fifo.read_gray", "u_tlc.u_tapb_fifo.read_gray"]
to = ["u_tlc.u_tapa_fifo.u_read_sync.stage", "u_tlc.u_tapb_fifo.u_read_sync.stage"]
stages = 2
reason = "Gray-coded read pointer of a tap FIFO into its tap clock; it moves at most every other core cycle, so one bit changes between samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_tlc.u_ring_node.request_toggle"]
to = ["u_tlc.u_ring_bridge.u_request_sync.stage"]
stages = 3
reason = "request strobe of the ring bridge, a toggle that flips once per request and is compared with the last one seen in the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_tlc.u_ring_bridge.response_toggle"]
to = ["u_tlc.u_ring_node.u_response_sync.stage"]
stages = 2
reason = "response strobe of the ring bridge, a toggle that flips once per response and is compared with the last one seen in the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_tlc.u_ring_node.request_opcode", "u_tlc.u_ring_node.request_payload"]
to = ["u_tlc.u_ring_bridge.opcode", "u_tlc.u_ring_bridge.payload"]
reason = "request word held by the ring node from before its toggle flips until the response has come back; the core loads it only on a toggle change seen behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_tlc.u_ring_bridge.response_data"]
to = ["u_tlc.u_ring_node.send_data", "u_tlc.u_ring_node.send_left"]
reason = "response word held by the core from before its toggle flips until the next request; the ring node loads it and its length only on a toggle change seen behind the response synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tapa_rst_n", "tapb_rst_n", "ring_rst_n"]
reason = "raw asynchronous resets, each with its own synchronizer chain in every domain where it acts; the chains of one domain are joined only after synchronization"
