# Detailed route of cmmb_sync

read_db $::env(BUILD_DIR)/7_grt.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_built_constraints
load_settings

# Route, with the thread count of setup.tcl: a run repeats exactly only at the same count
route_with_antennas 8_route 2

stage_summary 8_route
write_db $::env(BUILD_DIR)/8_route.odb
