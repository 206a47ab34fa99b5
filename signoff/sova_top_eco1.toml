include = ["signoff/sova_top_eco1.limits.toml", "signoff/sova_top_common.toml", "signoff/sova_top_bumps.toml"]
design = "build/sova_top_eco1/sova_top.json"
patience = 3

[vars]
lane = "sova_lane"

[files]
synth = "build/sova_top_eco1/synth/sova_top.v"
def = "build/sova_top_eco1/final.def"
gds = "build/sova_top_eco1/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_top.sdc"]

# RELEASED LAYOUT
# The ECO starts from the top's post-route ECO database, before fill.
[frozen]
start = "build/sova_top/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 adds the counter clear to the released top, placing only new cells in free sites"

# The ceilings come from the synthesized difference of the patch as first written, 60 cells (runs/eco1.rst,
# section Ceilings).
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "nets_rerouted"
max = 240

# POWER GOAL
# Release 1.2: four partitions at their goal of 20.9 mW and the spine's 2.76 mW of release 1.1, which was 95.77 mW
# in all with 93.01 mW in the partitions (runs/power.rst).
[[goal]]
figure = "power_mw"
max = 86.4

# CLEAR BIT
[[crossing]]
scheme = "qualified"
from = ["snapshot.held_clear"]
modes = ["func"]
reason = "clear bit of a counter snapshot, written at the start of the request and read by the counters only in the copy cycle, which the synchronized request opens"

# DIRECTED BENCH
# Plain and clearing CONTROL writes one cycle before, in and one cycle after the start of a queued snapshot. The
# coverage and mutant checks run it beside the design's bench, and the bench check runs only the design's bench.
[[extra_bench]]
top = "snapshot_start_tb"
files = ["tb/snapshot_start_tb.sv"]
plusargs = ["+test=snapshot_start"]
