kind = "block"
kit = "asap7"
cells = 44000                      # twice the partition's estimate of 22,000, as on the 52% outline

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop; the top holds 2.0%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 1.5           # each survivor memory macro at full rate

# CLOCKS
[[timing.clock]]
name = ["sym_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# GOALS
[[goal]]
figure = "die_area_um2"            # 20% below the 52% outline of 8,821 um2, about twice as wide as tall
max = 7057.0

[[goal]]
figure = "power_mw"                # the partition's power goal of release 1.2
max = 20.9
