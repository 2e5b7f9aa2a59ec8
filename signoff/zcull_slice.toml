include = "signoff/zcull_slice.limits.toml"
design = "designs/zcull_slice.json"

[files]
synth = "build/zcull_slice/synth.v"
def = "build/zcull_slice/final.def"
gds = "build/zcull_slice/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# func mode: the top's side of each port group, as constraints/zcull_slice_func.sdc sets it
[[timing.port]]
# the least budget, that of bin_busy; each group's own entry below raises it to that group's budget
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
# requests from the distributor
name = ["req_valid", "req_kind*", "req_tile*", "req_coverage*", "req_zmin*", "req_zmax*", "req_func*", "req_tag*"]
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

[[timing.port]]
# the request port's ready
name = ["req_ready"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
# responses to the merge
name = ["rsp_*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
# the spill words' valid, which completes a beat at the top
name = ["spill_data_valid"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
# spill commands
name = ["spill_valid", "spill_addr*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
# spill words
name = ["spill_data*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
# fill words
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.495]
output_ns = [0.0, 0.495]

[[timing.port]]
# bin switch commands
name = ["bin_clear", "bin_clear_lo*", "bin_clear_hi*", "bin_cull_enable"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
# the reset register at the port
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
# scan chain ends, on the top's scan port budget
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/zcull_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zcull_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into four chains after global placement"
