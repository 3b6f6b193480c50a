# ECO round on the routed cmmb_sync

# Start only from finish's own database, never from an earlier round's result
# A kept round writes final.odb after finish wrote final.odb.hash.
# A round after the first (ECO_ROUND, below) starts from the round before it.
set build $::env(BUILD_DIR)
set ::eco_script [file normalize [info script]]
set ::eco_round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$::eco_round == 1 && [file mtime $build/final.odb] > [file mtime $build/final.odb.hash]} {
    error "eco: final.odb holds an earlier round; remove $build/final.odb.hash and run make finish"
}
read_db $build/final.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_built_constraints
bound_reset_assertion
load_settings
set block [ord::get_db_block]
set reports $build/reports
set report [open $reports/eco.txt w]

# Read sign-off's parasitics when given, else the ones finish extracted from this database
# Extracting here would drop the router's patches from the wires that the round keeps.
set spef_dir $::env(ECO_SPEF_DIR)
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    if {$spef_dir ne ""} {
        read_spef -corner $corner $spef_dir/$corner.spef
    } else {
        read_spef -corner $corner $build/final_$corner.spef
    }
}
puts $report "parasitics: [expr {$spef_dir ne "" ? $spef_dir : "final_*.spef from finish"}]"

# Measure the figures that decide whether the round is kept
proc layout_figures {name drc_report} {
    set figures [misses]
    dict set figures antennas [check_antennas -report_file $::env(BUILD_DIR)/reports/${name}_antennas.txt]
    if {![file exists $drc_report]} { error "eco: no router report $drc_report" }
    set file [open $drc_report]
    dict set figures router [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $figures
}
set before [layout_figures eco_input $reports/8_route_drc.rpt]
report_stage_timing eco_input
puts $report "before: $before"
puts "eco: before $before"

# Stop here when nothing is left to fix
proc leave_input {report reason} {
    puts $report "$reason, final.odb left as it was"
    if {$::eco_round > 1} {
        set previous [expr {$::eco_round - 1}]
        file copy -force $::env(BUILD_DIR)/reports/eco_drc_round$previous.rpt $::env(BUILD_DIR)/reports/eco_drc.rpt
        puts $report "round $previous's result kept as final.odb (reports/eco_round$previous.txt)"
    }
    close $report
    puts "eco: $reason, final.odb left as it was"
    stage_summary eco
    exit
}
if {[dict get $before setup] >= 0 && [dict get $before bounds] >= 0 && [dict get $before hold] >= 0
        && [dict get $before slew] == 0 && [dict get $before capacitance] == 0
        && [dict get $before antennas] == 0} {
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

# Take out the ring's delay stages by which its registers stand after the fast domains' mean
# The tree stage counts these stages on placement estimates. In run 22 that estimate missed the 3 mm
# wire from the ring's root buffer to its tree, which repair then buffered: the tree stage added 11
# stages where run 21 took 3, and the ring's insertion delay reached 4.9 ns at ss against 3.5 ns.
proc mean_clock_arrival {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
set stages {}
for {set index 1} {[$block findInst clk_ring_delay${index}_buffer] ne "NULL"} {incr index} {
    lappend stages [$block findInst clk_ring_delay${index}_buffer]
}
set ring_mean [mean_clock_arrival clk_ring]
set fast_mean [expr {([mean_clock_arrival clk_sample] + [mean_clock_arrival clk_decoder]) / 2}]
set taken 0
if {[llength $stages] > 1 && $ring_mean > $fast_mean} {
    set first [get_property [get_pins [[lindex $stages 0] getName]/X] arrival_max_rise]
    set last [get_property [get_pins [[lindex $stages end] getName]/X] arrival_max_rise]
    set stage_delay [expr {($last - $first) / ([llength $stages] - 1)}]
    set taken [expr {min([llength $stages], int(floor(($ring_mean - $fast_mean) / $stage_delay)))}]
    foreach stage [lrange [lreverse $stages] 0 [expr {$taken - 1}]] {
        set input [[$stage findITerm A] getNet]
        set output [[$stage findITerm X] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
    }
}
puts $report [format "ring: %d delay stages, %d taken out; ring mean %.3f ns against the fast domains' %.3f ns" \
    [llength $stages] $taken $ring_mean $fast_mean]

# Nets over the slew limit on the extracted wires get repeaters; every such net is routed again
# The resizer repairs on wire load models here (EST-0027), so it sees the misses at the pins but not
# the wire that causes them. In run 17 the 95 pins left at ss lay on 8 nets whose drivers were already
# among the largest cells; their routes ran 1,550 to 2,750 um, 400 to 1,400 um of it on met1 and met2,
# for pins 400 to 900 um apart in the channels between the RAM rows (run 20 record). Loads further than
# ECO_REPEATER_NEAR (um) from the driver are grouped; each group gets a chain of ECO_REPEATER_CELL from
# the nearest point already on the net, at most ECO_REPEATER_HOP apart, the last at the group's centre.
# Points that fall on a macro or within ECO_REPEATER_CLEARANCE (um) of it, among its pin buffers, move
# that far out from its nearest edge.
# The margin eco_repeater_slew_margin (%) is wider than repair's: the router moves the neighbours of the
# nets that it routes again, and in run 22 a RAM output net at 0.894 ns, left alone by a 10% margin,
# came out of the round at 1.001 ns beside three repeated nets of the same RAM. At 20%, run 23's round
# put 81 repeaters on 30 nets into the channels between the RAM rows, and its router stalled at 774
# violations there, as it did at 15% (22 nets; 10% lists 16). Each of those rounds met a pin without
# access point (DRT-1231, u_decoder.u_bytes.drain_select's RESET_B) on its first detailed route and
# stalled after the retry below, while the rounds that routed clean (run 22, and a trial at 20% on run
# 22's layout) met none; spreading the repeaters 20 um apart did not help. The margin is set here
# rather than in flow/backend.mk, which every back-end stage reads, so that a change to it reruns this
# round alone.
set ::eco_repeater_slew_margin 15
set forced {}
# Nets whose pins had no access point in an earlier session of this round are routed afresh from the start
if {[info exists ::env(ECO_ACCESS_NETS)]} {
    foreach name $::env(ECO_ACCESS_NETS) {
        if {[$block findNet $name] eq "NULL"} { error "eco: no net $name to route afresh" }
        dict set forced $name 1
    }
    puts $report "access: routed afresh from the start, after a pin without access point in an earlier session: $::env(ECO_ACCESS_NETS)"
}
proc slew_violators {} {
    set file [open constraints/common.sdc]
    if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} [read $file] -> limit]} {
        error "eco: no design slew limit in constraints/common.sdc"
    }
    close $file
    set_max_transition [expr {$limit * (1.0 - $::eco_repeater_slew_margin / 100.0)}] [current_design]
    set path $::env(BUILD_DIR)/reports/eco_slew_input.txt
    report_check_types -max_slew -violators -corner ss_100C_1v60 > $path
    set_max_transition $limit [current_design]
    set file [open $path]
    set text [read $file]
    close $file
    set nets {}
    set count 0
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        # A port stands in the report under its own name; its driver, the port buffer, is left to repair_design
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq "" && [get_ports -quiet $pin] ne ""} {
            puts "eco: port $pin over the slew limit less the margin, left to repair_design"
            incr count
            continue
        }
        if {$sta_pin eq ""} { error "eco: slew report names an unknown pin $pin" }
        incr count
        set sta_net [get_nets -of_objects $sta_pin]
        set net [sta::sta_to_db_net $sta_net]
        dict set nets [$net getName] [list $net $sta_net]
    }
    return [list $count $nets]
}
proc macro_boxes {} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
proc off_macros {x y boxes} {
    set clear [expr {$::env(ECO_REPEATER_CLEARANCE) * [[ord::get_db_block] getDefUnits]}]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 - $clear}]
        set y0 [expr {$y0 - $clear}]
        set x1 [expr {$x1 + $clear}]
        set y1 [expr {$y1 + $clear}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list $x0 $y [expr {$x - $x0}]] [list $x1 $y [expr {$x1 - $x}]] \
            [list $x $y0 [expr {$y - $y0}]] [list $x $y1 [expr {$y1 - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    return [list $x $y]
}
# Move a point onto the nearest placement row, inside the row's ends
proc onto_rows {x y width} {
    set best ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set px [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
        set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $px $py] }
    }
    return [lrange $best 1 2]
}
proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}
# Move a RAM pin's buffer to the other end of the RAM edge that holds the pin
# A pin buffer stands on the nearest row beyond an end of its edge, since the narrow space along an
# edge has no rows. Where the neighbouring pins' short nets take the space's tracks from that end, the
# router runs the net round the RAM: posterior RAM 3's addr1[2] net ran 2,169 um, 1,385 of them on met1,
# for a pin 106 um from its buffer (run 20 record), and came up the space from the other end.
set ::relocated {}
proc move_ram_buffer {net driver boxes} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set pin ""
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
    }
    if {$pin eq ""} { return "no RAM pin, routed again only" }
    set ram [[$pin getInst] getBBox]
    lassign [iterm_xy $pin] px py
    set buffer [$driver getInst]
    lassign [$buffer getLocation] bx by
    set clear [expr {$::env(ECO_REPEATER_CLEARANCE) * $dbu}]
    # The edge nearest the pin, and its two ends
    set sides [list [list [expr {abs($px - [$ram xMin])}] vertical] [list [expr {abs($px - [$ram xMax])}] vertical] \
        [list [expr {abs($py - [$ram yMin])}] horizontal] [list [expr {abs($py - [$ram yMax])}] horizontal]]
    set side [lindex [lsort -real -index 0 $sides] 0 1]
    if {$side eq "vertical"} {
        set ends [list [list $px [expr {[$ram yMin] - $clear}]] [list $px [expr {[$ram yMax] + $clear}]]]
    } else {
        set ends [list [list [expr {[$ram xMin] - $clear}] $py] [list [expr {[$ram xMax] + $clear}] $py]]
    }
    # The end away from the buffer
    set far ""
    foreach end $ends {
        lassign $end ex ey
        set d [expr {abs($ex - $bx) + abs($ey - $by)}]
        if {$far eq "" || $d > [lindex $far 0]} { set far [list $d $ex $ey] }
    }
    lassign $far d ex ey
    lassign [onto_rows $ex $ey [[$buffer getMaster] getWidth]] ex ey
    $buffer setLocation [expr {int($ex)}] [expr {int($ey)}]
    lappend ::relocated [$buffer getName]
    return "buffer [$buffer getName] moved from ([expr {$bx / $dbu}], [expr {$by / $dbu}]) to ([expr {$ex / $dbu}], [expr {$ey / $dbu}]), the other end of the RAM edge"
}
proc add_repeaters {nets report} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set near [expr {$::env(ECO_REPEATER_NEAR) * $dbu}]
    set hop [expr {$::env(ECO_REPEATER_HOP) * $dbu}]
    set boxes [macro_boxes]
    set width [[[ord::get_db] findMaster $::env(ECO_REPEATER_CELL)] getWidth]
    set added 0
    dict for {name entry} $nets {
        lassign $entry net sta_net
        # The timer's pin of each of the net's cell pins
        set sta_pins {}
        foreach pin [get_pins -of_objects $sta_net] { dict set sta_pins [sta::sta_to_db_pin $pin] $pin }
        if {[$net getSigType] eq "CLOCK"} {
            puts $report "slew net $name: clock net, routed again only"
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            puts $report "slew net $name: no driving cell, routed again only"
            continue
        }
        lassign [iterm_xy $driver] dx dy
        if {[string match *_ramnet $name]} {
            puts $report "slew net $name: [move_ram_buffer $net $driver $boxes]"
            flush $report
            continue
        }
        # Group the far loads, each joining the first group within reach of its centre
        set groups {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [iterm_xy $iterm] x y
            if {abs($x - $dx) + abs($y - $dy) <= $near} continue
            set joined 0
            for {set i 0} {$i < [llength $groups]} {incr i} {
                lassign [lindex $groups $i] gx gy members
                set n [llength $members]
                if {abs($x - $gx) + abs($y - $gy) <= $near} {
                    lappend members $iterm
                    lset groups $i [list [expr {($gx * $n + $x) / ($n + 1)}] [expr {($gy * $n + $y) / ($n + 1)}] $members]
                    set joined 1
                    break
                }
            }
            if {!$joined} { lappend groups [list $x $y [list $iterm]] }
        }
        if {![llength $groups]} {
            puts $report "slew net $name: every load within [expr {$near / $dbu}] um of the driver, routed again only"
            continue
        }
        # Nearest group first, each chain starting from the driver or a repeater already placed
        set starts [list [list $dx $dy]]
        set order {}
        foreach group $groups {
            lassign $group gx gy
            lappend order [list [expr {abs($gx - $dx) + abs($gy - $dy)}] $group]
        }
        set chains {}
        foreach entry [lsort -real -index 0 $order] {
            lassign [lindex $entry 1] gx gy members
            set best ""
            foreach start $starts {
                lassign $start sx sy
                set d [expr {abs($gx - $sx) + abs($gy - $sy)}]
                if {$best eq "" || $d < [lindex $best 0]} { set best [list $d $sx $sy] }
            }
            lassign $best d sx sy
            set stages [expr {max(1, int(ceil(double($d) / $hop)))}]
            # Points along the L from the start, first along the longer side
            set points {}
            for {set k 1} {$k <= $stages} {incr k} {
                set along [expr {double($d) * $k / $stages}]
                set ddx [expr {abs($gx - $sx)}]
                set sgx [expr {$gx >= $sx ? 1 : -1}]
                set sgy [expr {$gy >= $sy ? 1 : -1}]
                if {$ddx >= abs($gy - $sy)} {
                    set px [expr {$sx + $sgx * min($along, $ddx)}]
                    set py [expr {$sy + $sgy * max(0.0, $along - $ddx)}]
                } else {
                    set ddy [expr {abs($gy - $sy)}]
                    set py [expr {$sy + $sgy * min($along, $ddy)}]
                    set px [expr {$sx + $sgx * max(0.0, $along - $ddy)}]
                }
                lassign [off_macros [expr {int($px)}] [expr {int($py)}] $boxes] px py
                lappend points [onto_rows $px $py $width]
            }
            # Insert from the group back towards the start: each repeater drives the one after it
            set loads {}
            foreach iterm $members {
                if {![dict exists $sta_pins $iterm]} { error "eco: no timer pin for [[$iterm getInst] getName] on $name" }
                lappend loads [dict get $sta_pins $iterm]
            }
            set cells {}
            for {set k [expr {$stages - 1}]} {$k >= 0} {incr k -1} {
                lassign [lindex $points $k] px py
                set cell eco_rep_${added}
                set wire eco_rep_${added}_net
                set first [sta::sta_to_db_pin [lindex $loads 0]]
                insert_buffer -buffer_cell $::env(ECO_REPEATER_CELL) -load_pins $loads \
                    -location [list [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]] \
                    -buffer_name $cell -net_name $wire
                # The new buffer drives the first load, whatever name the command gave it
                set inst [[driver_of [$first getNet]] getInst]
                if {[[$inst getMaster] getName] ne $::env(ECO_REPEATER_CELL)} { error "eco: insert_buffer made no repeater on $name" }
                # Its input is on the original net, where the next repeater of the chain picks it up
                set input [$inst findITerm A]
                set loads {}
                foreach pin [get_pins -of_objects $sta_net] {
                    if {[sta::sta_to_db_pin $pin] eq $input} { set loads $pin }
                }
                if {$loads eq ""} { error "eco: repeater [$inst getName] is not on $name" }
                lappend cells "[$inst getName] ([expr {$px / $dbu}], [expr {$py / $dbu}])"
                lappend starts [list $px $py]
                incr added
            }
            lappend chains "[llength $members] loads [expr {$d / $dbu}] um away: [join $cells {, }]"
        }
        puts $report "slew net $name: [join $chains {; }]"
        flush $report
    }
    return $added
}
lassign [slew_violators] slew_pins slew_nets
puts $report "slew: $slew_pins pins over the limit less $::eco_repeater_slew_margin% at ss, on [dict size $slew_nets] nets"
set repeaters [add_repeaters $slew_nets $report]
puts $report "slew: $repeaters repeaters added"
puts "eco: $repeaters repeaters on [dict size $slew_nets] nets over the slew limit"
foreach name [dict keys $slew_nets] { dict set forced $name 1 }

