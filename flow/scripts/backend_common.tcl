# Shared steps of the back-end stages

set ::stage_start [clock seconds]

# Find the output pin that drives a net
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Set the wire models, layers and cell choices of the signal stages
proc load_settings {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
    set_dont_use $::env(DONT_USE_PLACE)
}

# Read the mode's constraints with the clocks propagated through the built tree
proc read_built_constraints {} {
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
}

# Legalize with the padding of placement
# Tie cells get a site on each side, since conb_1 beside some cells breaks npc.2. On a routed database
# (padded_check 0) the diodes of antenna repair stand without padding, so the check counts overlaps and sites
# only (padded: DPL-0033 on 1,696 cells in run 10), and no cell is mirrored, since that moves the pins
# of routed cells (559 in a trial ECO round on run 10).
proc legalize {{padded_check 1}} {
    set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
    set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
    detailed_placement
    if {$padded_check} { optimize_mirroring }
    if {!$padded_check} {
        set_placement_padding -global -left 0 -right 0
        set_placement_padding -masters $::env(TIE_CELL) -left 0 -right 0
    }
    check_placement
}

# Repair slew, capacitance and long wires with a margin for the routed wires, scan nets included
# The functional mode holds scan_mode and scan_en by case analysis, which hides their nets from
# repair; sign-off still measures them (417 scan enable pins over 1 ns at ss in run 10).
# The margins are REPAIR_SLEW_MARGIN and REPAIR_CAP_MARGIN unless given.
proc repair_design_margin {{slew_margin ""} {cap_margin ""}} {
    if {$slew_margin eq ""} { set slew_margin $::env(REPAIR_SLEW_MARGIN) }
    if {$cap_margin eq ""} { set cap_margin $::env(REPAIR_CAP_MARGIN) }
    unset_case_analysis [get_ports {scan_mode scan_en}]
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# Count the cells and their area as sign-off does: no fill, decap or tap
proc cell_summary {} {
    set dbu [[ord::get_db_block] getDefUnits]
    set cells 0
    set counted 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set size [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} \
                || [string match *decap* [$master getName]]} continue
        if {[$master isBlock]} continue
        incr cells
        set counted [expr {$counted + $size}]
    }
    return [list $cells $counted]
}

# Log the stage's run time, peak memory, cells and utilization on the L
# Utilization counts cells, taps and macros over the L's core, as the floorplan does.
proc stage_summary {stage} {
    set peak 0
    set status [open /proc/[pid]/status]
    while {[gets $status line] >= 0} {
        if {[regexp {^VmHWM:\s+(\d+)} $line -> peak]} break
    }
    close $status
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set notch_x [expr {[$die xMin] + [$die dx] / 2 - ([$core xMin] - [$die xMin])}]
    set notch_y [expr {[$die yMin] + [$die dy] / 2 - ([$core yMin] - [$die yMin])}]
    set core_area [expr {([$core dx] * double([$core dy]) - ([$core xMax] - $notch_x) * double([$core yMax] - $notch_y)) / ($dbu * $dbu)}]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [string match *decap* [$master getName]]} continue
        set used [expr {$used + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    lassign [cell_summary] cells cell_area
    set diodes 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} { incr diodes }
    }
    set line [format "%-10s %6d s  peak %6.0f MB  cells %6d  diodes %6d  cell area %8.0f um2  utilization %5.2f%%" \
        $stage [expr {[clock seconds] - $::stage_start}] [expr {$peak / 1024.0}] $cells $diodes $cell_area \
        [expr {100.0 * $used / $core_area}]]
    puts $line
    set file [open $::env(BUILD_DIR)/reports/backend_stages.txt a]
    puts $file $line
    close $file
}

# Write the database, DEF and netlist, and stream the GDS from that DEF
# The netlist leaves out taps, decap and fill, which have no function.
proc write_final {} {
    set base $::env(BUILD_DIR)/final
    write_db $base.odb
    write_def $base.def
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $base.v
    puts [exec klayout -zz -rd def_file=$base.def -rd gds_file=$base.gds -r flow/scripts/backend_stream.py 2>@1]
}

# Extract the routed wires for each corner, max RC at the slow corner and min RC at the fast one
proc extract_corners {prefix} {
    foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES).$rules.calibre
        write_spef ${prefix}_$corner.spef
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# Count the setup, hold, slew and capacitance misses left, with the worst flow-only bound apart
# The constraints set no fanout limit, and the fanout count then crashes.
proc misses {} {
    without_flow_bounds {
        set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
        set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    }
    set figures [list setup $setup]
    if {[llength $::flow_bounds]} { lappend figures bounds $::flow_bound_worst }
    return [concat $figures [list hold $hold slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count]]]
}

# Take out the fill and decap placed ahead of routing
proc remove_fill {} {
    remove_fillers
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(DECAP_CELLS)} { odb::dbInst_destroy $inst }
    }
}

