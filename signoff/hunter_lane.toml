# Lane partition sign-off
include = "signoff/hunter_lane.limits.toml"
design = "designs/hunter_lane.json"

[files]
synth = "build/hunter_lane/synth.v"
def = "build/hunter_lane/6_final.def"
gds = "build/hunter_lane/6_final.gds"

# The tile bench around the lane reads the record buffers through this model
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/tile/fakeregfile_128x64_model.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hunter_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hunter_lane.shift.sdc"]

# Partition budgets, derived from the tile's in the plan
[[timing.port]]
name = "lane_rx_*"
modes = ["func"]
input_ns = [0.0, 0.650]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[timing.port]]
name = "rec_*"
modes = ["func"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 25
