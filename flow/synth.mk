# Synthesis settings

# ABC maps for the shortest period, the sample clock's, into a light load
export CLOCK_PERIOD_PS := 12500
export ABC_DRIVER      := sky130_fd_sc_hd__buf_1
export ABC_LOAD_FF     := 5

# No probes, low-power cells, scan or enable flops (scan comes after synthesis) or delay cells
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
                         sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf* \
                         sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
export PORT_BUFFER    := sky130_fd_sc_hd__buf_2

# Units mapped for delay, and units given Kogge-Stone carry trees (module names, wildcards allowed)
# Mapped for area, the correlator's accumulators missed by 6.5 ns and the peak unit's angle by 2.8 ns
# after global placement, and the pilot power squarer kept only 0.44 ns; every other unit kept at least
# 0.98 ns (Physical design, Synthesis).
export DELAY_MAP_UNITS  := correlator* cordic_angle* peak_unit* peak_divider* pilot_power*
export FAST_ADDER_UNITS := correlator* cordic_angle* pilot_power*
