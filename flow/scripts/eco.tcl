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

# Note each net's pins and their places, to find the nets that the repair touches
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# Clear the rows of fill and decap so that repair has room
remove_fill
set start_nets [net_signatures]
set start_cells {}
foreach inst [$block getInsts] { dict set start_cells [$inst getName] [[$inst getMaster] getName] }

# Repair on the routed wires
global_route -start_incremental
repair_design_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legalize only the new and resized cells: lock the rest while the placer runs
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells $name]
            && [dict get $start_cells $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize 0
foreach inst $locked { $inst setPlacementStatus PLACED }

# Drop the wires of every net whose pins changed or moved, and route them again
set touched 0
dict for {name pins} [net_signatures] {
    if {[dict exists $start_nets $name] && [dict get $start_nets $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts $report "nets rerouted: $touched"
global_route -end_incremental

# Route the touched nets again
route_with_antennas eco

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
