kind = "block"
kit = "asap7"
cells = 44000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
# 1.2 GHz speed grade
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[limits]
# the drop below the strap pins; the top's drop down to them adds to it
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeregfile_128x64 = 2.0 }

# outline at 56% starting utilization; the 1.2 GHz grade may cost about 4% over release 1.2's 4,907 um2
[[goal]]
figure = "die_area_um2"
max = 5100
