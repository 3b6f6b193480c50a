# Antenna sink buffers, for the global-route stage and the ECO rounds
#
# The gates that break the antenna rule at the end of a long net get a buffer in place of diodes
# After the first round of antenna repair, 9,676 of run 25 build B's 10,366 diodes sat on nets with a
# single gate beyond their driver, 500 to 1,000 um long: a buffer's or a register's data input of 0.13
# to 0.16 um2 of gate. Under the kit's side-area rule (2,609 to 11,600 with diffusion), 1,000 um of met3
# into 0.126 um2 needs some 60 diodes, since each diode_2 adds 0.43 um2 of diffusion, about 175 to the
# ratio; the diodes' load then put those nets over the slew limit after routing (228 pins in build B's
# finished layout), and the ECO round's repeaters on them overflowed its global route. A buffer of
# enough gate beside that input ends the long wire on a gate that the rule lets carry it.
set lef [open $::env(SC_LEF)]
set antenna_gate {}
set antenna_diff {}
set master ""
set pin ""
while {[gets $lef line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> master]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*ANTENNAGATEAREA\s+([\d.]+)} $line -> area]} { dict set antenna_gate $master/$pin $area }
    if {[regexp {^\s*ANTENNADIFFAREA\s+([\d.]+)} $line -> area]} { dict set antenna_diff $master/$pin $area }
}
close $lef
# The kit's side-area ratio limit on met1 to met4 for a gate joined to this much diffusion (um2)
proc side_ratio_limit {diff} {
    if {$diff < 0.0125} { return 400.0 }
    if {$diff < 0.0225} { return [expr {400.0 + ($diff - 0.0125) / 0.01 * 2209.0}] }
    return [expr {2609.0 + (min($diff, 22.5) - 0.0225) / 22.4775 * 8991.0}]
}
# Number antenna repair's diodes ANTENNA_1 to ANTENNA_N again, keeping their order
# The repair names each new diode after the count of its diodes, so once some were removed it met a name
# already taken and crashed (SIGSEGV in RepairAntennas::setDiodeLoc, build C's detailed route).
proc renumber_antenna_diodes {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> index]} { lappend names [list $index $inst] }
    }
    set names [lsort -integer -index 0 $names]
    set count 0
    foreach entry $names { [lindex $entry 1] rename antenna_renumbered_[incr count] }
    set count 0
    foreach entry $names { [lindex $entry 1] rename ANTENNA_[incr count] }
    return $count
}