# Each gate pin over an antenna ratio on the input gets a diode beside it; the net is routed again
# The routing stage's last round can leave a net over the ratio, and the round's own antenna repair
# (below) acts only on nets that it routes again. One diode_2 raises the met1 side-area limit from
# 400 to over 2,600 for its pin (the kit's ANTENNADIFFSIDEAREARATIO).
proc add_input_diodes {report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(DIODE_CELL)]
    set file [open $::env(BUILD_DIR)/reports/eco_input_antennas.txt]
    set net ""
    set pin ""
    set pins {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} continue
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} continue
        if {[string match *VIOLATED* $line]} { dict set pins $pin $net }
    }
    close $file
    set added 0
    set nets {}
    dict for {pin name} $pins {
        set inst [$block findInst [file dirname $pin]]
        set dbnet [$block findNet $name]
        if {$inst eq "NULL" || $dbnet eq "NULL"} { error "eco: antenna report names an unknown pin $pin or net $name" }
        set diode [odb::dbInst_create $block $master eco_diode_$added]
        lassign [$inst getLocation] x y
        $diode setOrient [$inst getOrient]
        $diode setLocation [expr {$x - [$master getWidth]}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $dbnet
        puts $report "antenna: eco_diode_$added at $pin on $name"
        dict set nets $name 1
        incr added
    }
    return [list $added $nets]
}
lassign [add_input_diodes $report] diodes antenna_nets
puts "eco: $diodes diodes at antenna violators of the input"
dict for {name _} $antenna_nets { dict set forced $name 1 }

