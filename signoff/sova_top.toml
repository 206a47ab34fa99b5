include = "signoff/sova_top.limits.toml"
design = "designs/sova_top.json"
patience = 3

[files]
synth = "build/sova_top/synth.v"
def = "build/sova_top/final.def"
gds = "build/sova_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_top.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "sova_lane"
lef = "build/sova_lane/abstract/sova_lane.lef"
gds = "build/sova_lane/final.gds"
lib = { slow = "build/sova_lane/abstract/sova_lane_SS.lib", typical = "build/sova_lane/abstract/sova_lane_TT.lib", fast = "build/sova_lane/abstract/sova_lane_FF.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# PORT BUDGETS IN SHIFT
# Scan shift keeps the functional port delays in ns, so the ports are budgeted as in the functional mode.
[[timing.port]]
name = ["rx*", "sym_rst_n"]
modes = ["shift"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["dec*"]
modes = ["shift"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "fab_rst_n"]
modes = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["shift"]
output_ns = [0.0, 1.25]
