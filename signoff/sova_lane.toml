include = ["signoff/sova_lane.limits.toml", "signoff/sova_lane_common.toml", "signoff/sova_lane_sources.toml"]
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

# RELEASED ABSTRACT
# Release 1.2 places and routes the partition anew for power. Its ports, pin shapes, pin order and outline must
# equal those of the 1.1 partition, which make builds from the release commit's files.
[frozen]
start = "build/release_1.1/build/sova_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the top and the 1.1 ECO read the partition's abstract as released in 1.1"

# POWER GOAL
# Release 1.2 takes 10% off the 23.25 mW of release 1.1 on the bench's workload at TT (runs/power.rst).
[[goal]]
figure = "power_mw"
max = 20.9

# PORT BUDGETS
# A spine register drives every input pin and captures every output pin, and the spine keeps 60% (750 ps) of each
# path. The partition registers every pin.
[[timing.port]]
name = ["smp_*", "cfg_*", "rst_n", "scan_in*"]
input_ns = [0.02, 0.75]

[[timing.port]]
name = ["det_*", "scan_out*"]
output_ns = [0.0, 0.75]