# Repair on the extracted wires, the RAM pins' short nets held
# The wires are extracted, so slew and load are repaired with the small margins ECO_SLEW_MARGIN and
# ECO_CAP_MARGIN: at the placement stages' 50%, run 13's round changed 989 cells for 143 slew misses, and
# its incremental global route overflowed (309) and stopped the detailed router (DRT-0352).
foreach net [$block getNets] {
    if {[string match *_ramnet [$net getName]]} { $net setDoNotTouch 1 }
}
repair_design_margin $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
# Hold buffers put new drivers on long nets with diodes: 65 diode pins went over the slew limit behind
# them in a trial on run 13's finished layout. Repair slew and load once more, then hold again.
repair_design_margin $::env(ECO_SLEW_MARGIN) $::env(ECO_CAP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
foreach net [$block getNets] {
    if {[string match *_ramnet [$net getName]]} { $net setDoNotTouch 0 }
}

# Clear the fill and decap around the given cells, leaving the rest of the rows as they are
# The rows hold decap wherever three sites are free, so new and moved cells find room only where it leaves.
proc clear_fill_near {names {reach_um 10} {rows 1}} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set reach_x [expr {int($reach_um * $dbu)}]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach_y [expr {int(($rows - 1) * $row_height + 3 * $dbu)}]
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
puts $report "cells new or resized: [llength $changed], removed: $removed, RAM pin buffers moved: [llength $::relocated]"
foreach name $::relocated {
    if {$name ni $changed} { lappend changed $name }
}
puts "eco: [llength $changed] cells new or resized, $removed removed"
if {[llength $changed] == 0 && $removed == 0} {
    leave_input $report "repair changed no cell"
}

# Make room around them, and legalize them alone: every other placed cell is locked while the placer runs
# Repeaters stand in the crowded channels between the RAM rows, so their windows reach further
set repeater_cells {}
set other_cells {}
foreach name $changed {
    if {[string match eco_rep_* $name]} { lappend repeater_cells $name } else { lappend other_cells $name }
}
set cleared [expr {[clear_fill_near $other_cells] + [clear_fill_near $repeater_cells 25 3]}]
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
if {[catch {legalize 0} message]} {
    leave_input $report "legalization of the new and resized cells failed ([lindex [split $message \n] 0])"
}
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
    set touched [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]
        || [dict exists $forced $name]}]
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
puts "eco: [dict size $rerouted] nets to route again"

