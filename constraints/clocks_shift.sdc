# Scan shift clock

# One tester clock drives all three roots, so the domains are synchronous here
create_clock -name clk_shift -period 40.0 [get_ports {clk_sample clk_decoder clk_ring}]

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup 1.2 [get_clocks clk_shift]
set_clock_uncertainty -hold 0.05 [get_clocks clk_shift]
