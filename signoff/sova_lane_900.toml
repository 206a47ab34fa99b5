include = ["signoff/sova_lane_900.limits.toml", "signoff/sova_lane_common.toml", "signoff/sova_lane_sources.toml"]
design = "build/sova_lane_900/sova_lane.json"

[files]
synth = "build/sova_lane_900/synth.v"
def = "build/sova_lane_900/final.def"
gds = "build/sova_lane_900/final.gds"

# MODES
# The grade's functional period, which the constraints and the flow read from here.
[[mode]]
name = "func"
sdc = ["sdc/sova_lane.sdc"]
vars = { SYM_PERIOD_NS = "1.111" }

[[mode]]
name = "shift"
sdc = ["sdc/sova_lane.sdc"]
vars = { SYM_PERIOD_NS = "1.111" }

# ABSTRACT OF BOTH GRADES
# The grade's partition must keep the ports, pin shapes, pin order and outline of the 800 MHz partition, so that
# the top floorplan, the crossing plan and the abstract's footprint serve both grades.
[frozen]
start = "build/sova_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "both grades share the top floorplan and the partition's abstract footprint"

# PORT BUDGETS
# A spine register drives every input pin and captures every output pin, and the spine keeps 60% (667 ps) of each
# path. The partition registers every pin.
[[timing.port]]
name = ["smp_*", "cfg_*", "rst_n", "scan_in*"]
input_ns = [0.02, 0.667]

[[timing.port]]
name = ["det_*", "scan_out*"]
output_ns = [0.0, 0.667]
