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