# Route the changed nets globally, then fill the rows ahead of the detailed router
# Decap placed after routing can break spacing to the wires.
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {[regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    puts $report "global route overflow: $overflow"
}
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

# Route in detail; the router keeps the wires that are left and adds the missing ones
# The router can stop on a pin without access point (DRT-1231) of a net that kept its wires. Retried in
# the same session with those nets' wires taken out, run 23's rounds began from 1,109 to 1,931
# violations and stalled at 468 to 774, in the channels between the RAM rows, far from the pin; a trial
# that took out that net's wires ahead of the first route converged to 0. So the round starts again in a
# new session, with those nets among the ones routed afresh, and fails if that session stops the same way.
proc route_eco {} {
    set block [ord::get_db_block]
    set drc $::env(BUILD_DIR)/reports/eco_drc.rpt
    file delete $drc
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter 64 -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} return
    if {[info exists ::env(ECO_ACCESS_NETS)] || ![regexp {DRT-1231} "$message $log"]} { error $message }
    set nets {}
    foreach line [regexp -all -inline -line {^.*DRT-1231.*$} "$message\n$log"] {
        foreach token [split $line " ()"] {
            set iterm [$block findITerm $token]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict set nets [[$iterm getNet] getName] 1 }
        }
    }
    if {![dict size $nets]} { error $message }
    puts "eco: DRT-1231 on [dict size $nets] nets with kept wires; the round starts again in a new session, routing them afresh"
    puts $::report "access: DRT-1231 on [dict keys $nets]; the round starts again in a new session"
    close $::report
    set ::env(ECO_ACCESS_NETS) [dict keys $nets]
    set status [catch {exec openroad -no_init -exit $::eco_script >@ stdout 2>@ stderr}]
    exit $status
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
# the rule in turn (run 17's trial, run 20 record), so every net over the ratio is repaired, not only
# the nets that the round routed again.
# Decap beside the failing pins makes room for the diodes. The fill goes too, since the placer of
# antenna repair finds no site among fill cells (DPL-0037), although the loaded router follows each removal.
# Repair reads the detailed wires, and so runs one iteration (GRT-0121).
proc rerouted_violators {rerouted} {
    set file [open $::env(BUILD_DIR)/reports/eco_antennas.txt]
    set nets [regexp -all -inline -line {^\s*Net:\s+(\S+)} [read $file]]
    close $file
    set count 0
    foreach net [dict values $nets] {
        if {[dict exists $rerouted $net]} { incr count }
    }
    return $count
}
set antennas [check_antennas -report_file $reports/eco_antennas.txt]
set violators [rerouted_violators $rerouted]
puts $report "antenna nets after routing: $antennas, $violators of them rerouted"
flush $report
for {set round 1} {$antennas > 0 && $round < $::env(ANTENNA_ROUNDS)} {incr round} {
    set file [open $reports/eco_antennas.txt]
    set pins [regexp -all -inline -line {^\s*Pin:\s+(\S+)} [read $file]]
    close $file
    set cells {}
    foreach pin [dict values $pins] { lappend cells [file dirname $pin] }
    set cleared [clear_fill_near $cells]
    set start [clock seconds]
    remove_fillers
    puts $report "antenna round $round: $cleared fill and decap cells cleared beside the pins, the rest of the fill in [expr {[clock seconds] - $start}] s"
    # The repair routes its nets again with the congestion allowed, as the round's global route did:
    # without it, the incremental route's overflow (2 gcells) marked the guides congested and the
    # detailed router refused them (DRT-0352, run 27's first ECO round and run 25 build B's)
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 30 -allow_congestion
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    route_or_leave $report
    set antennas [check_antennas -report_file $reports/eco_antennas.txt]
    set violators [rerouted_violators $rerouted]
    puts $report "antenna nets after round $round: $antennas, $violators of them rerouted"
    flush $report
}

