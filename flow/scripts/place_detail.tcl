# Repair and detailed placement of cmmb_sync

read_db $::env(BUILD_DIR)/4_1_global.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# Repair slew, capacitance, fanout and long wires
# The functional mode holds scan_mode and scan_en by case analysis, which hides their nets' slew from
# repair; sign-off still measures it (16.6 ns on scan_mode, run 08), so they are repaired unheld.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Legalize, the root gates too, which global placement held at their regions' centres
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} { $inst setPlacementStatus PLACED }
}
# Tie cells get a site of room on each side, since conb_1 beside some cells breaks npc.2
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

estimate_parasitics -placement
report_stage_timing 4_place
report_design_area
write_db $::env(BUILD_DIR)/4_place.odb
