# ECO round on the routed cmmb_sync

read_db $::env(BUILD_DIR)/final.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_built_constraints
load_settings
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
set report [open $reports/eco.txt w]

# Take sign-off's parasitics when given, else extract them here
set spef_dir $::env(ECO_SPEF_DIR)
if {$spef_dir ne ""} {
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        read_spef -corner $corner $spef_dir/$corner.spef
    }
    puts $report "parasitics: $spef_dir"
} else {
    extract_corners $::env(BUILD_DIR)/eco
    puts $report "parasitics: extracted from final.odb"
}

# Stop here when nothing is left to fix
set before [misses]
puts $report "before: $before"
if {[dict get $before setup] >= 0 && [dict get $before hold] >= 0
        && [dict get $before slew] == 0 && [dict get $before capacitance] == 0} {
    puts $report "nothing to fix, final.odb left as it was"
    close $report
    puts "eco: nothing to fix"
    stage_summary eco
    exit
}

# Clear the rows of fill and decap so that repair has room
remove_fill
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [[$inst getMaster] getName] }

# Repair on the extracted wires, the RAM pins' short nets held
foreach net [$block getNets] {
    if {[string match *_ramnet [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach net [$block getNets] {
    if {[string match *_ramnet [$net getName]]} { $net setDoNotTouch 0 }
}

# Legalize only the new and resized cells: lock the rest while the placer runs
set locked {}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
            && [dict get $start_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {![[$inst getMaster] isFiller]} {
        incr changed
    }
}
legalize 0
foreach inst $locked { $inst setPlacementStatus PLACED }
puts $report "cells new or resized: $changed"

# Route every signal net again from a new global route
# The router reroutes the whole block after any change anyway; on wires kept from the routed database
# it stopped with DRT-1010 (non-orthogonal wire) on 54 nets in a trial round on run 10, with wires of
# only the changed nets dropped and an incremental global route.
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
utl::teeStringBegin
global_route -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose
if {![regexp -line {^Total\s.*\s(\d+)\s*$} [utl::teeStringEnd] -> overflow]} { error "eco: no congestion total in the router's report" }
puts $report "global route overflow: $overflow"

# Stop only on more than a few overflowed gcells, which the detailed router clears
# The new global route left 18 on run 10's layout with its diodes, after 0 at the global-route stage.
set overflow_limit 100
if {$overflow > $overflow_limit} { error "eco: global route left $overflow overflow" }
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30 -allow_congestion

# A second routing round only on a global route without overflow
# In run 11's round, repair_antennas rerouted 73 nets through the overflowed gcells between the rounds, and
# the detailed router then stopped at once with DRT-0352 (input route guides are congested).
if {$overflow > 0} {
    puts $report "one routing round, since the global route overflowed"
    route_with_antennas eco 1
} else {
    route_with_antennas eco
}

# Tie the supplies and write everything again
global_connect
write_final

# Time the result
extract_corners $::env(BUILD_DIR)/final
set after [misses]
puts $report "after: $after"
close $report
report_stage_timing eco
stage_summary eco
