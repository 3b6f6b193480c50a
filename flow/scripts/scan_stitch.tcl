# Scan chains of cmmb_sync

read_db $::env(BUILD_DIR)/4_place.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Chains of each domain, by clock port
set chain_plan {clk_sample {0 1 2} clk_decoder {3 4 5 6} clk_ring {7}}

# Find the clock port behind a clock pin, through buffers and the root gates
# Returns the port and whether a root gate lies on the way; each net is traced once.
set clock_roots {}
proc clock_root {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return [list "" 0] }
    set name [$net getName]
    if {[dict exists $::clock_roots $name]} { return [dict get $::clock_roots $name] }
    set root [list "" 0]
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set root [list [$bterm getName] 0] }
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *sdlclkp* $master]} {
            set root [list [lindex [clock_root [$inst findITerm CLK]] 0] 1]
        } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
            set root [clock_root [$inst findITerm A]]
        }
    }
    dict set ::clock_roots $name $root
    return $root
}

# Find one bit of a scan port; the netlist writes its name with escaped brackets
proc port_bit {base index} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ ""} [$bterm getName]] eq "$base\[$index\]"} { return $bterm }
    }
    error "no port $base\[$index\]"
}

# Collect the RAMs' outlines, which no signal layer crosses
set ram_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether both L-shaped routes between two points run over a RAM
proc crosses_ram {x1 y1 x2 y2} {
    set lower_x [expr {min($x1, $x2)}]
    set upper_x [expr {max($x1, $x2)}]
    set lower_y [expr {min($y1, $y2)}]
    set upper_y [expr {max($y1, $y2)}]
    set first 0
    set second 0
    foreach box $::ram_boxes {
        lassign $box bx0 by0 bx1 by1
        set across_x [expr {$lower_x < $bx1 && $upper_x > $bx0}]
        set across_y [expr {$lower_y < $by1 && $upper_y > $by0}]
        if {($across_x && $y1 > $by0 && $y1 < $by1) || ($across_y && $x2 > $bx0 && $x2 < $bx1)} { set first 1 }
        if {($across_y && $x1 > $bx0 && $x1 < $bx1) || ($across_x && $y2 > $by0 && $y2 < $by1)} { set second 1 }
    }
    return [expr {$first && $second}]
}

# Order flops by nearest neighbour from a starting point, searching square rings of bins
# A link that can only run over a RAM costs SCAN_RAM_PENALTY more, since global routing then
# puts it over the RAM and counts it as overflow along the RAM's whole height. A serpentine of
# bands across the arm linked flops from one channel to the next over the RAM rows, and such
# links were two thirds of the overflow at global route.
proc chain_order {flops x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    set bin [expr {round($::env(SCAN_BIN) * $dbu)}]
    set penalty [expr {$::env(SCAN_RAM_PENALTY) * $dbu}]
    set bins {}
    foreach flop $flops {
        lassign [$flop getLocation] fx fy
        dict lappend bins "[expr {$fx / $bin}] [expr {$fy / $bin}]" [list $flop $fx $fy]
    }
    set rings [expr {[[[ord::get_db_block] getDieArea] dx] / $bin + 2}]
    set path {}
    while {[dict size $bins]} {
        set bin_x [expr {$x / $bin}]
        set bin_y [expr {$y / $bin}]
        set best_cost Inf
        for {set ring 0} {$ring <= $rings && ($ring - 1) * $bin <= $best_cost} {incr ring} {
            for {set i -$ring} {$i <= $ring} {incr i} {
                set step [expr {abs($i) == $ring ? 1 : 2 * $ring}]
                for {set j -$ring} {$j <= $ring} {incr j [expr {max($step, 1)}]} {
                    set key "[expr {$bin_x + $i}] [expr {$bin_y + $j}]"
                    if {![dict exists $bins $key]} continue
                    set index 0
                    foreach item [dict get $bins $key] {
                        lassign $item flop fx fy
                        set cost [expr {abs($fx - $x) + abs($fy - $y)}]
                        if {$cost < $best_cost && [crosses_ram $x $y $fx $fy]} { set cost [expr {$cost + $penalty}] }
                        if {$cost < $best_cost} { set best_cost $cost; set best_key $key; set best_index $index }
                        incr index
                    }
                }
            }
        }
        lassign [lindex [dict get $bins $best_key] $best_index] flop x y
        set rest [lreplace [dict get $bins $best_key] $best_index $best_index]
        if {[llength $rest]} { dict set bins $best_key $rest } else { dict unset bins $best_key }
        lappend path $flop
    }
    return $path
}

