# Scan shift

source constraints/clocks_shift.sdc

# Hold scan_mode and scan_en high: the root gates open, the RAMs are deselected, the chains shift
set_case_analysis 1 [get_ports {scan_mode scan_en}]
# Hold the resets inactive, as the tester does while shifting
set_case_analysis 1 [get_ports {rst_sample_n rst_decoder_n rst_ring_n}]

source constraints/common.sdc
source constraints/ports_shift.sdc
