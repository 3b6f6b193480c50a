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

# Rename each net that has the name of a cell
# The SPEF name map then holds the name twice, and readers take the net's nodes for the cell's pins
# (STA-1652 on the tree stage's satellite nets in run 13), which drops those nets' parasitics.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
    if {[[ord::get_db_block] findInst [$net getName]] eq "NULL"} continue
    $net rename [$net getName]_net
    incr renamed
}
puts "finish: $renamed nets renamed"

# Write the database, DEF, netlist and GDS ahead of extraction, which drops the router's patches
write_final

# Time the extracted layout
extract_corners $::env(BUILD_DIR)/final
report_stage_timing final
check_antennas -report_file $reports/final_antennas.txt
report_check_types -max_slew -max_capacitance -violators > $reports/final_electrical.txt
puts "finish: [misses]"
stage_summary final
