kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power scaled from 1.09375 to 1.25 GHz
[power.macro_mw]
fakeram_256x128 = 2.86
fakeram7_256x256 = 4.58

# core clock at eight times the 156.25 MHz reference, apb clock as in the product grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# scan shift and capture at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# streams, abutting neighbours, their own 366 ps as in the product grade
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.366]
output_ns = [0.0, 0.366]

# apb and interrupt, half the apb period
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "irq"
modes = ["func"]
output_pct = [0, 50]

# tester, half the test period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port, neighbours and tester alike
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# two lanes at one block per five cycles of 800 ps
[[goal]]
figure = "bench_throughput_mbps"
min = 31930

[[goal]]
figure = "bench_update_cycles"
max = 1400

# the product grade's outline, so either grade fits the same slot
[[goal]]
figure = "die_area_um2"
max = 43000
