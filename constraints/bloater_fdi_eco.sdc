# 87.5 MHz stepping, read after the functional mode's constraints

# The specification's limit holds the setup uncertainty of clk_cell at
# 0.357 ns, 3% of the base period, so the stepping keeps that figure rather
# than 3% of its own period (0.343 ns).
set_clock_uncertainty -setup 0.357 [get_clocks clk_cell]