# Order a small group by nearest neighbour from a starting point
proc nearest_path {flops x y} {
    set path {}
    while {[llength $flops]} {
        set best 0
        set best_distance Inf
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [[lindex $flops $i] getLocation] fx fy
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$distance < $best_distance} { set best $i; set best_distance $distance }
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend path $flop
        lassign [$flop getLocation] x y
    }
    return $path
}

proc is_first_stage {flop} { regexp {\.stage1\$} [$flop getName] }

# Sort every scan flop by clock port, gated or always-on
set groups {}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    lassign [clock_root [$inst findITerm CLK]] port gated
    if {![dict exists $chain_plan $port]} { error "[$inst getName]: clock pin not traced to a clock port" }
    dict lappend groups "$port $gated" $inst
    incr scan_flops
}
puts "scan: $scan_flops flops"

# Check that every scan enable comes from scan_en through buffers, which repair may have resized to clock buffers
set enable_nets {scan_en 1}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SCE] getNet]
    set path {}
    while {$net ne "NULL" && ![dict exists $enable_nets [$net getName]]} {
        lappend path [$net getName]
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {__(clk)?buf_} [[[$driver getInst] getMaster] getName]]} { set net NULL; break }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net eq "NULL"} { error "[$inst getName]: SCE is not driven from scan_en" }
    foreach name $path { dict set enable_nets $name 1 }
}

# Build the chains of each domain
# Gated flops come first, in nearest-neighbour order from the scan-in pins; the always-on flops of a fast domain close the chain whose
# end lies nearest them. Gated and always-on flops share the root clock in shift, with the gates forced open,
# so that crossing needs no lockup, and a late gated launch into an early root capture favours hold.
set chains {}
dict for {port indices} $chain_plan {
    set gated_flops [expr {[dict exists $groups "$port 1"] ? [dict get $groups "$port 1"] : {}}]
    set root_flops [expr {[dict exists $groups "$port 0"] ? [dict get $groups "$port 0"] : {}}]
    if {[llength $gated_flops] == 0} {
        set gated_flops $root_flops
        set root_flops {}
    }
    set start_box [lindex [[lindex [[port_bit scan_in [lindex $indices 0]] getBPins] 0] getBoxes] 0]
    set ordered [chain_order $gated_flops [$start_box xMin] [$start_box yMin]]
    set count [llength $indices]
    set total [expr {[llength $ordered] + [llength $root_flops]}]

    # Take the always-on flops into account when cutting, so chain lengths stay even
    set centre_x 0
    set centre_y 0
    foreach flop $root_flops {
        lassign [$flop getLocation] x y
        set centre_x [expr {$centre_x + $x / double([llength $root_flops])}]
        set centre_y [expr {$centre_y + $y / double([llength $root_flops])}]
    }
    set best_chain 0
    if {[llength $root_flops]} {
        set best_distance Inf
        for {set k 0} {$k < $count} {incr k} {
            set cut [expr {min([llength $ordered], ($k + 1) * $total / $count) - 1}]
            lassign [[lindex $ordered $cut] getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $best_distance} { set best_chain $k; set best_distance $distance }
        }
    }
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        set length [expr {($k + 1) * $total / $count - $k * $total / $count}]
        if {$k == $best_chain} { set length [expr {$length - [llength $root_flops]}] }
        set chain [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        if {$k == $best_chain && [llength $root_flops]} {
            lassign [[lindex $chain end] getLocation] x y
            set chain [concat $chain [nearest_path $root_flops $x $y]]
        }

        # Never end on a synchronizer's first stage: move the last other flop to the end
        for {set last [expr {[llength $chain] - 1}]} {$last >= 0 && [is_first_stage [lindex $chain $last]]} {incr last -1} {}
        if {$last < 0} { error "chain [lindex $indices $k] holds only first stages" }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        dict set chains [lindex $indices $k] $chain
    }
}

