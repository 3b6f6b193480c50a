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

# carry tree of every adder and comparator: kogge-stone, sklansky, han-carlson
export ADDER_TREE := kogge-stone
