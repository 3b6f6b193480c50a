# Clock skew round on the routed cmmb_sync, after the functional ECO round (eco.tcl) and ahead of the
# shift-mode round (eco_shift.tcl)
# The specification bounds each domain's clock skew at the slow corner, register and RAM clock pins
# included (measured without the OCV derates, as make check-tree measures it). Where a domain's skew on
# the extracted wires exceeds CLOCK_SKEW_TARGET, the leaf buffers whose registers are clocked earliest get
# a smaller clock buffer on the same site, which clocks them later: the largest of CLOCK_SWAP_MASTERS
# that lifts their earliest register to the domain's latest arrival less the target, else the smallest
# whose output slew stays within CLOCK_SWAP_SLEW at the slow corner. A swap is taken back when hold at a
# data pin of its registers falls below HOLD_MARGIN. The swapped cells keep their origin, and their two
# nets are routed again. The choice runs in up to CLOCK_SWAP_PASSES passes. Run 23: 3.479 ns latest and
# 2.864 ns earliest sample clock arrival at ss, a skew of 0.615 ns against 0.6 ns; the earliest leaves drive
# u_sample.u_pilot's window and score registers.

set build $::env(BUILD_DIR)
if {![file exists $build/reports/eco.txt]} {
    error "eco_clock: the functional round has not run (no reports/eco.txt)"
}
read_db $build/final.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
source flow/scripts/wire_reach.tcl
set ::clock_tree_built 1
read_constraints constraints/func.sdc
load_settings
set block [ord::get_db_block]
set reports $build/reports
set report [open $reports/eco_clock.txt w]

set target $::env(CLOCK_SKEW_TARGET)
set swap_masters $::env(CLOCK_SWAP_MASTERS)
set slew_bound $::env(CLOCK_SWAP_SLEW)
set domains {sample clk_sample decoder clk_decoder ring clk_ring}
puts $report "target skew $target ns, masters $swap_masters, output slew bound $slew_bound ns at ss"

# Read the parasitics of final.odb, as eco_shift.tcl does
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $build/final_$corner.spef
}
puts $report "parasitics: final_*.spef"

# Measure the figures that decide whether the round is kept
proc layout_figures {name drc_report} {
    set figures [misses]
    dict set figures antennas [check_antennas -report_file $::env(BUILD_DIR)/reports/${name}_antennas.txt]
    if {![file exists $drc_report]} { error "eco_clock: no router report $drc_report" }
    set file [open $drc_report]
    dict set figures router [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $figures
}
set file [open $reports/eco.txt]
set input_drc [expr {[regexp {result kept} [read $file]] ? "$reports/eco_drc.rpt" : "$reports/8_route_drc.rpt"}]
close $file
set before [layout_figures eco_clock_input $input_drc]
puts $report "before: $before"
puts "eco_clock: before $before"

# The OCV derates of the constraints, taken out to measure the tree and set again to time it
set derates {}
foreach sdc [glob constraints/*.sdc] {
    set file [open $sdc]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*set_timing_derate\s} $line]} { lappend derates $line }
    }
    close $file
}
if {![llength $derates]} { error "eco_clock: no set_timing_derate found in constraints/" }
proc restore_derates {} {
    foreach line $::derates { uplevel #0 $line }
}

# Each domain's register and RAM clock pins, their earliest and latest rising arrival at ss, and the leaf
# buffers that drive them
proc domain_clock {port} {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $port} { return $clock }
        }
    }
    error "eco_clock: no clock on port $port"
}
proc measure {port} {
    set early 1e9
    set late -1e9
    set leaves {}
    foreach pin [all_registers -clock [domain_clock $port] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $early} { set early $arrival }
        if {$arrival > $late} { set late $arrival }
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} continue
        set leaf [get_full_name [get_cells -of_objects $driver]]
        if {![dict exists $leaves $leaf] || $arrival < [dict get $leaves $leaf]} { dict set leaves $leaf $arrival }
    }
    return [list $early $late $leaves]
}

# A leaf qualifies when it is a clock buffer that drives register clock pins and diodes only
proc swappable {leaf} {
    set inst [[ord::get_db_block] findInst $leaf]
    if {$inst eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm X] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq $::env(DIODE_CELL)} continue
        if {![$master isSequential] && ![$master isBlock]} { return 0 }
    }
    return 1
}
proc leaf_figures {leaf} {
    set pins [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"]
    set early 1e9
    set slew 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $early} { set early $arrival }
        set pin_slew [get_property $pin slew_max]
        if {$pin_slew > $slew} { set slew $pin_slew }
    }
    return [list $early $slew]
}
proc swap {leaf master} {
    replace_cell [get_cells $leaf] [lindex [get_lib_cells */$master] 0]
}

