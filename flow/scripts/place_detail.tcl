# Repair and detailed placement of cmmb_sync

read_db $::env(BUILD_DIR)/4_1_global.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
read_constraints $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# Put a buffer beside every RAM pin but the clocks
# A RAM input has a gate area of 0.06 um2, so a long wire into it breaks the antenna ratio however many
# diodes stand on it (run 10: 42,802 diodes on 313 RAM nets, 29 nets still over the ratio, and the
# diodes' load put RAM address pins at 2.1 ns of slew); a RAM output may drive 27.56 fF (run 10: up to
# 112 fF). Each pin gets a short net of its own to a buffer just outside the RAM's halo. On an edge that
# lies on the core's boundary the buffer goes past the nearer corner of the RAM. The buffer and its
# short net is kept from repair, which would otherwise take the buffer out again.
proc buffer_ram_pins {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [$block getDefUnits]
    set halo_x [expr {round($::env(MACRO_HALO) * $dbu)}]
    set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]
    set count 0
    foreach ram [$block getInsts] {
        if {![[$ram getMaster] isBlock]} continue
        set box [$ram getBBox]
        foreach iterm [$ram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[string match clk* [[$iterm getMTerm] getName]]} continue
            if {[$iterm isOutputSignal]} {
                set master [[ord::get_db] findMaster $::env(RAM_OUTPUT_BUFFER)]
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            } else {
                set master [[ord::get_db] findMaster $::env(RAM_INPUT_BUFFER)]
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $::env(TIE_CELL)} { set tied 1 }
                }
                if {$tied} continue
            }
            # Just outside the halo, across the edge that the pin lies on
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set width [$master getWidth]
            set height [$master getHeight]
            if {[$pin xMin] <= [$box xMin]} {
                set x [expr {[$box xMin] - $halo_x - $width}]
            } elseif {[$pin xMax] >= [$box xMax]} {
                set x [expr {[$box xMax] + $halo_x}]
            } elseif {[$pin yMin] <= [$box yMin]} {
                set y [expr {[$box yMin] - $halo_y - $height}]
            } else {
                set y [expr {[$box yMax] + $halo_y}]
            }
            if {$x < [$core xMin] || $x + $width > [$core xMax]} {
                # Drive a stub round the corner harder: with its diodes, one such buf_2 carried 306.6 fF (run 12)
                if {![$iterm isOutputSignal]} {
                    set master [[ord::get_db] findMaster $::env(RAM_EDGE_BUFFER)]
                    set width [$master getWidth]
                    set height [$master getHeight]
                }
                if {$y - [$box yMin] < [$box yMax] - $y} {
                    set y [expr {[$box yMin] - $halo_y - $height}]
                } else {
                    set y [expr {[$box yMax] + $halo_y}]
                }
                set x [expr {max([$core xMin], min([$core xMax] - $width, $x))}]
            }
            set name "[$ram getName]_[[$iterm getMTerm] getName]"
            set name [string map {\\ {} [ _ ] _ . _ / _} $name]
            set buffer [odb::dbInst_create $block $master ${name}_rambuf]
            set stub [odb::dbNet_create $block ${name}_ramnet]
            $iterm disconnect
            $iterm connect $stub
            if {[$iterm isOutputSignal]} {
                [$buffer findITerm A] connect $stub
                [$buffer findITerm X] connect $net
            } else {
                [$buffer findITerm A] connect $net
                [$buffer findITerm X] connect $stub
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            $stub setDoNotTouch 1
            incr count
        }
    }
    puts "place: $count RAM pins buffered"
}
buffer_ram_pins

# Repair slew, capacitance, fanout and long wires
# The functional mode holds scan_mode and scan_en by case analysis, which hides their nets' slew from
# repair; sign-off still measures it (16.6 ns on scan_mode, run 08), so they are repaired unheld.
set_max_fanout $::env(MAX_FANOUT) [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Legalize, the root gates and the cells held beside their pins too
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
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
