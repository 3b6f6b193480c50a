# Clock tree of cmmb_sync

read_db $::env(BUILD_DIR)/5_scan.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_constraints $::env(SDC_FILE)
load_settings
set block [ord::get_db_block]
set db [ord::get_db]

# Take the RAM clock pins off their nets
# Left on, the builder gives the RAMs a macro tree of their own, clocked well ahead of their registers.
set ram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        lappend ram_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}
puts "cts: [expr {[llength $ram_clocks] / 2}] RAM clock pins taken off"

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

# Buffer each clock port beside its pin
# The SDC drives the ports from a buf_2, which gave the long wire to the tree's root a slew of 1 to 4 ns.
set core [$block getCoreArea]
foreach port {clk_sample clk_decoder clk_ring} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    drive_loads [[$block findBTerm $port] getNet] ${port}_root \
        [expr {max([$pin xMin], [$core xMin])}] [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
}

# The root gates sit at their regions' centres, where the builder roots their trees, so they drive
# the tree's first buffer directly and take no buffer of their own.
legalize

# Build the trees
# Each clock port roots a tree over its always-on flops and its root gate; each gate roots the tree of
# its domain. The tighter clock-path slew keeps the clock pins within 150 ps at the typical corner.
# The builder's dummy loads are left out: it finds no layout for them (CTS-0118). The clock nets get no
# wider rule, since the global router drops such rules one net at a time when congested, rerunning
# its extra iterations for each.
set_max_transition $::env(CTS_MAX_SLEW) -clock_path [all_clocks]
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -repair_clock_nets -dont_use_dummy_load -apply_ndr none

# Find the leaf buffers of a tree: those that drive register clock pins and no other buffer
proc tree_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set sinks 0
        set buffers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__clkbuf} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
                incr buffers
            } else {
                incr sinks
            }
        }
        set driver [[driver_of $net] getInst]
        if {$sinks && !$buffers && [regexp {__clkbuf} [[$driver getMaster] getName]]} { lappend leaves $driver }
    }
    return $leaves
}

# Move the registers that the builder left on branch nets down to the nearest leaf of that branch
# A register on a branch net is clocked a buffer stage, about 0.4 ns, ahead of the rest of its domain.
set moved 0
foreach inst [$block getInsts] {
    if {![regexp {__clkbuf} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    set sinks {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![regexp {__clkbuf} [[$load getMaster] getName]]} {
            lappend sinks $iterm
        } elseif {[lsearch [tree_leaves [[$load findITerm X] getNet]] $load] >= 0} {
            lappend leaves $load
        }
    }
    if {![llength $sinks] || ![llength $leaves]} continue
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - x y
        set nearest ""
        set best Inf
        foreach leaf $leaves {
            lassign [$leaf getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$distance < $best} { set nearest $leaf; set best $distance }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm X] getNet]
        incr moved
    }
}
puts "cts: $moved registers moved from branch nets to leaves"

# Hang each RAM clock pin on the register tree, one level below the nearest leaf buffer's input
# A copy of that leaf buffer, just outside the RAM's face, drives the pin alone, so the RAM is clocked
# at the depth of its own registers.
set hung 0
foreach {iterm net_name} $ram_clocks {
    set leaves [tree_leaves [$block findNet $net_name]]
    if {![llength $leaves]} { error "no leaf buffers under $net_name" }
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] - pin_x pin_y
    set nearest ""
    set best Inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} { set nearest $leaf; set best $distance }
    }
    set name "ram_clock_[incr hung]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    set box [$inst getBBox]
    set gap [expr {3 * [$block getDefUnits]}]
    set faces [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMax] - $pin_x}] [expr {$pin_y - [$box yMin]}] [expr {[$box yMax] - $pin_y}]]
    switch [lsearch $faces [tcl::mathfunc::min {*}$faces]] {
        0 { set pin_x [expr {[$box xMin] - $gap - [[$buffer getMaster] getWidth]}] }
        1 { set pin_x [expr {[$box xMax] + $gap}] }
        2 { set pin_y [expr {[$box yMin] - $gap - [[$buffer getMaster] getHeight]}] }
        3 { set pin_y [expr {[$box yMax] + $gap}] }
    }
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts "cts: [$inst getName]/[[$iterm getMTerm] getName] on $name beside [$nearest getName]"
}
legalize
estimate_parasitics -placement
read_built_constraints

