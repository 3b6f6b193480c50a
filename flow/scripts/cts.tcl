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
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set driver [$driver getInst]
        if {$sinks && !$buffers && [regexp {__clkbuf} [[$driver getMaster] getName]]} { lappend leaves $driver }
    }
    return $leaves
}

# Find the net at the top of the tree that a net belongs to: climb while a clock buffer drives it
proc tree_root {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {__clkbuf} [[[$driver getInst] getMaster] getName]]} { return $net }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Move the registers that the builder left on branch nets down to the nearest leaf of their tree
# Only clock nets count, and clock gates stay where they are: repair puts clock buffers on long signal
# wires too, and a domain's root gate hangs on the root buffer's net beside the always-on tree.
# A register on a branch net is clocked a buffer stage, about 0.4 ns, ahead of the rest of its domain.
# Registers with no leaf within LEAF_REACH get a leaf of their own: a copy of the nearest leaf, fed
# from that leaf's input. Moved to the nearest leaf of its branch, a register 480 um from that leaf,
# across a RAM, had a clock slew of 299 ps at the typical corner (run 11).
set leaf_reach [expr {$::env(CTS_LEAF_REACH) * [$block getDefUnits]}]
set moved 0
set own 0
set tree_leaf_cache {}
foreach inst [$block getInsts] {
    if {![regexp {__clkbuf} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set sinks {}
    set branch 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__clkbuf} $master]} {
            set branch 1
        } elseif {![regexp {dlclkp} $master]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks] || !$branch} continue
    set root [[tree_root $net] getName]
    if {![dict exists $tree_leaf_cache $root]} {
        dict set tree_leaf_cache $root [tree_leaves [$block findNet $root]]
    }
    set leaves [dict get $tree_leaf_cache $root]
    if {![llength $leaves]} continue
    set far {}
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
        if {$best <= $leaf_reach} {
            $iterm connect [[$nearest findITerm X] getNet]
            incr moved
        } else {
            lappend far $iterm $nearest
        }
    }
    if {![llength $far]} continue
    # One new leaf at the far registers' centre, at the depth of the leaf nearest to the first of them
    set sum_x 0
    set sum_y 0
    foreach {iterm nearest} $far {
        lassign [$iterm getAvgXY] - x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $far] / 2}]
    set nearest [lindex $far 1]
    set name "own_leaf_[incr own]"
    set buffer [odb::dbInst_create $block [$nearest getMaster] ${name}_buffer]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block $name]
    $leaf_net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm X] connect $leaf_net
    foreach {iterm -} $far { $iterm connect $leaf_net }
    puts "cts: $count registers of [$net getName] on $name, fed beside [$nearest getName]"
}
puts "cts: $moved registers moved from branch nets to leaves, $own leaves added"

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
write_db $::env(BUILD_DIR)/6_1_tree.odb
