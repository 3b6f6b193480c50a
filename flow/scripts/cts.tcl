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

# Group points {object x y} into count groups by k-means, seeded with points far apart
proc place_groups {points count} {
    set centres [list [lrange [lindex $points 0] 1 2]]
    while {[llength $centres] < min($count, [llength $points])} {
        set best -1
        foreach point $points {
            lassign $point - x y
            set nearest Inf
            foreach centre $centres {
                lassign $centre centre_x centre_y
                set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
            }
            if {$nearest > $best} { set best $nearest; set seed [list $x $y] }
        }
        lappend centres $seed
    }
    for {set round 0} {$round < 20} {incr round} {
        set groups [lrepeat [llength $centres] {}]
        foreach point $points {
            lassign $point - x y
            set nearest Inf
            set index 0
            foreach centre $centres {
                lassign $centre centre_x centre_y
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$distance < $nearest} { set nearest $distance; set chosen $index }
                incr index
            }
            lset groups $chosen [concat [lindex $groups $chosen] [list $point]]
        }
        set groups [lmap group $groups { expr {[llength $group] ? $group : [continue]} }]
        set centres {}
        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach point $group { lassign $point - x y; set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}] }
            lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        }
    }
    return [list $groups $centres]
}

# Find the point a given distance along the L path from one point to another, going first in x or in y
proc chain_point {from_x from_y to_x to_y along first} {
    if {$first eq "x"} {
        set leg [expr {abs($to_x - $from_x)}]
        if {$along <= $leg} { return [list [expr {$from_x + ($to_x > $from_x ? $along : -$along)}] $from_y] }
        return [list $to_x [expr {$from_y + ($to_y > $from_y ? $along - $leg : $leg - $along)}]]
    }
    set leg [expr {abs($to_y - $from_y)}]
    if {$along <= $leg} { return [list $from_x [expr {$from_y + ($to_y > $from_y ? $along : -$along)}]] }
    return [list [expr {$from_x + ($to_x > $from_x ? $along - $leg : $leg - $along)}] $to_y]
}

# Tell whether a point lies on a macro
proc on_macro {block x y} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}

# Tell whether a point lies in a channel between macros: a macro within CTS_CHANNEL_REACH above it and one below
proc in_channel {block x y} {
    set reach [expr {$::env(CTS_CHANNEL_REACH) * [$block getDefUnits]}]
    if {![info exists ::macro_boxes]} {
        set ::macro_boxes {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set above 0
    set below 0
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1} continue
        if {$y0 >= $y && $y0 - $y <= $reach} { set above 1 }
        if {$y1 <= $y && $y - $y1 <= $reach} { set below 1 }
    }
    return [expr {$above && $below}]
}

# Take each gated tree's far clock pins off its net
# Built over the whole domain, the decoder's H-tree spanned the 3.8 mm of the RAM rows for the few
# registers at their ends, and its levels zigzagged across the middle (4.9 ns at the slowest
# register). Register and RAM clock pins beyond CTS_CORE_REACH of their gate get satellites once the
# tree of the rest is built, so that a far RAM is clocked from a leaf beside it.
set dbu [$block getDefUnits]
set reach [expr {$::env(CTS_CORE_REACH) * $dbu}]
set far_pins {}
foreach net_name $::env(CTS_SATELLITE_NETS) {
    set net [$block findNet $net_name]
    lassign [[driver_of $net] getAvgXY] - gate_x gate_y
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] - x y
        if {abs($x - $gate_x) + abs($y - $gate_y) <= $reach} continue
        lappend far [list $iterm $x $y]
        $iterm disconnect
    }
    set near_rams {}
    foreach {iterm ram_net} $ram_clocks {
        lassign [$iterm getAvgXY] - x y
        if {$ram_net eq $net_name && abs($x - $gate_x) + abs($y - $gate_y) > $reach} {
            lappend far [list $iterm $x $y]
        } else {
            lappend near_rams $iterm $ram_net
        }
    }
    set ram_clocks $near_rams
    dict set far_pins $net_name $far
    puts "cts: [llength $far] clock pins of $net_name beyond $::env(CTS_CORE_REACH) um of its gate taken off"
}

