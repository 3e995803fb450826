kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_64x256 = 2.5

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["eq_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["fec_*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

[[goal]]
figure = "bench_latency_cycles"
max = 52

[[goal]]
figure = "bench_estimate_latency_cycles"
max = 28

[[goal]]
figure = "die_area_um2"
max = 70600
