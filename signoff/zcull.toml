include = "signoff/zcull.limits.toml"
design = "designs/zcull.json"

[files]
synth = "build/zcull/synth.v"
def = "build/zcull/final.def"
gds = "build/zcull/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "zcull_slice"
lef = "build/zcull_slice/views/zcull_slice.lef"
gds = "build/zcull_slice/final.gds"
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
    ["M9", 5.200, 25.000],
    ["M9", 13.200, 25.000],
    ["M9", 5.200, 75.000],
    ["M9", 13.200, 75.000],
    ["M9", 5.200, 125.000],
    ["M9", 13.200, 125.000],
    ["M9", 61.200, 25.000],
    ["M9", 69.200, 25.000],
    ["M9", 61.200, 75.000],
    ["M9", 69.200, 75.000],
    ["M9", 61.200, 125.000],
    ["M9", 69.200, 125.000],
    ["M9", 109.200, 25.000],
    ["M9", 117.200, 25.000],
    ["M9", 109.200, 75.000],
    ["M9", 117.200, 75.000],
    ["M9", 109.200, 125.000],
    ["M9", 117.200, 125.000],
    ["M9", 157.200, 25.000],
    ["M9", 165.200, 25.000],
    ["M9", 157.200, 75.000],
    ["M9", 165.200, 75.000],
    ["M9", 157.200, 125.000],
    ["M9", 165.200, 125.000]
]
sources.VSS = [
    ["M9", 33.200, 25.000],
    ["M9", 41.200, 25.000],
    ["M9", 33.200, 75.000],
    ["M9", 41.200, 75.000],
    ["M9", 33.200, 125.000],
    ["M9", 41.200, 125.000],
    ["M9", 81.200, 25.000],
    ["M9", 89.200, 25.000],
    ["M9", 81.200, 75.000],
    ["M9", 89.200, 75.000],
    ["M9", 81.200, 125.000],
    ["M9", 89.200, 125.000],
    ["M9", 137.200, 25.000],
    ["M9", 145.200, 25.000],
    ["M9", 137.200, 75.000],
    ["M9", 145.200, 75.000],
    ["M9", 137.200, 125.000],
    ["M9", 145.200, 125.000],
    ["M9", 185.200, 25.000],
    ["M9", 193.200, 25.000],
    ["M9", 185.200, 75.000],
    ["M9", 193.200, 75.000],
    ["M9", 185.200, 125.000],
    ["M9", 193.200, 125.000]
]
