include = "signoff/zcull.limits.toml"
design = "designs/zcull_field.json"

# a bit of the revision field swapped on one ladder layer of the base's routed top; M4 is signed off
# whole, and every case by its frozen layers, DRC and LVS (-D case=M2 and so on)
[vars]
case = "M4"

[files]
synth = "build/zcull_field/$case/synth.v"
def = "build/zcull_field/$case/final.def"
gds = "build/zcull_field/$case/final.gds"

[frozen]
start = "build/zcull/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "a swap redraws one metal layer of the field's ladder and moves one buffer input to the other tie, so every cell, fill and tap, the clock tree and the pins stay where the base has them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "zcull_slice"
lef = "build/zcull_slice/views/zcull_slice.lef"
gds = "build/zcull_slice/final.gds"
report = "build/zcull_slice/signoff/report.json"
lib = { slow = "build/zcull_slice/views/zcull_slice_slow.lib", typical = "build/zcull_slice/views/zcull_slice_typical.lib", fast = "build/zcull_slice/views/zcull_slice_fast.lib" }

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[mode]]
name = "func"
sdc = ["constraints/zcull_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zcull_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into four chains after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously at the pins and pass two synchronizer stages"

# feed points on the M9 straps under the pads of the chip grid, each rail on a 50 um pitch;
# flow/zcull/power.tcl writes them for the current outline to build/zcull/reports/power_sources.toml
[power]
sources.VDD = [
    ["M9", 6.000, 25.000],
    ["M9", 14.000, 25.000],
    ["M9", 6.000, 75.000],
    ["M9", 14.000, 75.000],
    ["M9", 6.000, 125.000],
    ["M9", 14.000, 125.000],
    ["M9", 62.000, 25.000],
    ["M9", 70.000, 25.000],
    ["M9", 62.000, 75.000],
    ["M9", 70.000, 75.000],
    ["M9", 62.000, 125.000],
    ["M9", 70.000, 125.000],
    ["M9", 110.000, 25.000],
    ["M9", 118.000, 25.000],
    ["M9", 110.000, 75.000],
    ["M9", 118.000, 75.000],
    ["M9", 110.000, 125.000],
    ["M9", 118.000, 125.000],
    ["M9", 158.000, 25.000],
    ["M9", 166.000, 25.000],
    ["M9", 158.000, 75.000],
    ["M9", 166.000, 75.000],
    ["M9", 158.000, 125.000],
    ["M9", 166.000, 125.000]
]
sources.VSS = [
    ["M9", 34.000, 25.000],
    ["M9", 42.000, 25.000],
    ["M9", 34.000, 75.000],
    ["M9", 42.000, 75.000],
    ["M9", 34.000, 125.000],
    ["M9", 42.000, 125.000],
    ["M9", 82.000, 25.000],
    ["M9", 90.000, 25.000],
    ["M9", 82.000, 75.000],
    ["M9", 90.000, 75.000],
    ["M9", 82.000, 125.000],
    ["M9", 90.000, 125.000],
    ["M9", 130.000, 25.000],
    ["M9", 138.000, 25.000],
    ["M9", 130.000, 75.000],
    ["M9", 138.000, 75.000],
    ["M9", 130.000, 125.000],
    ["M9", 138.000, 125.000],
    ["M9", 186.000, 25.000],
    ["M9", 194.000, 25.000],
    ["M9", 186.000, 75.000],
    ["M9", 194.000, 75.000],
    ["M9", 186.000, 125.000],
    ["M9", 194.000, 125.000]
]

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32 bits wide and word aligned, so the byte offset within a word is ignored"
