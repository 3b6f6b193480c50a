# Global placement of cmmb_sync

read_db $::env(BUILD_DIR)/3_pdn.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
read_constraints $::env(SDC_FILE)

# Wire models and layers
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_PLACE)

# Hold the port registers and the fast domains' reset synchronizers beside their pins
# A fast reset reaches the estimate, slot-buffer and byte ports through their registers' clears, in the
# block's share of the port budget (the specification's reset section). Left to the timing-driven
# placer, which does not see that path, the registers sat up to 1 mm from their pins and the
# synchronizers by the root gates (run 20). This comes after the grid, which cuts its rails at fixed
# cells, and detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_x0 $::env(CORE_MARGIN_X)
set core_y0 $::env(CORE_MARGIN_Y)

proc hold_beside_pin {inst pin_name slot} {
    global block dbu core_x0 core_y0
    set box [[$block findBTerm $pin_name] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$pin_x < $core_x0} {
        set x [expr {$core_x0 + 2 + 16 * $slot}]
        set y $pin_y
    } elseif {$pin_y < $core_y0} {
        set x $pin_x
        set y [expr {$core_y0 + 2.72 * $slot}]
    } else {
        # Notch edge: the core stops a margin below the pin's top
        set x $pin_x
        set y [expr {[$box yMax] / double($dbu) - $core_y0 - 2.72 * ($slot + 1)}]
    }
    set x [expr {$core_x0 + 0.46 * round(($x - $core_x0) / 0.46)}]
    set y [expr {$core_y0 + 2.72 * floor(($y - $core_y0) / 2.72)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Find the registers that drive an output of these ports directly
# Two or three share a pin's row by turns.
set held 0
foreach prefix {est_ sb_ byte_} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match ${prefix}* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} { lappend names [$bterm getName] }
    }
    set index 0
    foreach name [lsort -dictionary $names] {
        set driver ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match *df* [[$driver getMaster] getName]]} {
            error "port $name is not driven by a register"
        }
        hold_beside_pin $driver $name [expr {$index % ($prefix eq "est_" ? 2 : 3)}]
        incr index
        incr held
    }
}

# Hold both stages and the port branch's select gates of each fast domain's reset synchronizer
foreach {control pin} {u_sample_control rst_sample_n u_decoder_control rst_decoder_n} {
    set parts {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match $control.u_reset_sync.stage* $name] || [string match $control.u_reset_sync.u_port_select.* $name]} {
            lappend parts $inst
        }
    }
    if {[llength $parts] != 4} { error "expected 4 reset synchronizer cells in $control, found [llength $parts]" }
    set slot 2
    foreach inst $parts { hold_beside_pin $inst $pin $slot; incr slot }
    incr held 4
}
puts "place_global: $held port registers and synchronizer cells held beside their pins"

# Buffer the ports, so each port sees one cell of known drive and load
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER_PLACE)

# Split the high-fanout nets before placement
# Repair after placement takes many minutes on a net of a thousand pins, so the flow
# caps fanout here; placement then pulls each new buffer to its group of loads.
set_max_fanout $::env(MAX_FANOUT) [current_design]
repair_design -pre_placement

# Place, with the worst nets weighted by slack at the slow corner
# With PLACE_ROUTABILITY set, the placer also inflates cells where its routing estimate is crowded.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -density $::env(PLACE_DENSITY) \
    -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Connect the new buffers' supplies; the grid is checked once the cells are legal
connect_supplies 0

estimate_parasitics -placement
report_stage_timing 4_1_global
write_db $::env(BUILD_DIR)/4_1_global.odb
