kind = "block"
kit = "asap7"
cells = 44000                      # twice the partition's estimate of 22,000, as at 800 MHz

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop; the top holds 2.0%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power.macro_mw]
fakeregfile_128x64 = 1.6875        # 1.5 mW at the full rate of 800 MHz, scaled to 900 MHz

# CLOCKS
[[timing.clock]]
name = ["sym_clk"]
modes = ["func"]
period_ns = 1.111                  # the 900 MHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

# GOALS
[[goal]]
figure = "die_area_um2"            # the outline of the 800 MHz partition: 130.68 x 67.50 um
max = 8821.0

[[goal]]
figure = "power_mw"                # the partition's power goal of 20.9 mW at 800 MHz, scaled to 900 MHz
max = 23.5