proc antenna_sink_buffers {report} {
    global antenna_gate antenna_diff
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set thickness {met1 0.35 met2 0.35 met3 0.8 met4 0.8}
    set count 0
    set resized 0
    set removed 0
    set kept 0
    set actions {}
    set resizes {}
    set removals {}
    foreach net [$block getNets] {
        set sig [$net getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND" || $sig eq "CLOCK" || [$net isSpecial] || [$net isDoNotTouch]} continue
        if {[llength [$net getBTerms]]} continue
        set diodes {}
        set sinks {}
        set driver ""
        foreach iterm [$net getITerms] {
            set name [[[$iterm getInst] getMaster] getName]
            if {$name eq $::env(DIODE_CELL)} {
                lappend diodes $iterm
            } elseif {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {[llength $diodes] < $::env(ANTENNA_SINK_DIODES) || ![llength $sinks] || $driver eq ""} continue
        # The gates must lie within ANTENNA_SINK_SPREAD (um) of each other, to share the buffer
        set xs {}
        set ys {}
        set blocked [[[$driver getInst] getMaster] isBlock]
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            lappend xs $x
            lappend ys $y
            if {[[[$iterm getInst] getMaster] isBlock]} { set blocked 1 }
        }
        if {$blocked} continue
        set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$spread > $::env(ANTENNA_SINK_SPREAD)} continue
        set sink [lindex $sinks 0]
        set sink_inst [$sink getInst]
        set sink_master [[$sink_inst getMaster] getName]
        set driver_master [[[$driver getInst] getMaster] getName]
        set sink_key $sink_master/[[$sink getMTerm] getName]
        set driver_key $driver_master/[[$driver getMTerm] getName]
        if {![dict exists $antenna_diff $driver_key]} continue
        set known 1
        foreach iterm $sinks {
            if {![dict exists $antenna_gate [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]} { set known 0 }
        }
        if {!$known} continue
        # The metal that the sink's gate carries by layer, from the route's guides, against the limit
        # for the driver's diffusion less the antenna repair's 30% margin
        set side 0.0
        set lengths {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            if {![dict exists $thickness $layer]} continue
            set box [$guide getBox]
            dict incr lengths $layer [expr {max([$box dx], [$box dy])}]
        }
        dict for {layer length} $lengths {
            set side [expr {max($side, 2.0 * $length / $dbu * [dict get $thickness $layer])}]
        }
        # The guides give less than the repair's own wires: on build C's first round, five repeaters of
        # 0.2475 um2 that this estimate found enough for (0.15 to 0.22 um2) had diodes all the same, so the
        # estimate is taken half as large again
        set need [expr {1.5 * $side / (0.7 * [side_ratio_limit [dict get $antenna_diff $driver_key]])}]
        # A lone repeater already that large takes the next size up
        set repeater [expr {[llength $sinks] == 1 && [regexp {^sky130_fd_sc_hd__(clk)?buf_\d+$} $sink_master]
            && [[$sink getMTerm] getName] eq "A"}]
        set floor [expr {$repeater ? [dict get $antenna_gate $sink_key] : 0.0}]
        set choice ""
        foreach candidate $::env(ANTENNA_SINK_BUFFERS) {
            set gate [dict get $antenna_gate $candidate/A]
            if {$gate >= $need && $gate > $floor} { set choice $candidate; break }
        }
        set sink_pins {}
        set slack INF
        foreach iterm $sinks {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend sink_pins $pin
            set pin_slack [get_property $pin slack_max]
            if {$pin_slack ne "INF" && ($slack eq "INF" || $pin_slack < $slack)} { set slack $pin_slack }
        }
        set line [format "%s: %d diodes, %s into %s%s, %.0f um2 of side metal, %.3f um2 of gate needed, slack %s ns" \
            [$net getName] [llength $diodes] $driver_master $sink_key \
            [expr {[llength $sinks] > 1 ? " and [expr {[llength $sinks] - 1}] more" : ""}] $side $need $slack]
        if {$choice eq "" || $slack eq "INF" || $slack < $::env(ANTENNA_SINK_SLACK)} {
            puts $report "$line: diodes kept"
            incr kept
            continue
        }
        lappend actions [list $net $sink $sink_pins $choice $diodes $line $repeater]
    }
    # Every choice is made before the first edit, and the edits run on placement parasitics: the
    # resizer's parasitics went stale (EST-0104) when insert_buffer followed an edit made through the
    # database, or ran on the global route's parasitics outside an incremental route
    estimate_parasitics -placement
    foreach action $actions {
        lassign $action net sink sink_pins choice diodes line repeater
        set sink_inst [$sink getInst]
        if {$repeater} {
            # A repeater at the end of the net is sized up in place, after the insertions
            lappend resizes [list $sink_inst $choice]
            puts $report "$line: repeater [$sink_inst getName] sized to $choice"
            incr resized
        } else {
            set x 0.0
            set y 0.0
            foreach pin $sink_pins {
                lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
                set x [expr {$x + double($px) / [llength $sink_pins]}]
                set y [expr {$y + double($py) / [llength $sink_pins]}]
            }
            insert_buffer -buffer_cell $choice -load_pins $sink_pins \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name antenna_sink_$count -net_name antenna_sink_${count}_net
            puts $report "$line: antenna_sink_$count ($choice)"
            incr count
        }
        lappend removals {*}$diodes
    }
    foreach resize $resizes {
        lassign $resize inst choice
        $inst swapMaster [[ord::get_db] findMaster $choice]
    }
    foreach iterm $removals {
        set diode [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $diode
        incr removed
    }
    set renumbered [renumber_antenna_diodes]
    puts $report "diodes of antenna repair numbered again: $renumbered"
    puts $report "sink buffers: $count added, $resized repeaters sized up, $removed diodes removed, $kept nets kept their diodes"
    puts "global route: $count antenna sink buffers, $resized repeaters sized up, $removed diodes removed, $kept nets kept their diodes"
    return [expr {$count + $resized}]
}
