include = ["signoff/sova_lane_compact.limits.toml", "signoff/sova_lane_common.toml", "signoff/sova_lane_compact_sources.toml"]
design = "build/sova_lane_compact/sova_lane.json"

[files]
synth = "build/sova_lane_compact/synth.v"
def = "build/sova_lane_compact/final.def"
gds = "build/sova_lane_compact/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_lane.sdc"]

# PORTS OF THE RELEASED PARTITION
# The compact partition keeps the ports, pin order and pin edge of the released partition of the same checkout,
# so that the top, the crossing plan and the spine's netlist serve both outlines. Pin positions follow the outline.
[frozen]
start = "build/sova_lane/final.def"
keep = ["ports", "pin_order"]
reason = "the compact partition takes the released partition's place in the top with the same ports and pin order"

# PORT BUDGETS
# A spine register drives every input pin and captures every output pin, and the spine keeps 60% (750 ps) of each
# path. The partition registers every pin.
[[timing.port]]
name = ["smp_*", "cfg_*", "rst_n", "scan_in*"]
input_ns = [0.02, 0.75]

[[timing.port]]
name = ["det_*", "scan_out*"]
output_ns = [0.0, 0.75]
