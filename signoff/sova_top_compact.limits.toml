kind = "block"
kit = "asap7"
cells = 15000                      # twice the top's own size of 7,500, as on the 52% outline

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop; the partition holds 1.0%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["sym_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# PORTS
[[timing.port]]
name = ["rx*"]                     # samples from the echo and crosstalk canceller
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["dec*"]                    # soft bits to the LDPC decoder
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["sym_rst_n"]               # synchronous reset, timed like the samples
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hwdata", "hready", "fab_rst_n"]
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = ["hrdata", "hreadyout", "hresp"]
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_throughput_gsym_per_s"   # all four pairs together
min = 3.2

[[goal]]
figure = "latency_at_planned_window_cycles"
value = "bench_latency_cycles - bench_update_window + 16"
max = 84

[[goal]]
figure = "bench_latency_spread_cycles"   # largest minus smallest latency over pairs and symbols
max = 0

[[goal]]
figure = "die_area_um2"            # four compact partitions with the 1.4 spine, strips, channels and margins, and a grid step to spare
max = 34900.0

[[goal]]
figure = "power_mw"                # the delivered top's power goal of release 1.2
max = 86.4
