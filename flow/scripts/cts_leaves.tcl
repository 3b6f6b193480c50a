# Clock tree leaves of cmmb_sync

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

# Give the registers far from their leaf leaves of their own
# The builder clusters a tree of few sinks coarsely: each fast domain's always-on tree, nine domain
# control flops spread out by their pins, came as two leaves whose registers stood 215 to 540 um away.
# In run 22 five decoder flops up to 540 um from their clkbuf_16 had 160 ps of clock slew at tt,
# against 150. Registers beyond CTS_LEAF_REACH of their leaf go, in groups within half that reach of
# the group's first register, to copies of the leaf at the group's centre, fed from the leaf's input,
# so at the leaf's depth. A leaf left without loads is taken out.
set split_leaves 0
set split_registers 0
set removed_leaves 0
foreach leaf [$block getInsts] {
    if {![regexp {__clkbuf} [[$leaf getMaster] getName]]} continue
    set net [[$leaf findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    lassign [$leaf getLocation] leaf_x leaf_y
    set far {}
    set buffers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {__clkbuf} $master]} { incr buffers; continue }
        # Only register clock pins count: repair's wire buffers and the root gates stay where they are
        if {[regexp {dlclkp} $master] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$iterm getAvgXY] - x y
        if {abs($x - $leaf_x) + abs($y - $leaf_y) > $leaf_reach} { lappend far [list $iterm $x $y] }
    }
    if {$buffers || ![llength $far]} continue
    set input [[$leaf findITerm A] getNet]
    set group_index 0
    while {[llength $far]} {
        lassign [lindex $far 0] - seed_x seed_y
        set group {}
        set rest {}
        foreach point $far {
            lassign $point - x y
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $leaf_reach / 2} { lappend group $point } else { lappend rest $point }
        }
        set far $rest
        set sum_x 0
        set sum_y 0
        foreach point $group {
            lassign $point - x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set output [add_buffer $block [$leaf getMaster] "[$leaf getName]_far[incr group_index]" $input $centre]
        foreach point $group {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $output
        }
        incr split_leaves
        incr split_registers [llength $group]
        puts "cts: [llength $group] registers of [$net getName] on [$output getName]"
    }
    set loads 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {!$loads} {
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $net
        incr removed_leaves
    }
}
puts "cts: $split_registers registers beyond $::env(CTS_LEAF_REACH) um of their leaf on $split_leaves leaves of their own, $removed_leaves emptied leaves taken out"
