# MEMORY
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# PARTITION BENCH
# The top's bench sees the partition only through the spine, which zeroes every output while valid is low. This
# bench drives the partition alone and judges its own pins in every cycle.
[[extra_bench]]
top = "lane_outputs_tb"
files = ["tb/lane_outputs_tb.sv"]
plusargs = ["+seed=1", "+seed=2"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the floorplan"

# PORT ENVIRONMENT
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