# Find or make the net that feeds a chain from its scan_in port
proc scan_input_net {index} {
    set block [ord::get_db_block]
    set bterm [port_bit scan_in $index]
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[regexp {__buf} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }

    # Buffer the port beside its pin, as the other inputs are
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "scan_in_buffer$index"]
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $buffer setLocation [$box xMin] [expr {max([$box yMax], [[$block getCoreArea] yMin])}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    return $output
}

# Replace the constant that the netlist gives scan_out by the chain's last flop
# The buffer that took the constant moves beside the flop, so the flop's own net stays short.
proc drive_scan_output {index net} {
    set block [ord::get_db_block]
    set port_net [[port_bit scan_out $index] getNet]
    set driver [driver_of $port_net]
    while {$driver ne "NULL"} {
        set buffer [$driver getInst]
        if {![regexp {__buf} [[$buffer getMaster] getName]]} { error "scan_out\[$index\]: driven by [$buffer getName]" }
        set input [$buffer findITerm A]
        set source [driver_of [$input getNet]]
        if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq $::env(TIE_CELL)} {
            set tie [$source getInst]
            set constant [$input getNet]
            $input disconnect
            $input connect $net
            $buffer setLocation {*}[[[driver_of $net] getInst] getLocation]
            if {[llength [$constant getITerms]] == 1} {
                odb::dbNet_destroy $constant
            }
            if {[[$tie findITerm HI] getNet] eq "NULL" && [[$tie findITerm LO] getNet] eq "NULL"} {
                odb::dbInst_destroy $tie
            }
            return
        }
        set driver $source
    }
    error "scan_out\[$index\]: no constant driver found"
}

# Put a negative-level latch on the launching clock between two flops of different clocks
proc lockup_latch {from to index} {
    set block [ord::get_db_block]
    set name "scan_lockup${index}_[$to getName]"
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dlxtn_1] $name]
    lassign [$to getLocation] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm D] connect [[$from findITerm Q] getNet]
    [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    return $output
}

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out
set report [open $::env(BUILD_DIR)/reports/5_scan_chains.txt w]
puts $report [format "%-5s %-12s %6s %7s  %-s" chain clock flops lockups "first flop / last flop"]
set lockups 0
dict for {index chain} $chains {
    set net [scan_input_net $index]
    set previous ""
    set chain_lockups 0
    foreach flop $chain {
        set scan_data [$flop findITerm SCD]
        if {$previous ne ""} {
            set net [[$previous findITerm Q] getNet]
            if {[lindex [clock_root [$previous findITerm CLK]] 0] ne [lindex [clock_root [$flop findITerm CLK]] 0]} {
                set net [lockup_latch $previous $flop $index]
                incr chain_lockups
            }
        }
        set loop [$scan_data getNet]
        $scan_data disconnect
        if {$loop ne "NULL" && [llength [$loop getITerms]] == 0 && [llength [$loop getBTerms]] == 0} {
            odb::dbNet_destroy $loop
        }
        $scan_data connect $net
        set previous $flop
    }
    drive_scan_output $index [[$previous findITerm Q] getNet]
    incr lockups $chain_lockups
    lassign [clock_root [[lindex $chain 0] findITerm CLK]] port
    puts $report [format "%-5d %-12s %6d %7d  %s" $index $port [llength $chain] $chain_lockups [[lindex $chain 0] getName]]
    puts $report [format "%-5s %-12s %6s %7s  %s" "" "" "" "" [$previous getName]]
    puts "scan: chain $index on $port, [llength $chain] flops, $chain_lockups lockup latches"
}
puts $report "total: $scan_flops flops on [dict size $chains] chains, $lockups lockup latches"
close $report

# Legalize the new cells and tie their supplies
# The long chain ends get their buffers from repair_design after the clock tree.
legalize
global_connect

# Time the stitched design
read_constraints $::env(SDC_FILE)
load_settings
estimate_parasitics -placement
report_stage_timing 5_scan
stage_summary 5_scan
write_db $::env(BUILD_DIR)/5_scan.odb
