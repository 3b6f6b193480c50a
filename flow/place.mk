# Placement settings

export SDC_FILE       := constraints/func.sdc
# Spreading the cells further did not relieve global routing, whose overflow lies where nets cross the
# RAM rows: 0.45 gave 7% more wire and overflow than 0.60, and 0.40 with routability-driven placement
# 8% and 21% more again (run 07).
export PLACE_DENSITY  ?= 0.60
export PLACE_ROUTABILITY ?= 0
export CELL_PAD       := 1
export MAX_FANOUT     := 24
export PORT_BUFFER_PLACE := sky130_fd_sc_hd__buf_4
export RAM_INPUT_BUFFER  := sky130_fd_sc_hd__buf_2
export RAM_OUTPUT_BUFFER := sky130_fd_sc_hd__buf_4
export RAM_EDGE_BUFFER   := sky130_fd_sc_hd__buf_8

# No probes, low-power or delay cells; hold repair after the tree may free the delay cells
export DONT_USE_PLACE := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_* \
                         sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*

# signal layers, and the global router's derating of each
# With met3 and met4 derated by 0.1, the area-mapped netlist overflowed by one track in 27 gcells at the
# check-state RAMs' east and north edges after 50 extra iterations; underated, it routed with none after
# 19 (run 25). Derating met1 and met2 further moved wire up but gave 8% more diodes.
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4
export ROUTE_ADJUSTMENT  := met1 0.45 met2 0.35 met3 0 met4 0
