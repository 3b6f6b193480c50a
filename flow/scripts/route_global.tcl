# Global route of cmmb_sync

read_db $::env(BUILD_DIR)/6_cts.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_built_constraints
bound_reset_assertion
load_settings
set reports $::env(BUILD_DIR)/reports

# Give the RAM inputs the antenna gate area of the run-time LEF
# The kit LEF has none, so the database took none, and check_antennas would pass nets that break the rule.
set lef [open $::env(SRAM_LEF_RUN)]
set master ""
set pin ""
set added 0
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} {
        set master [[ord::get_db] findMaster $name]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
    } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([\d.]+)} $line -> area] && $master ne "NULL"} {
        set mterm [$master findMTerm $pin]
        if {![$mterm hasDefaultAntennaModel]} {
            [$mterm createDefaultAntennaModel] addGateAreaEntry $area NULL
            incr added
        }
    }
}
close $lef
puts "global route: antenna gate area added to $added RAM pins"

# Derate the layers' capacity: met1 holds the rails and pins, and the RAMs' pin rows crowd met2
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1

# Route, keeping the router's report to read the overflow from
proc overflow {log} {
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> total]} { error "no congestion total in the router's report" }
    return $total
}
utl::teeStringBegin
global_route -congestion_report_file $reports/7_grt_congestion.rpt -allow_congestion -verbose
set routed_overflow [overflow [utl::teeStringEnd]]
puts "global route: overflow $routed_overflow"
estimate_parasitics -global_routing
report_stage_timing 7_grt_routed

# Repair slew, load and timing on the routed wires, then route again
# With the router following each change (global_route -start_incremental), repair_design had not
# finished its first pass over 65,000 nets in 45 minutes, and hold repair its first iteration over 23
# endpoints in 25; so the repair sees the first route's wires and the whole design is routed again.
repair_design_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize
utl::teeStringBegin
global_route -congestion_report_file $reports/7_grt_congestion_repaired.rpt -allow_congestion -verbose
set repaired_overflow [overflow [utl::teeStringEnd]]
puts "global route: overflow $repaired_overflow after repair"

# Free the RAM pins' short nets for antenna repair
# A short net that runs round a RAM corner to a pin on the core's edge can still need a diode, which
# cannot join a dont_touch net (ODB-0373). Timing repair is over by now.
foreach net [[ord::get_db_block] getNets] {
    if {[string match *_ramnet [$net getName]]} { $net setDoNotTouch 0 }
}

# Give the gates that break the antenna rule at the end of a long net a buffer in place of diodes
# (flow/scripts/antenna_sinks.tcl)
source flow/scripts/antenna_sinks.tcl
# Each pass runs one round of antenna repair, replaces diodes, and routes again; the route that the
# buffers change finds further nets over the ratio (build C: 729 after one pass)
for {set pass 1} {$pass <= $::env(ANTENNA_SINK_PASSES)} {incr pass} {
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 30
    estimate_parasitics -global_routing
    set file [open $reports/7_grt_antenna_sinks_$pass.txt w]
    set changed [antenna_sink_buffers $file]
    close $file
    if {!$changed} break
    legalize
    utl::teeStringBegin
    global_route -congestion_report_file $reports/7_grt_congestion_sinks_$pass.rpt -allow_congestion -verbose
    set repaired_overflow [overflow [utl::teeStringEnd]]
    puts "global route: overflow $repaired_overflow after pass $pass of antenna sink buffers"
    estimate_parasitics -global_routing
    report_stage_timing 7_grt_sinks_$pass
}

# Repair antennas with diodes and jumpers, then count what is left
# Within a session the repair names its diodes from its own count on, so after the sink buffers' removals
# the names are numbered once more, for the next stage's repair (flow/scripts/antenna_sinks.tcl)
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
puts "global route: [renumber_antenna_diodes] diodes of antenna repair numbered again"
check_antennas -report_file $reports/7_grt_antennas.txt

# Report each satellite chain net's guides by layer against the span of its pins
# A hop that antenna repair routes again round a RAM row shows here as met1 and met2 guides well over
# its span (run 13: 1,883 um of met1 guides on an 840 um hop).
set file [open $reports/7_grt_chains.txt w]
puts $file "net  span_um  guides_um_by_layer"
foreach net [[ord::get_db_block] getNets] {
    set found 0
    foreach prefix $::env(CTS_SATELLITE_NETS) {
        if {[string match ${prefix}_satellite* [$net getName]]} { set found 1 }
    }
    if {!$found} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
    }
    set dbu [[ord::get_db_block] getDefUnits]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set layers {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        dict incr layers [[$guide getLayer] getName] [expr {([$box dx] + [$box dy]) / $dbu}]
    }
    puts $file "[$net getName]  $span  [lsort -stride 2 $layers]"
}
close $file

estimate_parasitics -global_routing
report_stage_timing 7_grt
stage_summary 7_grt

# Stop on overflow, since detailed routing would not close it; the database is kept for a look
if {$repaired_overflow > 0} {
    write_db $::env(BUILD_DIR)/7_grt_overflow.odb
    error "global route: $repaired_overflow overflow left, see $reports/7_grt_congestion_repaired.rpt"
}
write_db $::env(BUILD_DIR)/7_grt.odb
