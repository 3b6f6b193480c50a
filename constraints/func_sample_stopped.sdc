# Functional mode, sample domain stopped

source constraints/clocks_func.sdc

# Hold scan_mode and scan_en low, as the chip does outside test
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Find the sample root gate, the clock-gate cell of the domain's always-on part
set sample_gate [get_cells -hierarchical -filter {ref_name == sky130_fd_sc_hd__sdlclkp_4} *sample_control*]
# Close the sample root gate: its enable held low stops the gated clock, so only the
# always-on part on the ungated root and the ring node's error path stay timed
set_case_analysis 0 [get_pins -of_objects $sample_gate -filter {lib_pin_name == GATE}]

source constraints/common.sdc
source constraints/ports_func.sdc
source constraints/crossings_func.sdc
