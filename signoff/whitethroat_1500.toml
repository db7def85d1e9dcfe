include = "signoff/whitethroat_1500.limits.toml"
design = "$src/design.json"
patience = 3

# The grade's build folder and its copy of the RTL and bench, which make
# writes from eco/ and speed/. Another build gives -D for each.
[vars]
build = "build/whitethroat_1500"
src = "build/speed/src"

[files]
synth = "$build/synth/whitethroat.v"
def = "$build/flow/final.def"
gds = "$build/flow/final.gds"

# FROZEN OUTLINE
# The grade replaces run 014 in the chip without a change to its top, so the
# die, the pins and their order are run 014's, from its committed view.
# Placement, netlist, logic and clock tree are not kept: the grade is a new
# layout of the function, synthesized at the faster clock with its own
# timing changes, and its macros, cells, trees and chains may move where the
# paths ask.
[frozen]
start = "outline/whitethroat.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD_PS = "667" }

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

# SPEED GRADE GOALS
# Power and die hold release 1.3's goals. The cell area may grow by about 7%
# over run 014's for the upsizing and the restructured read path of the
# faster clock.
[[goal]]
figure = "power_mw"
max = 180.0

[[goal]]
figure = "cell_area_um2"
max = 8500.0

[[goal]]
figure = "die_area_um2"
min = 65838.0
max = 65839.0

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
from = ["u_tapa_fifo.write_gray", "u_tapb_fifo.write_gray"]
to = ["u_tapa_fifo.u_write_sync.stage", "u_tapb_fifo.u_write_sync.stage"]
stages = 3
reason = "Gray-coded write pointer of a tap FIFO into the core clock; it moves at most once a tap cycle, so one bit changes between samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_tapa_fifo.read_gray", "u_tapb_fifo.read_gray"]
to = ["u_tapa_fifo.u_read_sync.stage", "u_tapb_fifo.u_read_sync.stage"]
stages = 2
reason = "Gray-coded read pointer of a tap FIFO into its tap clock; it moves at most every other core cycle, so one bit changes between samples"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle"]
to = ["u_ring_bridge.u_request_sync.stage"]
stages = 3
reason = "request strobe of the ring bridge, a toggle that flips once per request and is compared with the last one seen in the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.response_toggle"]
to = ["u_ring_node.u_response_sync.stage"]
stages = 2
reason = "response strobe of the ring bridge, a toggle that flips once per response and is compared with the last one seen in the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_opcode", "u_ring_node.request_payload"]
to = ["u_ring_bridge.opcode", "u_ring_bridge.payload"]
reason = "request word held by the ring node from before its toggle flips until the response has come back; the core loads it only on a toggle change seen behind the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_data"]
to = ["u_ring_node.send_data", "u_ring_node.send_left"]
reason = "response word held by the core from before its toggle flips until the next request; the ring node loads it and its length only on a toggle change seen behind the response synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tapa_rst_n", "tapb_rst_n", "ring_rst_n"]
reason = "raw asynchronous resets, each with its own synchronizer chain in every domain where it acts; the chains of one domain are joined only after synchronization"
