kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_32x46 = 0.6 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.930
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["din_*"]
modes = ["func"]
input_ns = [0.0, 0.370]

[[timing.port]]
name = ["dout_*"]
modes = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle"
min = 32

[[goal]]
figure = "bench_latency_cycles"
min = 208
max = 208

[[goal]]
figure = "die_area_um2"
max = 60920
