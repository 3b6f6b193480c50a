# ECO round of the scan shift mode on the routed cmmb_sync, after the functional round (eco.tcl)
# It repairs shift-mode hold alone, with the shift constraints, and otherwise follows eco.tcl: one
# OpenSTA session cannot hold both modes (read_sdc -mode stops on ports whose input delays have a
# reference pin), and the slew and load repair that follows hold repair in eco.tcl stopped here with
# RSZ-0074 on incomplete guides. In a trial on run 17's final layout this round took shift-mode hold
# from -0.007 to +0.042 ns with 6 hold buffers, and left functional setup and hold as they were.

# Start from the functional round's output
set build $::env(BUILD_DIR)
if {![file exists $build/reports/eco.txt]} {
    error "eco_shift: the functional round has not run (no reports/eco.txt)"
}
read_db $build/final.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
set ::clock_tree_built 1
read_constraints constraints/shift.sdc
load_settings
set block [ord::get_db_block]
set reports $build/reports
set report [open $reports/eco_shift.txt w]

# Read the parasitics of the functional round's output (or finish's, when that round kept its input)
# Extracting here would drop the router's patches from the wires that the round keeps.
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $build/final_$corner.spef
}
puts $report "parasitics: final_*.spef"

# Measure the figures that decide whether the round is kept
proc layout_figures {name drc_report} {
    set figures [misses]
    dict set figures antennas [check_antennas -report_file $::env(BUILD_DIR)/reports/${name}_antennas.txt]
    if {![file exists $drc_report]} { error "eco_shift: no router report $drc_report" }
    set file [open $drc_report]
    dict set figures router [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $figures
}
# The router's report of the layout in final.odb: the functional round's when it kept its result
set file [open $reports/eco.txt]
set input_drc [expr {[regexp {result kept} [read $file]] ? "$reports/eco_drc.rpt" : "$reports/8_route_drc.rpt"}]
close $file
set before [layout_figures eco_shift_input $input_drc]
report_stage_timing eco_shift_input
puts $report "before: $before"
puts "eco_shift: before $before"

# Stop here when nothing is left to fix
proc leave_input {report reason} {
    puts $report "$reason, final.odb left as it was"
    close $report
    puts "eco_shift: $reason, final.odb left as it was"
    stage_summary eco_shift
    exit
}
if {[dict get $before hold] >= 0} {
    leave_input $report "nothing to fix"
}

# Take out the fill ahead of any router, since each removed cell then updates the router
# Decap stays, and is locked with the other unchanged cells.
remove_fillers

# Note each cell and the pins of each signal net
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set start_nets [$net getName] [net_pins $net] }
}

# Let the global router follow the changes from here on
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
global_route -start_incremental

# Repair hold in the shift mode on the extracted wires, the RAM pins' short nets held
foreach net [$block getNets] {
    if {[string match *_ramnet [$net getName]]} { $net setDoNotTouch 1 }
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach net [$block getNets] {
    if {[string match *_ramnet [$net getName]]} { $net setDoNotTouch 0 }
}

# Clear the fill and decap around the given cells, leaving the rest of the rows as they are
# The rows hold decap wherever three sites are free, so new and moved cells find room only where it leaves.
proc clear_fill_near {names} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach_x [expr {10 * $dbu}]
    set reach_y [expr {3 * $dbu}]
    set bin [expr {5 * $dbu}]
    set windows {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set box [$inst getBBox]
        set window [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
            [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
        lassign $window x0 y0 x1 y1
        for {set bx [expr {($x0 - 2 * $bin) / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {($y0 - $bin) / $bin}]} {$by <= $y1 / $bin} {incr by} {
                dict lappend windows "$bx $by" $window
            }
        }
    }
    set cleared 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isFiller] && [$master getName] ni $::env(DECAP_CELLS)} continue
        set box [$inst getBBox]
        set key "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"
        if {![dict exists $windows $key]} continue
        foreach window [dict get $windows $key] {
            lassign $window x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr cleared
                break
            }
        }
    }
    return $cleared
}

# Count the new and resized cells
set changed {}
set names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set names $name 1
    if {![dict exists $start_cells $name]
            || [lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed $name
    }
}
set removed 0
foreach name [dict keys $start_cells] {
    if {![dict exists $names $name]} { incr removed }
}
puts $report "cells new or resized: [llength $changed], removed: $removed"
puts "eco_shift: [llength $changed] cells new or resized, $removed removed"
if {[llength $changed] == 0 && $removed == 0} {
    leave_input $report "repair changed no cell"
}

