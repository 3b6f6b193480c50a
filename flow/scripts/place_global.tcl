# Global placement of cmmb_sync

read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
read_constraints $::env(SDC_FILE)

# Wire models and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# Buffer the ports, so each port sees one cell of known drive and load
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_PLACE)

# Split the high-fanout nets before placement
# Repair after placement takes many minutes on a net of a thousand pins, so the flow
# caps fanout here; placement then pulls each new buffer to its group of loads.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -pre_placement

# Place, with the worst nets weighted by slack at the slow corner
# With PLACE_ROUTABILITY set, the placer also inflates cells where its routing estimate is crowded.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Connect the new buffers' supplies; the grid is checked once the cells are legal
connect_supplies 0

estimate_parasitics -placement
report_stage_timing 4_1_global
write_db $::env(BUILD_DIR)/4_1_global.odb
