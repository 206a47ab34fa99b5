# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# Each configuration names the partition's build and sign-off run as the variable lane.
[[macro]]
name = "sova_lane"
lef = "build/$lane/abstract/sova_lane.lef"
gds = "build/$lane/final.gds"
lib = { slow = "build/$lane/abstract/sova_lane_SS.lib", typical = "build/$lane/abstract/sova_lane_TT.lib", fast = "build/$lane/abstract/sova_lane_FF.lib" }
report = "build/signoff/$lane/report.json"

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan, and the top's chains pass through the partitions' scan pins, which the RTL ties low; with scan_en low the partitions' flops ignore those pins, so the functional comparison holds them at the RTL's 0"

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

# CLOCK DOMAIN CROSSINGS
# The reset flags carry each domain's reset to the other. In shift the scan enable holds every flop on its scan
# input, and no chain mixes the clocks, so these crossings exist in the functional mode alone.
[[crossing]]
scheme = "synchroniser"
from = ["sym_reset_flag"]
to = ["sym_reset_sync.capture"]
modes = ["func"]
reason = "sym reset indicator into fab_clk, two flops"

[[crossing]]
scheme = "synchroniser"
from = ["fab_reset_flag"]
to = ["fab_reset_sync.capture"]
modes = ["func"]
reason = "fab reset indicator into sym_clk, two flops"

# Four-phase handshakes of the configuration commit and the counter snapshot.
[[crossing]]
scheme = "synchroniser"
from = ["commit.request", "snapshot.request"]
to = ["commit.request_sync.capture", "snapshot.request_sync.capture"]
modes = ["func"]
reason = "request of a four-phase handshake into sym_clk, two flops"

[[crossing]]
scheme = "synchroniser"
from = ["commit.acknowledge", "snapshot.acknowledge"]
to = ["commit.acknowledge_sync.capture", "snapshot.acknowledge_sync.capture"]
modes = ["func"]
reason = "acknowledge of a four-phase handshake into fab_clk, two flops"

# Held data: only a transfer writes it, and it stays still from the request until the acknowledge is seen.
[[crossing]]
scheme = "qualified"
from = ["commit.held_taps", "commit.held_scales"]
to = ["commit.config_taps", "commit.config_scales"]
modes = ["func"]
reason = "staged configuration, loaded in sym_clk by the synchronized commit request"

[[crossing]]
scheme = "qualified"
from = ["snapshot.error_holding", "snapshot.saturation_holding"]
to = ["snapshot.error_copies", "snapshot.saturation_copies"]
modes = ["func"]
reason = "counter snapshot, copied in fab_clk by the synchronized snapshot acknowledge"

# SCAN PORT BUDGETS
# The tester keeps 250 ps on each side of the scan ports at speed and 2 ns in shift, in every speed grade.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 2.0]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and every accepted transfer is a single word"

[[allow]]
what = "unread_input"
names = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register of the block is wider than 24 bits, so the top byte of a write is dropped"
