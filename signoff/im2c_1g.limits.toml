kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 5.556
macro_mw.fakeram7_256x32 = 2.778
macro_mw.fakeregfile_128x64 = 2.222
macro_mw.fakeregfile_64x64 = 2.222

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_tx"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.010, 0.2441]

[[timing.clock]]
name = "clk_rx"
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.010, 0.4883]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "msg_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[goal]]
figure = "bench_stream_cycles_per_pair"
max = 7.0

[[goal]]
figure = "bench_update_column_cycles"
max = 98304

[[goal]]
figure = "bench_rx_latency_cycles"
max = 10

[[goal]]
figure = "macro_area_um2"
min = 5100

[[goal]]
figure = "die_area_um2"
max = 37658

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 0.769
max = 1.3
