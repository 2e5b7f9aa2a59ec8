kind = "block"
kit = "asap7"
cells = 20000
related_clocks = [["clk", "axi_clk"]]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
# 1.2 GHz speed grade
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
# 600 MHz, synchronous 2:1 with the core clock
period_ns = 1.6666
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ras_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["shd_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[limits]
# the drop from the feed points to the slices' strap pins; the slice's own drop below its pins adds to it
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

[[goal]]
figure = "bench_packets_per_kcycle"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 14

[[goal]]
figure = "bench_bin_switch_cycles"
max = 1099

# outline at 56% starting utilization in each slice; the 1.2 GHz grade may cost about 5% over release 1.2's 28,234 um2
[[goal]]
figure = "die_area_um2"
max = 29600