# Take out the fill, then let the global router follow every edit from here on, as the functional round
# does (flow/scripts/eco.tcl). Run 28 edited first and started the incremental router after: the router
# never saw the new cells and nets, 7 of the 13 delay stages' output nets got no guide, and the layout
# went to sign-off with those nets open or short of the leaf's pin.
remove_fillers
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
global_route -start_incremental

# Choose the swaps without the derates, in passes: a smaller leaf buffer loads its parent less, which
# clocks its sibling leaves earlier, so each pass measures again (run 23's layout: 6 swaps in the first
# pass left the earliest register at 2.890 ns, on a sibling)
unset_timing_derate

# Split the slowest buffer on the way to a domain's latest registers while the latest passes CLOCK_LATE_TARGET
# Run 28: decoder satellite 12's third stage drove its leaves with 0.354 pF (0.54 ns slew, 0.668 ns), and
# their registers came last at 3.513 ns against the 3.5 ns limit. A copy of the buffer takes the half of
# its loads farthest from it, from the same input net, and stands beside it: at the centre of its loads,
# its input wire hung on the stage above, and the latest register came out at 3.605 ns after routing. Only a buffer whose
# output slew at ss reaches CLOCK_SPLIT_SLEW is split: splitting the leaf below that stage, the one with
# the most loads, left the latest register 43 ps later on a copy of the layout. The split is taken back
# when a path from the registers below it then misses hold by HOLD_MARGIN, with the derates set.
proc clock_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] getName] eq $::env(DIODE_CELL)} continue
        lappend loads $iterm
    }
    return $loads
}
proc clock_path_buffers {pin} {
    set buffers {}
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [driver_of [$iterm getNet]]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} break
        lappend buffers [$driver getInst]
        set iterm [[$driver getInst] findITerm A]
    }
    return $buffers
}
proc latest_pin {port} {
    set latest ""
    set late -1e9
    foreach pin [all_registers -clock [domain_clock $port] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > $late} { set late $arrival; set latest [get_full_name $pin] }
    }
    return [list $latest $late]
}
proc registers_below {inst} {
    set registers {}
    foreach iterm [clock_loads $inst] {
        set load [$iterm getInst]
        if {[[$load getMaster] isSequential] || [[$load getMaster] isBlock]} {
            lappend registers $load
        } else {
            set registers [concat $registers [registers_below $load]]
        }
    }
    return $registers
}
set splits {}
set tree_before {}
foreach {domain port} $domains {
    lassign [measure $port] early late leaves
    dict set tree_before $domain [list $late [expr {$late - $early}]]
    lassign [latest_pin $port] pin late
    if {$late <= $::env(CLOCK_LATE_TARGET)} continue
    set busiest ""
    set slowest 0.0
    foreach buffer [clock_path_buffers $pin] {
        if {[llength [clock_loads $buffer]] < 2} continue
        set slew [get_property [sta::find_pin [string map {\\ ""} [$buffer getName]]/X] slew_max]
        if {$slew > $slowest} { set slowest $slew; set busiest $buffer }
    }
    if {$busiest eq "" || $slowest < $::env(CLOCK_SPLIT_SLEW)} {
        puts $report [format "%s latest %.3f ns at %s: no buffer on its way reaches %.2f ns of slew" $domain $late $pin $::env(CLOCK_SPLIT_SLEW)]
        continue
    }
    set most [llength [clock_loads $busiest]]

    # Move the half of the loads that lies farthest from the buffer
    # Run 30: satellite 7's third stage drove a leaf beside it and two RAM leaves 1 mm away. A cut at the
    # median of the axis on which the loads spread most kept the near leaf with the far ones, and their RAM
    # clock pins came last at 3.539 ns after routing. With the far leaves alone on the copy, a probe with
    # placement parasitics read those pins 0.149 ns earlier.
    set loads [clock_loads $busiest]
    lassign [$busiest getLocation] bx by
    set sorted [lsort -integer -index 1 [lmap iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        list $iterm [expr {abs($x - $bx) + abs($y - $by)}]
    }]]
    set half [lrange $sorted [expr {([llength $sorted] + 1) / 2}] end]

    # Move each antenna diode of the net with the load nearest to it
    # Run 30: the two far leaves' diodes, left on the original, kept its net 1 mm long, and the stage
    # still drove the near leaves at 0.38 ns of slew.
    set moved [lmap entry $half { lindex $entry 0 }]
    foreach iterm [[[$busiest findITerm X] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} continue
        lassign [[$iterm getInst] getLocation] dx dy
        set nearest ""
        set distance 1e18
        foreach load $loads {
            lassign [[$load getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) < $distance} { set distance [expr {abs($x - $dx) + abs($y - $dy)}]; set nearest $load }
        }
        if {$nearest in $moved} { lappend half [list $iterm $distance] }
    }
    set name [$busiest getName]_split
    set copy [odb::dbInst_create $block [$busiest getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach entry $half {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$copy findITerm A] connect [[$busiest findITerm A] getNet]
    [$copy findITerm X] connect $net
    $copy setLocation $bx $by
    $copy setPlacementStatus PLACED
    lassign [latest_pin $port] new_pin new_late
    dict set splits [$busiest getName] [list $name $domain $late $new_late [llength $moved] $most]
    puts $report [format "%s latest %.3f ns at %s: %s (%.3f ns of slew) splits %d of its %d loads and %d diodes to %s, latest %.3f ns at %s before routing" \
        $domain $late $pin [$busiest getName] $slowest [llength $moved] $most [expr {[llength $half] - [llength $moved]}] $name $new_late $new_pin]
}
# Hold from a register's outputs, scan inputs left out: the shift-mode round that follows repairs the
# paths into scan inputs (on run 28's layout the split's worst was 10 ps, into a scan input below the
# original stage)
proc hold_from {register} {
    set worst 1e9
    set name [string map {\\ ""} [$register getName]]
    foreach iterm [$register getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [sta::find_pin $name/[[$iterm getMTerm] getName]]
        foreach path [find_timing_paths -path_delay min -through $pin -group_path_count 20 -endpoint_path_count 1] {
            if {[string match */SCD [get_full_name [get_property $path endpoint]]]} continue
            set slack [get_property $path slack]
            if {$slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
restore_derates
foreach original [dict keys $splits] {
    lassign [dict get $splits $original] name domain late new_late moved most
    set copy [$block findInst $name]
    set worst 1e9
    foreach register [registers_below $copy] {
        set worst [expr {min($worst, [hold_from $register])}]
    }
    if {$worst < $::env(HOLD_MARGIN)} {
        set net [[$copy findITerm X] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
        set output [[[$block findInst $original] findITerm X] getNet]
        foreach iterm $loads { $iterm disconnect; $iterm connect $output }
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        puts $report [format "%s: split taken back, hold %.3f ns from the registers below it" $original $worst]
        dict unset splits $original
    } else {
        puts $report [format "%s: split kept, hold %.3f ns from the registers below it" $original $worst]
    }
}
# The cells below a kept split, on both halves, keep their masters and get no delay stage: the split's
# nets have no parasitics until they are routed, so their arrivals here are not those of the layout. On
# run 29's first round the split copy's unrouted net showed satellite 12's leaves 1, 2 and 4 at 2.88 ns;
# they were swapped and delayed, and after routing the RAM clock pins behind leaves 1 and 2 came last, at
# 3.534 ns (3.478 ns before the round).
proc cells_below {inst} {
    set cells {}
    foreach iterm [clock_loads $inst] {
        set load [$iterm getInst]
        lappend cells [string map {\\ ""} [$load getName]]
        if {![[$load getMaster] isSequential] && ![[$load getMaster] isBlock]} {
            set cells [concat $cells [cells_below $load]]
        }
    }
    return $cells
}
set below_split {}
foreach original [dict keys $splits] {
    foreach inst [list [$block findInst $original] [$block findInst [lindex [dict get $splits $original] 0]]] {
        foreach cell [cells_below $inst] { dict set below_split $cell 1 }
    }
}
if {[dict size $below_split]} {
    puts $report "cells below the splits, left as they are: [dict size $below_split]"
}
unset_timing_derate
set swaps {}
foreach {domain port} $domains {
    lassign [measure $port] early late leaves
    puts $report [format "%s before: earliest %.3f latest %.3f skew %.3f ns" $domain $early $late [expr {$late - $early}]]
    for {set pass 1} {$pass <= $::env(CLOCK_SWAP_PASSES)} {incr pass} {
        lassign [measure $port] early late leaves
        set floor [expr {$late - $target}]
        if {$late - $early <= $target} break
        set count 0
        foreach {leaf arrival} $leaves {
            if {$arrival >= $floor || ![swappable $leaf] || [dict exists $below_split $leaf]} continue
            set current [[[$block findInst $leaf] getMaster] getName]
            set position [lsearch -exact $swap_masters $current]
            set chosen $current
            foreach master [lrange $swap_masters [expr {$position + 1}] end] {
                swap $leaf $master
                lassign [leaf_figures $leaf] leaf_early slew
                if {$slew > $slew_bound} break
                set chosen $master
                if {$leaf_early >= $floor} break
            }
            swap $leaf $chosen
            if {$chosen ne $current} {
                incr count
                lassign [leaf_figures $leaf] leaf_early slew
                set original [expr {[dict exists $swaps $leaf] ? [lindex [dict get $swaps $leaf] 0] : $current}]
                dict set swaps $leaf [list $original $chosen $arrival $leaf_early $slew]
            }
        }
        puts $report "$domain pass $pass: floor [format %.3f $floor] ns, [expr {$count}] leaves swapped"
        if {!$count} break
    }
}

# Put a delay stage ahead of each leaf that a smaller master did not lift to the floor
# A leaf with a light load, such as a RAM clock pin's own, gains little from a smaller master: on run 27
# build E's layout, clkbuf_16 to clkbuf_4 took satellite 5's RAM leaf from 2.806 to 2.828 ns and
# satellite 10's first leaf from 2.830 to 2.837 ns, against a floor of 2.916 ns. A CLOCK_DELAY_MASTER
# then drives the leaf from its site; it is taken out again when the leaf's latest register would come
# after the domain's latest, or its output slew would pass CLOCK_SWAP_SLEW.
proc delay_of {leaf} {
    return [[driver_of [[[[ord::get_db_block] findInst $leaf] findITerm A] getNet]] getInst]
}
set delays {}
set dbu [$block getDefUnits]
# Like the swaps, the stages go in by passes, each measured again: a stage's input loads the leaf's parent
# less than the leaf did, which clocks its siblings earlier (build E2: a sibling of seven delayed leaves
# of the column bank came out at 2.861 ns after one pass).
foreach {domain port} $domains {
  for {set pass 1} {$pass <= $::env(CLOCK_SWAP_PASSES)} {incr pass} {
    lassign [measure $port] early late leaves
    if {$pass == 1} { set domain_late $late }
    set floor [expr {$domain_late - $target}]
    if {$late - $early <= $target} break
    set count 0
    foreach {leaf arrival} $leaves {
        if {$arrival >= $floor || ![swappable $leaf] || [dict exists $delays $leaf] || [dict exists $below_split $leaf]} continue
        lassign [[$block findInst $leaf] getLocation] x y
        regsub -all {[^A-Za-z0-9_]} ${leaf}_eco_delay _ name
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_MASTER) -load_pins [get_pins $leaf/A] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name ${name}_net
        set delay [delay_of $leaf]
        lassign [leaf_figures $leaf] leaf_early slew
        set leaf_late 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
            set leaf_late [expr {max($leaf_late, [get_property $pin arrival_max_rise])}]
        }
        set delay_slew [get_property [get_pins [$delay getName]/X] slew_max]
        dict set delays $leaf [list [$delay getName] $arrival $leaf_early $leaf_late [expr {max($slew, $delay_slew)}] $domain_late]
        incr count
    }
    puts $report "$domain delay stages, pass $pass: floor [format %.3f $floor] ns, $count leaves delayed"
    if {!$count} break
  }
}

# Take back a swap whose registers' data pins miss hold by HOLD_MARGIN, with the derates set again
restore_derates
foreach leaf [dict keys $swaps] {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
        foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            set slack [get_property $data slack_min]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
    }
    lassign [dict get $swaps $leaf] original chosen arrival leaf_early slew
    if {$worst < $::env(HOLD_MARGIN)} {
        swap $leaf $original
        puts $report [format "%s: %s kept, hold %.3f ns at its registers with %s" $leaf $original $worst $chosen]
        dict unset swaps $leaf
    } else {
        puts $report [format "%s: %s to %s, earliest register %.3f to %.3f ns, slew %.3f ns, hold %.3f ns" \
            $leaf $original $chosen $arrival $leaf_early $slew $worst]
    }
}
puts $report "leaves swapped: [dict size $swaps]"
puts "eco_clock: [dict size $swaps] leaves swapped"

# Take back a delay stage that overshoots the domain's latest, passes the slew bound or breaks hold
set takeback {}
dict for {leaf entry} $delays {
    lassign $entry delay arrival leaf_early leaf_late slew late
    set worst 1e9
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $leaf/X]] -filter "direction == input"] {
        foreach data [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"] {
            set slack [get_property $data slack_min]
            if {$slack ne "" && $slack < $worst} { set worst $slack }
        }
    }
    set line [format "%s: delay stage %s, earliest register %.3f to %.3f ns, latest %.3f ns against %.3f, slew %.3f ns, hold %.3f ns" \
        $leaf $delay $arrival $leaf_early $leaf_late $late $slew $worst]
    if {$leaf_late > $late || $slew > $slew_bound || $worst < $::env(HOLD_MARGIN)} {
        puts $report "$line: taken out"
        lappend takeback $leaf
    } else {
        puts $report $line
    }
}
foreach leaf $takeback {
    set delay [delay_of $leaf]
    set input [[$delay findITerm A] getNet]
    set output [[$delay findITerm X] getNet]
    [[$block findInst $leaf] findITerm A] disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
    [[$block findInst $leaf] findITerm A] connect $input
    dict unset delays $leaf
}
puts $report "leaves delayed: [dict size $delays]"
puts "eco_clock: [dict size $delays] leaves delayed"