# Drive each root gate straight from its port's root buffer
# The builder takes the gate for one more sink of the port's tree and puts two buffers ahead of it,
# about 0.5 ns on every path of the domain. The constraints are read ahead of these edits: read after
# them, the timer left out the path ahead of the gate until the next edit.
set gate_trees {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    set port ""
    foreach candidate {clk_sample clk_decoder} {
        if {[string match "*[string map {clk_ {}} $candidate]_control*" [$inst getName]]} { set port $candidate }
    }
    if {$port eq ""} { error "root gate [$inst getName] belongs to no fast domain" }
    $clock_pin disconnect
    $clock_pin connect [$block findNet ${port}_root]
    while {[llength [$net getITerms]] == 1} {
        set driver [[driver_of $net] getInst]
        if {![regexp {__clkbuf} [[$driver getMaster] getName]]} break
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
    dict set gate_trees $port [[$inst findITerm GCLK] getNet]
}

# Find the registers that a clock net reaches through buffers
proc tree_registers {net} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__clkbuf} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {![[$inst getMaster] isBlock] && ![string match *sdlclkp* [[$inst getMaster] getName]]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}

# Take every n-th of a list, for about count items
proc spread_sample {items count} {
    set step [expr {max(1, [llength $items] / $count)}]
    set sample {}
    for {set i 0} {$i < [llength $items]} {incr i $step} { lappend sample [lindex $items $i] }
    return $sample
}

# Take the mean rising arrival at the slow corner over some clock pins
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}] }
    return [expr {$total / [llength $pins]}]
}

# Bring each domain's always-on registers back level with its gated ones
# The builder delayed them by a chain of buffers to the gated tree's depth, which is now shorter:
# bypass stages of that chain while they stand more than about half a stage late.
estimate_parasitics -placement
dict for {port gated_net} $gate_trees {
    set root_net [$block findNet ${port}_root]
    set gated_sample [spread_sample [tree_registers $gated_net] 400]
    set target [mean_arrival $gated_sample]
    set always_on [tree_registers $root_net]
    set removed 0
    while 1 {
        set error [expr {[mean_arrival $always_on] - $target}]
        set stage ""
        set nets [list $root_net]
        while {[llength $nets] && $stage eq ""} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {__clkbuf} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm X] getNet]
                set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
                if {[llength $loads] == 1 && [regexp {__clkbuf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set stage $inst
                    break
                }
                lappend nets $output
            }
        }
        if {$stage eq "" || $error < 0.15} break
        set input [[$stage findITerm A] getNet]
        set output [[$stage findITerm X] getNet]
        set load [lindex [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }] 0]
        odb::dbInst_destroy $stage
        odb::dbNet_destroy $output
        $load connect $input
        estimate_parasitics -placement
        incr removed
    }
    puts [format "cts: %s gated mean %.3f ns, always-on mean %.3f ns, %d delay stages taken off" \
        $port [mean_arrival $gated_sample] [mean_arrival $always_on] $removed]
}

# Delay the ring's tree to the fast domains' depth
# In shift all three roots carry one clock, and the scan and ring ports' registers must lie within
# 1.2 ns of their mean arrival; the ring's shallow tree put its registers 2.3 ns early. The stages
# go between the port and its root buffer, where each drives only the next.
set fast_pins {}
dict for {port gated_net} $gate_trees { lappend fast_pins {*}[spread_sample [tree_registers $gated_net] 200] }
set fast_mean [mean_arrival $fast_pins]
set ring_root [[$block findBTerm clk_ring] getNet]
set ring_pins [tree_registers $ring_root]
set ring_box [[$block findInst clk_ring_root_buffer] getBBox]
set stages 0
while {[mean_arrival $ring_pins] < $fast_mean - $::env(RING_TREE_LAG)} {
    drive_loads $ring_root clk_ring_delay[incr stages] [$ring_box xMin] [$ring_box yMax] $::env(RING_DELAY_BUFFER)
    set ring_root [$block findNet clk_ring_delay$stages]
    estimate_parasitics -placement
    if {$stages > 20} { error "the ring's tree does not reach the fast domains' depth" }
}
puts [format "cts: ring registers at %.3f ns after %d delay stages, fast domains' mean %.3f ns" \
    [mean_arrival $ring_pins] $stages $fast_mean]
legalize

# Time the built tree, with the port budgets counted from it
estimate_parasitics -placement
read_built_constraints
report_stage_timing 6_cts_tree

# Hold reset release to RESET_RELEASE_NS in this session only, so that repair sizes the reset trees
# The specification allows 6 ns from the synchronizer's clock edge to every flop; the rest is left
# for routed wires. The recovery check that this bound replaces is looser.
set reset_synchronizers [get_cells {*u_reset_sync.stage2*}]
set_max_delay $::env(RESET_RELEASE_NS) -from $reset_synchronizers -to [all_registers -async_pins]

# Repair setup at the slow corner and hold at the fast one
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
legalize

estimate_parasitics -placement
report_stage_timing 6_cts
stage_summary 6_cts
write_db $::env(BUILD_DIR)/6_cts.odb
