# Finishing of cmmb_sync

read_db $::env(BUILD_DIR)/8_route.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_built_constraints
load_settings
set reports $::env(BUILD_DIR)/reports

# Tie every supply pin; fill and decap went in ahead of routing
global_connect
check_placement

# Write the database, DEF, netlist and GDS ahead of extraction, which drops the router's patches
write_final

# Time the extracted layout
extract_corners $::env(BUILD_DIR)/final
report_stage_timing final
check_antennas -report_file $reports/final_antennas.txt
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.txt
puts "finish: [misses]"
stage_summary final