# Fill the free rows with decap and fill, route on the layers of load_settings and repair the antennas that the wires break
# The routing rounds are ANTENNA_ROUNDS unless given.
# Decap placed after routing can break spacing to the wires, so it goes in first. Every filler comes out
# between rounds to leave room for the diodes: cleared only around the pins that check_antennas reported
# (39 nets), the rows had no room for the diodes of the further nets that repair_antennas found (129), and
# 19 diodes failed legalization (DPL-0036, run 13). The rows are filled again before the router runs again.
proc route_with_antennas {name {rounds ""}} {
    set reports $::env(BUILD_DIR)/reports
    if {$rounds eq ""} { set rounds $::env(ANTENNA_ROUNDS) }
    filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    global_connect
    for {set round 1} {1} {incr round} {
        detailed_route -output_drc $reports/${name}_drc.rpt -droute_end_iter 64 -verbose 1
        set violations [check_antennas -report_file $reports/${name}_antennas.txt]
        puts "$name: $violations antenna violations after routing round $round"
        if {$violations == 0 || $round == $rounds} break
        remove_fill
        repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
        filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
        global_connect
    }
    set markers 0
    if {[file exists $reports/${name}_drc.rpt]} {
        set drc [open $reports/${name}_drc.rpt]
        set markers [regexp -all -line {^\s*violation type} [read $drc]]
        close $drc
    }
    puts "$name: $markers router violations, $violations antenna violations"
}

# Put a clock buffer between a driver and all of its loads, at the given place
# The tree builder traces through it and roots the tree at its output.
proc drive_loads {net name x y {master ""}} {
    set block [ord::get_db_block]
    if {$master eq ""} { set master $::env(CTS_ROOT_BUFFER) }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Find the registers that drive the outputs of a port group, through the output buffers
proc port_registers {prefix} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || ![string match ${prefix}* [$bterm getName]]} continue
        set net [$bterm getNet]
        for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq ""} break
            if {[string match *df* [[$driver getMaster] getName]]} {
                lappend registers [$driver getName]
                break
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    return [lsort -unique $registers]
}

# Each fast domain's port groups, whose registers take the reset's short branch
set ::domain_port_groups {u_sample_control {est_} u_decoder_control {sb_ byte_}}

# Find the clock pins of a fast domain's port registers
proc port_register_clock_pins {control} {
    set pins {}
    foreach prefix [dict get $::domain_port_groups $control] {
        foreach register [port_registers $prefix] { lappend pins $register/CLK }
    }
    return $pins
}

# Bound each fast reset's assertion to its port outputs in three parts, for repair
# The project's own check times these paths through the registers' clears, whose arcs the flow's timer
# leaves off. So the pin to the synchronizer, the synchronizer's clock to the port registers' clears and
# the port registers' clock to their pins are bounded apart, clock to output standing in for clear to
# output. RESET_BRANCH_NS gives the middle part for each port group: the block's share in the
# specification less RESET_PIN_NS, RESET_OUTPUT_NS and about 0.25 ns.
proc bound_reset_assertion {} {
    set bounded 0
    foreach {control reset_port} {u_sample_control rst_sample_n u_decoder_control rst_decoder_n} {
        set stages [get_cells $control.u_reset_sync.stage*]
        set_flow_bound "RESET_PIN_NS $reset_port" $::env(RESET_PIN_NS) [get_ports $reset_port] \
            [get_pins -of_objects $stages -filter "lib_pin_name == RESET_B"] -ignore_clock_latency
        set launch [get_pins $control.u_reset_sync.stage2*/CLK]
        foreach prefix [dict get $::domain_port_groups $control] {
            # Find each by its exact name, since a list of names with bus brackets reads back escaped twice
            set registers [lmap name [port_registers $prefix] { sta::find_instance $name }]
            if {![llength $registers]} { error "no port registers found for $prefix" }
            set_flow_bound "RESET_BRANCH_NS $prefix" [dict get $::env(RESET_BRANCH_NS) $prefix] $launch \
                [get_pins -of_objects $registers -filter "lib_pin_name == RESET_B"] -ignore_clock_latency
            set outputs {}
            foreach bterm [[ord::get_db_block] getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match ${prefix}* [$bterm getName]]} { lappend outputs [$bterm getName] }
            }
            # A bound to an output counts after the port's external delay, so that delay is added back
            set_flow_bound "RESET_OUTPUT_NS $prefix" \
                [expr {$::env(RESET_OUTPUT_NS) + [dict get $::env(PORT_OUTPUT_DELAY_NS) $prefix]}] \
                $registers [get_ports $outputs] -ignore_clock_latency
            incr bounded [llength $registers]
        }
    }
    puts "reset assertion: $bounded port registers bounded"
}

# Add a clock buffer at a point, driven from a net, and return its output net
proc add_buffer {block master name input point} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation {*}[lmap value $point { expr {int($value)} }]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    return $output
}
