# Functional mode, decoder domain stopped

source constraints/clocks_func.sdc

# Hold scan_mode and scan_en low, as the chip does outside test
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Find the decoder root gate, the clock-gate cell of the domain's always-on part
set decoder_gate [get_cells -hierarchical -filter {ref_name == sky130_fd_sc_hd__sdlclkp_4} *decoder_control*]
# Close the decoder root gate: its enable held low stops the gated clock, so only the
# always-on part on the ungated root and the ring node's error path stay timed
set_case_analysis 0 [get_pins -of_objects $decoder_gate -filter {lib_pin_name == GATE}]

source constraints/common.sdc
source constraints/ports_func.sdc
source constraints/crossings_func.sdc
