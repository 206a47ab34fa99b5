include = ["signoff/sova_top_900.limits.toml", "signoff/sova_top_common.toml", "signoff/sova_top_bumps.toml"]
design = "build/sova_top_900/sova_top.json"
patience = 3

[vars]
lane = "sova_lane_900"

[files]
synth = "build/sova_top_900/synth/sova_top.v"
def = "build/sova_top_900/final.def"
gds = "build/sova_top_900/final.gds"

# MODES
# The grade's functional periods, which the constraints and the flow read from here. The testbench runs fab_clk
# at twice the sym_clk period, so fab_clk is timed at 2.222 ns, shorter than the specification's 2.5 ns, and the
# bench, the power workload and timing agree on it.
[[mode]]
name = "func"
sdc = ["sdc/sova_top.sdc"]
vars = { SYM_PERIOD_NS = "1.111", FAB_PERIOD_NS = "2.222" }

[[mode]]
name = "shift"
sdc = ["sdc/sova_top.sdc"]
vars = { SYM_PERIOD_NS = "1.111", FAB_PERIOD_NS = "2.222" }

# OUTLINE OF BOTH GRADES
# The grade's top is a new full-mask build of the delivered function of release 1.3. It keeps the ports, pins,
# pin order and outline of the 800 MHz top of the same checkout, so that chip integration can take either grade
# into the same place.
[frozen]
start = "build/sova_top/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "both grades fit the same place in the chip"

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