# Make room around them, and legalize them alone: every other placed cell is locked while the placer runs
set cleared [clear_fill_near $changed]
puts $report "decap and fill cleared around them: $cleared"
set new_or_resized {}
foreach name $changed { dict set new_or_resized $name 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_or_resized [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize 0
foreach inst $locked { $inst setPlacementStatus PLACED }

# Drop the wires of every net whose pins changed or moved, new nets included
set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [dict get $start_cells $name]
            ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        if {$touched} break
        if {[dict exists $moved [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {!$touched} continue
    dict set rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts $report "cells moved or new: [dict size $moved], nets rerouted: [dict size $rerouted]"
puts "eco_shift: [dict size $rerouted] nets to route again"

# Route the changed nets globally, then fill the rows ahead of the detailed router
# Decap placed after routing can break spacing to the wires.
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_shift_congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {[regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    puts $report "global route overflow: $overflow"
}
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

# Route in detail; the router keeps the wires that are left and adds the missing ones
# The router can stop on a pin without access point (DRT-1231) of a net that kept its wires. Those
# nets then lose their wires too, and the router runs once more.
proc route_eco {} {
    set block [ord::get_db_block]
    set drc $::env(BUILD_DIR)/reports/eco_shift_drc.rpt
    for {set attempt 1} {1} {incr attempt} {
        file delete $drc
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        if {$attempt > 1 || ![regexp {DRT-1231} "$message $log"]} { error $message }
        set nets {}
        foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$message\n$log"] {
            foreach token [split $line " ()"] {
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] [$iterm getNet] }
            }
        }
        if {![dict size $nets]} { error $message }
        puts "eco_shift: DRT-1231 on [dict size $nets] nets with kept wires, routing them again"
        foreach net [dict values $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}
# Leave the input as it was when the router fails
proc route_or_leave {report} {
    if {[catch route_eco message]} {
        leave_input $report "the round's detailed route failed ([lindex [split $message \n] 0])"
    }
}
route_or_leave $report

# Repair antennas with diodes while any net breaks the rule, and route again
# The router moves neighbouring wires to connect new diodes and cells, and those neighbours can break
# the rule in turn, so every net over the ratio is repaired (as in eco.tcl).
# Decap beside the failing pins makes room for the diodes. The fill goes too, since the placer of
# antenna repair finds no site among fill cells (DPL-0037), although the loaded router follows each removal.
# Repair reads the detailed wires, and so runs one iteration (GRT-0121).
proc rerouted_violators {rerouted} {
    set file [open $::env(BUILD_DIR)/reports/eco_shift_antennas.txt]
    set nets [regexp -all -inline -line {^\s*Net:\s+(\S+)} [read $file]]
    close $file
    set count 0
    foreach net [dict values $nets] {
        if {[dict exists $rerouted $net]} { incr count }
    }
    return $count
}
set antennas [check_antennas -report_file $reports/eco_shift_antennas.txt]
set violators [rerouted_violators $rerouted]
puts $report "antenna nets after routing: $antennas, $violators of them rerouted"
for {set round 1} {$antennas > 0 && $round < $::env(ANTENNA_ROUNDS)} {incr round} {
    set file [open $reports/eco_shift_antennas.txt]
    set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $file]]
    close $file
    set cells {}
    foreach pin [dict values $pins] { lappend cells [file dirname $pin] }
    set cleared [clear_fill_near $cells]
    set start [clock seconds]
    remove_fillers
    puts $report "antenna round $round: $cleared fill and decap cells cleared beside the pins, the rest of the fill in [expr {[clock seconds] - $start}] s"
    # With the congestion allowed, as in the functional round (flow/scripts/eco.tcl)
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 30 -allow_congestion
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    route_or_leave $report
    set antennas [check_antennas -report_file $reports/eco_shift_antennas.txt]
    set violators [rerouted_violators $rerouted]
    puts $report "antenna nets after round $round: $antennas, $violators of them rerouted"
}

# Write the round's result under its own name, then extract it, since extraction drops the router's patches
global_connect
write_db [file join $::env(BUILD_DIR) eco_shift.odb]
write_def $build/eco_shift.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $build/eco_shift.v
extract_corners $build/eco_shift
set after [layout_figures eco_shift $reports/eco_shift_drc.rpt]
report_stage_timing eco_shift
puts $report "after: $after"
puts "eco_shift: after $after"

# Keep the routed result, as eco.tcl does, unless the detailed route failed (above) or left more router
# violations than the input; name each figure that got worse. The figures are the shift mode's.
set worse {}
foreach key {antennas router slew capacitance} {
    if {[dict get $after $key] > [dict get $before $key]} { lappend worse $key }
}
foreach key {setup hold} {
    if {[dict get $after $key] < [dict get $before $key]} { lappend worse $key }
}
if {[llength $worse]} {
    puts $report "worse than the input: $worse"
    puts "eco_shift: worse than the input: $worse"
}
if {[dict get $after router] > [dict get $before router]} {
    puts $report "more router violations than the input; result left in eco_shift.odb, final.odb left as it was"
    puts "eco_shift: more router violations than the input, final.odb left as it was"
} else {
    foreach suffix {.odb .def .v _ss_100C_1v60.spef _ff_n40C_1v95.spef} {
        file rename -force $build/eco_shift$suffix $build/final$suffix
    }
    puts [exec klayout -zz -rd def_file=$build/final.def -rd gds_file=$build/final.gds -r flow/scripts/backend_stream.py 2>@1]
    puts $report "result kept as final.odb, final.def, final.v, final.gds and final_*.spef"
    puts "eco_shift: result kept"
}
close $report
stage_summary eco_shift
