# Functional mode, both domains running

source constraints/clocks_func.sdc

# Hold scan_mode and scan_en low, as the chip does outside test
set_case_analysis 0 [get_ports {scan_mode scan_en}]

source constraints/common.sdc
source constraints/ports_func.sdc
source constraints/crossings_func.sdc
