include = "signoff/sova_lane.limits.toml"
design = "designs/sova_lane.json"

[files]
synth = "build/sova_lane/synth.v"
def = "build/sova_lane/final.def"
gds = "build/sova_lane/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_lane.sdc"]

# MEMORY
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# PORT BUDGETS
# A spine register drives every input pin and captures every output pin, and the spine keeps 750 ps of each
# path. The partition registers every pin.
[[timing.port]]
name = ["smp_*", "cfg_*", "rst_n", "scan_in*"]
input_ns = [0.02, 0.75]

[[timing.port]]
name = ["det_*", "scan_out*"]
output_ns = [0.0, 0.75]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
