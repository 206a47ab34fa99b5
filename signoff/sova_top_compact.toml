include = ["signoff/sova_top_compact.limits.toml", "signoff/sova_top_common.toml", "signoff/sova_top_compact_bumps.toml"]
design = "build/sova_top_compact/sova_top.json"
patience = 3

[vars]
lane = "sova_lane_compact"

[files]
synth = "build/sova_top_compact/synth/sova_top.v"
def = "build/sova_top_compact/final.def"
gds = "build/sova_top_compact/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["sdc/sova_top.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/sova_top.sdc"]

# PORTS OF THE RELEASED TOP
# The compact top is a new full-mask build of the delivered function of release 1.3 on four compact partitions. It
# keeps the ports, pin edges and pin order of the released top of the same checkout, so that chip integration
# connects it alike. Its outline and pin positions follow the partition's.
[frozen]
start = "build/sova_top/final.def"
keep = ["ports", "pin_order"]
reason = "the compact top connects to the chip as the released top does"

# CLEAR BIT
[[crossing]]
scheme = "qualified"
from = ["snapshot.held_clear"]
modes = ["func"]
reason = "clear bit of a counter snapshot, written at the start of the request and read by the counters only in the copy cycle, which the synchronized request opens"

# DIRECTED BENCHES
# The start of a queued snapshot, every cause of the bus error flag, and each cause of ERROR with its first cycle
# cut by a fab reset. The coverage and mutant checks run them beside the design's bench, and the bench check runs
# only the design's bench.
[[extra_bench]]
top = "snapshot_start_tb"
files = ["tb/snapshot_start_tb.sv"]
plusargs = ["+test=snapshot_start"]

[[extra_bench]]
top = "bus_error_flag_tb"
files = ["tb/bus_error_flag_tb.sv"]
plusargs = ["+test=bus_error_flag", "+test=error_reset"]
