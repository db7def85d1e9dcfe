kind = "block"
kit = "asap7"
cells = 156000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.0
macro_mw.fakeram7_128x64 = 0.8
macro_mw.fakeregfile_64x64 = 0.8
macro_mw.fakeregfile_128x64 = 0.8

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.667
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "tapa_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tapb_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = ["tapa_valid", "tapa_desc", "tapa_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["tapb_valid", "tapb_desc", "tapb_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["evt_tready", "evt_tvalid", "evt_tdata"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ring_in_data", "ring_in_frame", "ring_out_data", "ring_out_frame"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_tap_rate_mps"
min = 749.0

# Outline at RTL freeze: 62% starting utilization, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 67020.0