# Take the register-bank gates off their domains' trees
# Left on, the builder takes each bank gate for a macro sink and delays the whole domain's register
# tree to the deepest bank's subtree: 4.9 ns of insertion delay in the decoder. The bank gates' subtrees
# are built in a session of their own (cts_banks.tcl): a second build in this one stopped with CTS-0065.
set bank_gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || [string match *_control.* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    lappend bank_gates $inst [$clock_pin getNet]
    $clock_pin disconnect
}
puts "cts: [expr {[llength $bank_gates] / 2}] register-bank gates taken off their domains' trees"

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

# Feed each group of far clock pins from its gate by a chain of buffers to the group's centre
# Each chain runs along whichever L path puts fewer of its buffers on a RAM, with buffers at most
# CTS_TRUNK_HOP apart and at least CTS_SATELLITE_STAGES of them, which brings the near groups level
# with the core's tree. The chains to groups within CTS_SATELLITE_DIRECT share one buffer beside the
# gate, which would otherwise drive them all besides the core's tree; the farther ones start at the
# gate itself.
set hop [expr {$::env(CTS_TRUNK_HOP) * $dbu}]
set buffer_master [$db findMaster $::env(CTS_ROOT_BUFFER)]
dict for {net_name far} $far_pins {
    set net [$block findNet $net_name]
    lassign [[driver_of $net] getAvgXY] - gate_x gate_y
    lassign [place_groups $far [expr {int(ceil([llength $far] / double($::env(CTS_SATELLITE_SIZE))))}]] groups centres

    # Split groups over CTS_SATELLITE_SIZE pins or CTS_SATELLITE_SPAN across in two
    # The end of a chain drives every leaf of its group: one group that spanned 670 by 630 um round a RAM
    # put 0.37 pF on that buffer and its registers 0.6 ns behind the other satellites (run 12's database).
    for {set index 0} {$index < [llength $groups]} {} {
        set group [lindex $groups $index]
        set xs [lmap point $group { lindex $point 1 }]
        set ys [lmap point $group { lindex $point 2 }]
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
            + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
        if {([llength $group] <= $::env(CTS_SATELLITE_SIZE) && $span <= $::env(CTS_SATELLITE_SPAN))
                || [llength $group] < $::env(CTS_SATELLITE_LEAF)} { incr index; continue }
        lassign [place_groups [lindex $groups $index] 2] halves half_centres
        set groups [lreplace $groups $index $index {*}$halves]
        set centres [lreplace $centres $index $index {*}$half_centres]
    }

    # Fold groups of fewer than half a leaf into the nearest other group
    for {set index 0} {$index < [llength $groups]} {} {
        if {[llength [lindex $groups $index]] * 2 >= $::env(CTS_SATELLITE_LEAF) || [llength $groups] == 1} { incr index; continue }
        lassign [lindex $centres $index] x y
        set nearest Inf
        set other 0
        foreach centre $centres {
            lassign $centre other_x other_y
            set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
            if {$other != $index && $distance < $nearest} { set nearest $distance; set chosen $other }
            incr other
        }
        lset groups $chosen [concat [lindex $groups $chosen] [lindex $groups $index]]
        set groups [lreplace $groups $index $index]
        set centres [lreplace $centres $index $index]
    }

    # Build the chains and the leaves
    set satellites ""
    set index 0
    foreach group $groups centre $centres {
        lassign $centre centre_x centre_y
        set length [expr {abs($centre_x - $gate_x) + abs($centre_y - $gate_y)}]
        set stages [expr {max(int(ceil($length / double($hop))) + 1, $::env(CTS_SATELLITE_STAGES))}]
        set best_path {}
        set best_cost {Inf Inf}
        foreach first {x y} {
            set path {}
            set blocked 0
            for {set stage 0} {$stage < $stages} {incr stage} {
                lappend path [chain_point $gate_x $gate_y $centre_x $centre_y [expr {$length * $stage / double($stages - 1)}] $first]
                incr blocked [on_macro $block {*}[lindex $path end]]
            }
            # Length of the path inside channels between macros, in steps of 20 um
            set step [expr {20 * $dbu}]
            set channel 0
            for {set along 0} {$along <= $length} {incr along $step} {
                incr channel [in_channel $block {*}[chain_point $gate_x $gate_y $centre_x $centre_y $along $first]]
            }
            set cost [list $blocked $channel]
            if {[lindex $cost 0] < [lindex $best_cost 0]
                    || ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
                set best_path $path
                set best_cost $cost
            }
        }
        puts "cts: chain to ${net_name} group [expr {$index + 1}]: [lindex $best_cost 0] buffers on macros, [expr {[lindex $best_cost 1] * 20}] um in channels"
        set name "${net_name}_satellite[incr index]"
        set input $net
        if {$length <= $::env(CTS_SATELLITE_DIRECT) * $dbu} {
            if {$satellites eq ""} {
                set satellites [add_buffer $block $buffer_master ${net_name}_satellites $net [list $gate_x $gate_y]]
            }
            set input $satellites
        }
        set stage 0
        set inputs {}
        foreach point $best_path {
            lappend inputs $input
            set input [add_buffer $block $buffer_master ${name}_stage[incr stage] $input $point]
        }

        # Give each RAM clock pin a leaf of its own and the registers leaves of about CTS_SATELLITE_LEAF
        # Leaves shared with RAMs put those clock pins at up to 0.6 ns of slew.
        set registers {}
        set leaves {}
        set leaf_centres {}
        foreach member $group {
            if {[[[[lindex $member 0] getInst] getMaster] isBlock]} {
                lappend leaves [list $member]
                lappend leaf_centres [lrange $member 1 2]
            } else {
                lappend registers $member
            }
        }
        if {[llength $registers]} {
            lassign [place_groups $registers [expr {int(ceil([llength $registers] / double($::env(CTS_SATELLITE_LEAF))))}]] register_leaves register_centres
            lappend leaves {*}$register_leaves
            lappend leaf_centres {*}$register_centres
        }

        # Feed a leaf that lies nearer the chain's last but one buffer than its end, such as one across a
        # RAM from the group's centre, from a buffer of its own beside that one
        lassign [lindex $best_path end-1] before_x before_y
        lassign [lindex $best_path end] end_x end_y
        set leaf 0
        foreach members $leaves leaf_centre $leaf_centres {
            lassign $leaf_centre x y
            set leaf_input $input
            if {abs($x - $before_x) + abs($y - $before_y) < abs($x - $end_x) + abs($y - $end_y)} {
                set leaf_input [add_buffer $block $buffer_master ${name}_side[expr {$leaf + 1}] [lindex $inputs end] [list $before_x $before_y]]
            }
            set output [add_buffer $block $buffer_master ${name}_leaf[incr leaf] $leaf_input $leaf_centre]
            foreach member $members { [lindex $member 0] connect $output }
        }
        puts [format "cts: %d clock pins of %s on %s, %.0f um from the gate through %d buffers, in %d leaves" \
            [llength $group] $net_name $name [expr {$length / $dbu}] $stages $leaf]
    }
}

# Move registers off branch nets, and give far registers leaves of their own
source flow/scripts/cts_leaves.tcl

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
# Hang each bank gate straight on its root gate's output, one stage below it; cts_banks.tcl builds their subtrees
foreach {inst net} $bank_gates { [$inst findITerm CLK] connect $net }

legalize
write_db $::env(BUILD_DIR)/6_1_tree.odb
