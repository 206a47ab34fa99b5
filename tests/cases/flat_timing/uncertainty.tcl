# Uncertainty far beyond the specification's, so that sym_clk misses setup at SS and hold at both corners.
set_clock_uncertainty -setup 700 [get_clocks sym_clk]
set_clock_uncertainty -hold 200 [get_clocks sym_clk]
