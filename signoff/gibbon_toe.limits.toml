kind = "block"
kit = "asap7"
cells = 100000                   # twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"                 # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x256 = 9.0
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeregfile_128x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9697               # 1.03125 GHz
uncertainty_ns = [0.008, 0.0291]

[[timing.clock]]
name = ["mac_clk"]
modes = ["func"]
period_ns = 1.28                 # 781.25 MHz
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                 # 100 MHz on all four clock pins
uncertainty_ns = [0.008, 0.300]

# PORTS
[[timing.port]]
name = ["mac_rx_*", "mac_tx_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                     # test ports in func, every port in shift
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "bench_rx_line_rate_pct"
min = 100

[[goal]]
figure = "bench_tx_word_pct"
min = 99

# One 128-bit word per cycle on receive as well: 1 KB frames offered back to back on mac_rx.
[[goal]]
figure = "bench_rx_word_pct"
min = 99

# OUTLINE AT RTL FREEZE
# 277.344 x 221.940 um bounding box of the L, sized for 54% utilization on the L; held within 1%.
[[goal]]
figure = "die_area_um2"
min = 60900
max = 62200
