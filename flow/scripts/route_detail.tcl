# Detailed route of cmmb_sync

read_db $::env(BUILD_DIR)/7_grt.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_built_constraints
load_settings

# Clear every filler between routing rounds, and route twice
# Cleared only around the pins that check_antennas reported (39 nets), the rows had no room for the diodes
# of the further nets that repair_antennas found (129): 19 diodes failed legalization (DPL-0036, run 13).
proc clear_fill_near_antennas {report radius} { remove_fill }

# Route, with the thread count of setup.tcl: a run repeats exactly only at the same count
route_with_antennas 8_route 2

stage_summary 8_route
write_db $::env(BUILD_DIR)/8_route.odb
