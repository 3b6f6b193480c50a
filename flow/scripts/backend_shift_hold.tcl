# Hold repair of the scan shift mode

read_db $::env(BUILD_DIR)/6_cts.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
load_settings
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
estimate_parasitics -placement

# Repair hold on the chains
# The functional mode holds scan_en low, so its repair never sees a flop's Q into the next one's SCD.
# Buffers go on those branches alone and leave the functional paths as they were.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize

estimate_parasitics -placement
report_stage_timing 6_cts_shift
stage_summary 6_cts_shift
write_db $::env(BUILD_DIR)/6_cts.odb
