kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9033

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 8.0

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 48

[[goal]]
figure = "bench_latency_cycles"
max = 13

# outline fixed at RTL freeze: 497.18 by 165.51 um, the tile array with its channels and spine
[[goal]]
figure = "die_area_um2"
max = 82290.0