# Write the round's result under its own name, then extract it, since extraction drops the router's patches
global_connect
write_db [file join $::env(BUILD_DIR) eco.odb]
write_def $build/eco.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $build/eco.v
extract_corners $build/eco
set after [layout_figures eco $reports/eco_drc.rpt]
report_stage_timing eco
puts $report "after: $after"
puts "eco: after $after"

# Keep the routed result, which make signoff then signs, and name each figure that got worse
# Only a detailed route that failed (above) or left more router violations than the input keeps the
# input. Kept only when no figure got worse, run 13's round on a trial copy fixed hold (-0.286 to
# +0.046 ns) and both antenna nets, but was dropped for 65 more slew misses at diodes behind new hold
# buffers (143 to 208).
set worse {}
foreach key {antennas router slew capacitance} {
    if {[dict get $after $key] > [dict get $before $key]} { lappend worse $key }
}
foreach key {setup bounds hold} {
    if {[dict get $after $key] < [dict get $before $key]} { lappend worse $key }
}
if {[llength $worse]} {
    puts $report "worse than the input: $worse"
    puts "eco: worse than the input: $worse"
}
if {[dict get $after router] > [dict get $before router]} {
    puts $report "more router violations than the input; result left in eco.odb, final.odb left as it was"
    puts "eco: more router violations than the input, final.odb left as it was"
} else {
    foreach suffix {.odb .def .v _ss_100C_1v60.spef _ff_n40C_1v95.spef} {
        file rename -force $build/eco$suffix $build/final$suffix
    }
    puts [exec klayout -zz -rd def_file=$build/final.def -rd gds_file=$build/final.gds -r flow/scripts/backend_stream.py 2>@1]
    puts $report "result kept as final.odb, final.def, final.v, final.gds and final_*.spef"
    puts "eco: result kept"
    set kept 1
}
puts $report "round $::eco_round of at most $::env(ECO_ROUNDS)"
close $report
stage_summary eco

# Run the round again, in a new session on its own result, while slew or load misses are left
# The repeaters of a round can themselves be routed round the crowded channel between the RAM rows: run
# 27's first round took 89 slew pins to 7, and left 0.50 pF on two gates whose nets it had rerouted.
if {[info exists kept] && ([dict get $after slew] > 0 || [dict get $after capacitance] > 0)
        && $::eco_round < $::env(ECO_ROUNDS)} {
    file copy -force $reports/eco.txt $reports/eco_round$::eco_round.txt
    file copy -force $reports/eco_drc.rpt $reports/eco_drc_round$::eco_round.rpt
    set ::env(ECO_ROUND) [expr {$::eco_round + 1}]
    unset -nocomplain ::env(ECO_ACCESS_NETS)
    puts "eco: [dict get $after slew] slew and [dict get $after capacitance] capacitance misses left; round $::env(ECO_ROUND) in a new session"
    set status [catch {exec openroad -no_init -exit $::eco_script >@ stdout 2>@ stderr}]
    exit $status
}
