# Functional clocks

# Roots
create_clock -name clk_sample -period 12.5 [get_ports clk_sample]
create_clock -name clk_decoder -period 13.333 [get_ports clk_decoder]
create_clock -name clk_ring -period 100.0 [get_ports clk_ring]

# Uncertainty: 3% of each period for setup, 50 ps for hold
set_clock_uncertainty -setup 0.375 [get_clocks clk_sample]
set_clock_uncertainty -setup 0.4 [get_clocks clk_decoder]
set_clock_uncertainty -setup 3.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [all_clocks]
