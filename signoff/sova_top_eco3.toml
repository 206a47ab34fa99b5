include = ["signoff/sova_top_eco2.limits.toml", "signoff/sova_top_common.toml", "signoff/sova_top_bumps.toml"]
design = "build/sova_top_eco3/sova_top.json"
patience = 3

[vars]
lane = "sova_lane"

[files]
synth = "build/sova_top_eco3/synth/sova_top.v"
def = "build/sova_top_eco3/final.def"
gds = "build/sova_top_eco3/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_top.sdc"]

# DELIVERED LAYOUT
# The second metal-only ECO starts from the bus error flag top as this release builds it, spares and fill
# included, and keeps the first one's masks: its wires lie on M2 to M4 with vias V1 to V3, and it joins wires
# above M4 only by branches on M4 and below, so V4 to M9 keep their masks. M1 is left out because the check would
# count each VIA12 of a rewired pin on M1 too, although the VIA12s land inside the cells' M1 pins and the M1
# shapes stay as they were.
[frozen]
start = "build/sova_top_eco2/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V4"]
reason = "release 1.6 keeps the ERROR response that a fab reset cuts, wiring two spare cells that the base layers already hold"

# About seven nets change and no cell (run record Error response cut by a fab reset).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 12

# POWER GOAL
# The delivered top's goal of release 1.2.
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
# Every cause of ERROR, the clear, the meetings of an error, a clear and a read, and each reset alone, then each
# cause of ERROR with its first cycle cut by a fab reset. The coverage and mutant checks run it beside the
# design's bench, and the bench check runs only the design's bench.
[[extra_bench]]
top = "bus_error_flag_tb"
files = ["tb/bus_error_flag_tb.sv"]
plusargs = ["+test=bus_error_flag", "+test=error_reset"]