# Stop here when nothing is left to do
proc leave_input {report reason} {
    puts $report "$reason, final.odb left as it was"
    close $report
    puts "eco_clock: $reason, final.odb left as it was"
    stage_summary eco_clock
    exit
}
if {![dict size $swaps] && ![dict size $delays] && ![dict size $splits]} {
    leave_input $report "no split, no swap and no delay stage"
}

# Clear the fill and decap around the given cells (as flow/scripts/eco.tcl does), leaving the rest of the rows as they are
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

# The rest follows eco_shift.tcl: the changed cells legalized alone, their nets routed again
set changed [dict keys $swaps]
set new_cells {}
dict for {original entry} $splits {
    lappend changed $original [lindex $entry 0]
    lappend new_cells [lindex $entry 0]
}
dict for {leaf entry} $delays {
    if {$leaf ni $changed} { lappend changed $leaf }
    lappend changed [lindex $entry 0]
    lappend new_cells [lindex $entry 0]
}
# The delay stages need room beside their leaves: with only the fill out, legalization found none
# (DPL-0036, run 27 build E2), so the decap around them goes too, as in the functional round
puts $report "decap cleared around the delay stages: [clear_fill_near $new_cells]"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
legalize 0
foreach inst $locked { $inst setPlacementStatus PLACED }
set rerouted {}
foreach leaf $changed {
    foreach iterm [[$block findInst $leaf] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set rerouted [$net getName] 1
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
puts $report "nets rerouted: [dict size $rerouted]"
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/eco_clock_congestion.rpt -allow_congestion -verbose
set route_log [utl::teeStringEnd]
if {[regexp -line {^Total\s.*\s(\d+)\s*$} $route_log -> overflow]} {
    puts $report "global route overflow: $overflow"
}
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect

# Route in detail; on a pin without access point (DRT-1231) of a net that kept its wires, those nets lose
# their wires too and the router runs once more (as in eco_shift.tcl)
proc route_eco {} {
    set block [ord::get_db_block]
    set drc $::env(BUILD_DIR)/reports/eco_clock_drc.rpt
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
        puts "eco_clock: DRT-1231 on [dict size $nets] nets with kept wires, routing them again"
        foreach net [dict values $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
}
proc route_or_leave {report} {
    if {[catch route_eco message]} {
        leave_input $report "the round's detailed route failed ([lindex [split $message \n] 0])"
    }
}
route_or_leave $report

# Repair antennas with diodes while any net breaks the rule, and route again (as in eco_shift.tcl)
set antennas [check_antennas -report_file $reports/eco_clock_antennas.txt]
puts $report "antenna nets after routing: $antennas"
for {set round 1} {$antennas > 0 && $round < $::env(ANTENNA_ROUNDS)} {incr round} {
    remove_fillers
    # With the congestion allowed, as in the functional round (flow/scripts/eco.tcl)
    repair_antennas $::env(DIODE_CELL) -iterations 1 -ratio_margin 30 -allow_congestion
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    route_or_leave $report
    set antennas [check_antennas -report_file $reports/eco_clock_antennas.txt]
    puts $report "antenna nets after round $round: $antennas"
}

# Every pin of the round's nets must be reached by its net's wire; otherwise the result is not kept
# On run 28's final layout this finds the 14 pins of the seven delay-stage nets that had no wire.
set round_nets {}
foreach name $changed {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set round_nets [$net getName] $net }
    }
}
set missing [unreached_pins [dict values $round_nets]]
puts $report "nets of the round: [dict size $round_nets], pins their wires do not reach: [llength $missing]"
if {[llength $missing]} {
    foreach pin $missing { puts $report "  not reached: $pin" }
    leave_input $report "[llength $missing] pins of the round's nets not reached by their wires"
}

# Write the round's result under its own name, then extract it
global_connect
write_db [file join $::env(BUILD_DIR) eco_clock.odb]
write_def $build/eco_clock.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $build/eco_clock.v
extract_corners $build/eco_clock
set after [layout_figures eco_clock $reports/eco_clock_drc.rpt]
report_stage_timing eco_clock
puts $report "after: $after"
puts "eco_clock: after $after"
unset_timing_derate
set tree_worse {}
foreach {domain port} $domains {
    lassign [measure $port] early late leaves
    set skew [expr {$late - $early}]
    puts $report [format "%s after: earliest %.3f latest %.3f skew %.3f ns" $domain $early $late $skew]
    lassign [dict get $tree_before $domain] late_before skew_before
    if {($late > $::env(CLOCK_LATE_TARGET) && $late > $late_before + 0.002) || ($skew > $target && $skew > $skew_before + 0.002)} {
        lappend tree_worse $domain
    }
}
restore_derates

# Keep the result unless it left more router violations, or worse setup, hold, slew, capacitance or
# antennas than the input, or a domain's latest arrival or skew worse where it is over its target
set worse {}
foreach key {antennas router slew capacitance} {
    if {[dict get $after $key] > [dict get $before $key]} { lappend worse $key }
}
foreach key {setup hold} {
    if {[dict get $after $key] < min(0.0, [dict get $before $key])} { lappend worse $key }
}
foreach domain $tree_worse { lappend worse "$domain tree" }
if {[llength $worse]} {
    puts $report "worse than the input: $worse; result left in eco_clock.odb, final.odb left as it was"
    puts "eco_clock: worse than the input: $worse, final.odb left as it was"
} else {
    foreach suffix {.odb .def .v _ss_100C_1v60.spef _ff_n40C_1v95.spef} {
        file rename -force $build/eco_clock$suffix $build/final$suffix
    }
    puts [exec klayout -zz -rd def_file=$build/final.def -rd gds_file=$build/final.gds -r flow/scripts/backend_stream.py 2>@1]
    puts $report "result kept as final.odb, final.def, final.v, final.gds and final_*.spef"
    puts "eco_clock: result kept"
}
close $report
stage_summary eco_clock
