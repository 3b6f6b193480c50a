# Scan chains of cmmb_sync

read_db $::env(BUILD_DIR)/4_place.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Chains of each domain, by clock port
set chain_plan {clk_sample {0 1 2} clk_decoder {3 4 5 6} clk_ring {7}}
set row_band [expr {round($::env(SCAN_ROW_BAND) * $dbu)}]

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

# Sort flops along a serpentine of horizontal bands, so neighbours in a chain sit close
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flop]
    }
    set sorted {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lappend sorted [lindex $item 2] }
    return $sorted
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
# Gated flops come first along the serpentine; the always-on flops of a fast domain close the chain whose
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
    set ordered [serpentine $gated_flops $row_band]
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

# Find one bit of a scan port; the netlist writes its name with escaped brackets
proc port_bit {base index} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string map {\\ ""} [$bterm getName]] eq "$base\[$index\]"} { return $bterm }
    }
    error "no port $base\[$index\]"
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
