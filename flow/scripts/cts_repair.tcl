# Clock tree tuning and repair of cmmb_sync

# This runs in a session of its own: in the tree builder's session, which read the constraints with
# ideal clocks first, the timer kept ideal slews on the clock network after they were read again.
read_db $::env(BUILD_DIR)/6_2_banks.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
load_settings
set block [ord::get_db_block]
estimate_parasitics -placement
read_built_constraints

# Drive each root gate straight from its port's root buffer
# The builder takes the gate for one more sink of the port's tree and puts two buffers ahead of it,
# about 0.5 ns on every path of the domain. The constraints are read ahead of these edits: read after
# them, the timer left out the path ahead of the gate until the next edit.
set gate_trees {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || ![string match *_control.* [$inst getName]]} continue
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

# Find each domain's register-bank gates
set bank_gates {}
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]] || [string match *_control.* [$inst getName]]} continue
    dict lappend bank_gates [expr {[string match u_sample.* [$inst getName]] ? "clk_sample" : "clk_decoder"}] $inst
}

# Put the first buffer of each gated tree beside its gate
# The builder roots each tree at its sinks' centre, so the gate itself drove the wire there: the sample
# root gate drove 500 um to its tree's first buffer and six bank gates, and took 0.77 ns, with 0.69 ns
# of slew at the far end, where each bank gate then took 0.89 ns (the bank gates' first trial).
set moved_first 0
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] gate_x gate_y
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {![string match clkbuf_0_* [$load getName]]} continue
        $load setLocation $gate_x [expr {$gate_y + [[$inst getMaster] getHeight]}]
        incr moved_first
    }
}
legalize
puts "cts: $moved_first first tree buffers put beside their gates"

# Find the registers that a clock net reaches through buffers, past none whose name matches skip
proc tree_registers {net {skip ""}} {
    set registers {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__clkbuf} [[$inst getMaster] getName]]} {
                if {$skip ne "" && [string match $skip [$inst getName]]} continue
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

# Hang the gates of small banks on one buffer beside their root gate
# A small bank's subtree is shallow and needs a stage anyway, and with every bank gate on it the
# decoder's root gate drove 22 loads with 0.68 ns of slew, which made its whole tree 0.6 ns later.
dict for {port gates} $bank_gates {
    set small {}
    foreach gate $gates {
        if {[llength [tree_registers [[$gate findITerm GCLK] getNet]]] < $::env(BANK_GATE_SHARED)} { lappend small $gate }
    }
    if {[llength $small] < 2} continue
    set root_net [dict get $gate_trees $port]
    set root_gate [[driver_of $root_net] getInst]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] ${port}_small_banks]
    set net [odb::dbNet_create $block ${port}_small_banks]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    lassign [$root_gate getLocation] x y
    $buffer setLocation $x [expr {$y - [[$root_gate getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    foreach gate $small {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $net
    }
    puts "cts: [llength $small] bank gates of $port under $::env(BANK_GATE_SHARED) registers on ${port}_small_banks"
}
# Drive the branches of a root gate other than its core tree from one buffer beside the gate
# The decoder's root gate drove the core tree's first buffer, the satellites' shared buffer, two direct
# chains, the small banks' buffer, the column gate and the late chains' buffer: 0.073 pF, 0.37 ns of
# slew and 0.60 ns from its clock pin, on every path of the domain (run 25 build B's finished layout,
# where the decoder's latest register stood at 3.563 ns against 3.5). Those branches get delay stages
# or long chains after this anyway, so one stage more costs them little.
# The satellites' shared buffer, which drove 19 chains and took 0.56 ns there, is split so that none
# drives more than CTS_SATELLITE_SHARED of them.
foreach port $::env(CTS_BRANCH_PORTS) {
    set root_net [dict get $gate_trees $port]
    set root_gate [[driver_of $root_net] getInst]
    set loads {}
    foreach iterm [$root_net getITerms] {
        if {![$iterm isInputSignal] || [string match clkbuf_0_* [[$iterm getInst] getName]]} continue
        lappend loads $iterm
    }
    if {[llength $loads] < 2} continue
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] ${port}_branches]
    set net [odb::dbNet_create $block ${port}_branches]
    $net setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm X] connect $net
    lassign [$root_gate getLocation] x y
    $buffer setLocation $x [expr {$y + 2 * [[$root_gate getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    puts "cts: [llength $loads] branches of $port's root gate on ${port}_branches"
}
dict for {port gated_net} $gate_trees {
    set shared [$block findInst [$gated_net getName]_satellites]
    if {$shared eq "NULL"} continue
    set chains {}
    foreach iterm [[[$shared findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend chains $iterm }
    }
    set parts [expr {int(ceil([llength $chains] / double($::env(CTS_SATELLITE_SHARED))))}]
    for {set part 1} {$part < $parts} {incr part} {
        set name [$gated_net getName]_satellites_part$part
        set buffer [odb::dbInst_create $block [$shared getMaster] $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$shared findITerm A] getNet]
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}[$shared getLocation]
        $buffer setPlacementStatus PLACED
        # Every parts-th chain, so that each buffer's chains leave in all directions
        for {set index $part} {$index < [llength $chains]} {incr index $parts} {
            set iterm [lindex $chains $index]
            $iterm disconnect
            $iterm connect $net
        }
    }
    puts "cts: [llength $chains] chains of [$gated_net getName]_satellites on $parts buffers"
}
legalize

# Delay the satellites of each gated tree to its core's mean arrival
# A chain's length follows its distance alone, so most satellites came about 0.4 ns ahead of the core
# (run 12's database). A buffer goes ahead of a chain while it stands more than CTS_SATELLITE_LAG early.
estimate_parasitics -placement
dict for {port gated_net} $gate_trees {
    set prefix [$gated_net getName]_satellite
    set core [spread_sample [tree_registers $gated_net ${prefix}*] 400]
    if {![llength $core]} continue
    set target [mean_arrival $core]
    foreach inst [$block getInsts] {
        if {![string match ${prefix}*_stage1 [$inst getName]]} continue
        set satellite [string range [$inst getName] 0 end-7]
        set registers [tree_registers [[$inst findITerm X] getNet]]
        if {![llength $registers]} continue
        # Move a late satellite's chain from the buffer that the nearer chains share to one of its own kind
        # That buffer drove 42 loads (0.25 pF, 0.62 ns), and four satellites behind it stood 0.2 to 0.3 ns
        # after their core in a trial of the reset branch. Moved to the gate itself, their chains loaded
        # the gate and made the whole core tree later. The late chains' buffer shares the input of that
        # buffer. On the root gate's net instead, with CTS_SATELLITE_LATE at 0.1 ns (run 26 build T2),
        # it loaded the gate: the core came 0.1 ns later and the latest chain no earlier, and the
        # decoder's skew on the finished layout rose from 0.596 to 0.662 ns.
        set shared [$block findInst [$gated_net getName]_satellites]
        set direct ""
        set feed [[driver_of [[$inst findITerm A] getNet]] getInst]
        if {$shared ne "NULL" && [mean_arrival $registers] > $target + $::env(CTS_SATELLITE_LATE)
                && [string match [$gated_net getName]_satellites* [$feed getName]]
                && ![string match *_late [$feed getName]]} {
            set late [$block findInst [$gated_net getName]_satellites_late]
            if {$late eq "NULL"} {
                set late [odb::dbInst_create $block [$shared getMaster] [$gated_net getName]_satellites_late]
                set late_net [odb::dbNet_create $block [$gated_net getName]_satellites_late]
                $late_net setSigType CLOCK
                [$late findITerm A] connect [[$shared findITerm A] getNet]
                [$late findITerm X] connect $late_net
                $late setLocation {*}[$shared getLocation]
                $late setPlacementStatus PLACED
            }
            [$inst findITerm A] disconnect
            [$inst findITerm A] connect [[$late findITerm X] getNet]
            estimate_parasitics -placement
            set direct ", moved to the late chains' buffer"
        }
        set added 0
        set first $inst
        while {[mean_arrival $registers] < $target - $::env(CTS_SATELLITE_LAG) && $added < 3} {
            set input [[$first findITerm A] getNet]
            set delay [odb::dbInst_create $block [$first getMaster] ${satellite}_delay[incr added]]
            set net [odb::dbNet_create $block ${satellite}_delay$added]
            $net setSigType CLOCK
            [$first findITerm A] disconnect
            [$first findITerm A] connect $net
            [$delay findITerm A] connect $input
            [$delay findITerm X] connect $net
            $delay setLocation {*}[$first getLocation]
            $delay setPlacementStatus PLACED
            set first $delay
            estimate_parasitics -placement
        }
        puts [format "cts: %s at %.3f ns against its core's %.3f ns after %d delay stages%s" \
            $satellite [mean_arrival $registers] $target $added $direct]
    }
}

# Delay each bank gate's subtree to its domain's mean arrival
# A bank's subtree covers less than its domain's tree and has fewer levels. In each round, a stage of
# CTS_ROOT_BUFFER goes in at the output of every gate whose bank stands more than CTS_SATELLITE_LAG early.
estimate_parasitics -placement
set bank_state {}
dict for {port gates} $bank_gates {
    set target [mean_arrival [spread_sample [tree_registers [dict get $gate_trees $port]] 400]]
    foreach gate $gates {
        set registers [tree_registers [[$gate findITerm GCLK] getNet]]
        if {![llength $registers]} { error "bank gate [$gate getName] clocks no register" }
        dict set bank_state $gate [list $target $registers [[$gate findITerm GCLK] getNet] 0]
    }
}
for {set round 0} {$round < $::env(BANK_GATE_STAGES)} {incr round} {
    set added 0
    dict for {gate state} $bank_state {
        lassign $state target registers net stages
        if {[mean_arrival $registers] >= $target - $::env(CTS_SATELLITE_LAG)} continue
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] [$gate getName]_delay[incr stages]]
        set output [odb::dbNet_create $block [$gate getName]_delay$stages]
        $output setSigType CLOCK
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { $iterm disconnect; $iterm connect $output }
        }
        [$delay findITerm A] connect $net
        [$delay findITerm X] connect $output
        $delay setLocation {*}[$gate getLocation]
        $delay setPlacementStatus PLACED
        dict set bank_state $gate [list $target $registers $output $stages]
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
dict for {gate state} $bank_state {
    lassign $state target registers net stages
    puts [format "cts: bank gate %s, %d registers at %.3f ns against the domain's %.3f ns after %d delay stages" \
        [$gate getName] [llength $registers] [mean_arrival $registers] $target $stages]
}

# Bring each domain's always-on registers back level with its gated ones
# The builder delayed them by a chain of buffers to the gated tree's depth, which is now shorter:
# bypass stages of that chain while they stand more than about half a stage late. The deepest stage
# goes first, so that the root net, which also drives the root gate, keeps its load: taking the first
# stage put the next one's input on that net and made the whole gated decoder tree 28 ps later in a
# trial of run 22's placement.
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
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {__clkbuf} [[$inst getMaster] getName]]} continue
                set output [[$inst findITerm X] getNet]
                set loads [lmap load [$output getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
                if {[llength $loads] == 1 && [regexp {__clkbuf} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    set stage $inst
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

# Start each fast domain's reset tree with a buffer
# The tree's select gate sits by the synchronizer, and the domain's flops beside it took the release
# straight from that gate, 0.02 ns short of removal at ff in a trial of this layout; hold repair does
# not repair removal.
foreach control {u_sample_control u_decoder_control} {
    set select [$block findInst $control.u_reset_sync.u_domain_select.u_select]
    if {$select eq "NULL"} { error "no reset tree select gate in $control" }
    set net [[$select findITerm X] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(RESET_ROOT_BUFFER)] ${control}_reset_root_buffer]
    set output [odb::dbNet_create $block ${control}_reset_root]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[$select getLocation]
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement

# Clock each fast domain's reset synchronizer no earlier than its latest port register
# The port registers take their clears from a short branch, so the release reaches them soon after the
# synchronizer's edge, and the synchronizer by its pin sits near the root. Clocked ahead of the port
# registers, it would fail their removal check at ff, and the hold repair's delay on that branch would
# then slow the reset's assertion too. The stages go between the synchronizer's clock pins and their leaf.
# Stages go in while the synchronizer stands more than SYNC_CLOCK_LAG ahead of its latest port register
# at ss here, and after repair (below) while removal from it at ff has less than SYNC_REMOVAL_MARGIN.
proc add_sync_stage {block control sync_pins stages} {
    set first [[$block findInst [lindex [split [lindex $sync_pins 0] /] 0]] findITerm CLK]
    set net [$first getNet]
    lassign [$first getAvgXY] - x y
    if {$stages == 0} {
        # Take the synchronizer off its shared leaf onto a net of its own
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SYNC_DELAY_BUFFER)] ${control}_sync_clock1_buffer]
        set output [odb::dbNet_create $block ${control}_sync_clock1]
        $output setSigType CLOCK
        foreach pin $sync_pins {
            set iterm [[$block findInst [lindex [split $pin /] 0]] findITerm CLK]
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    } else {
        drive_loads $net ${control}_sync_clock[expr {$stages + 1}] $x $y $::env(SYNC_DELAY_BUFFER)
    }
    estimate_parasitics -placement
    if {$stages >= 24} { error "the reset synchronizer of $control does not reach its port registers' clock arrival" }
    return [expr {$stages + 1}]
}
proc sync_removal_slack {control} {
    set slack Inf
    set from [get_pins $control.u_reset_sync.stage2*/CLK]
    foreach path [find_timing_paths -from $from -to [all_registers -async_pins] -path_delay min \
            -corner ff_n40C_1v95 -group_path_count 1 -endpoint_path_count 1] {
        set slack [expr {min($slack, [get_property $path slack])}]
    }
    if {$slack == Inf} { error "no removal path from the reset synchronizer of $control" }
    return $slack
}
estimate_parasitics -placement
set sync_stages {}
foreach {port control} {clk_sample u_sample_control clk_decoder u_decoder_control} {
    set sync_pins {}
    foreach inst [$block getInsts] {
        if {[string match $control.u_reset_sync.stage* [$inst getName]]} { lappend sync_pins "[$inst getName]/CLK" }
    }
    set port_pins [port_register_clock_pins $control]
    if {[llength $sync_pins] != 2 || ![llength $port_pins]} { error "no reset synchronizer or port registers found for $control" }
    set target [tcl::mathfunc::max {*}[lmap pin $port_pins { get_property [get_pins $pin] arrival_max_rise }]]
    set stages 0
    while {[mean_arrival $sync_pins] < $target - [dict get $::env(SYNC_CLOCK_LAG) $control]} {
        set stages [add_sync_stage $block $control $sync_pins $stages]
    }
    dict set sync_stages $control [list $sync_pins $stages]
    puts [format "cts: %s reset synchronizer at %.3f ns after %d delay stages, its latest port register at %.3f ns" \
        $control [mean_arrival $sync_pins] $stages $target]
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
report_stage_timing 6_cts_tree

# Hold reset release to RESET_RELEASE_NS in this session only, so that repair sizes the reset trees
# The specification allows 6 ns from the synchronizer's clock edge to every flop; the rest is left
# for routed wires. The recovery check that this bound replaces is looser.
set_flow_bound RESET_RELEASE_NS $::env(RESET_RELEASE_NS) [get_cells {*u_reset_sync.stage2*}] [all_registers -async_pins]
bound_reset_assertion

# Repair setup at the slow corner and hold at the fast one
repair_design_margin
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Give each satellite buffer fed over a long hop a diode at its input, and fix the chains in place once legal
# Global route put satellite 4's first 840 um hop on met3 (880 um of guides, 134 on met1), but antenna
# repair gave that net a diode and rerouted it with 17,314 others, on met1 and met2, round a RAM row:
# 2.3 mm of wire, 0.428 pF and 1.84 ns for the hop in run 13. A diode that stands from the start keeps the
# hops within the rule, and fixed buffers keep legalization from moving their pins, so that no later
# repair has cause to route a hop again. Inputs whose nets span less than CTS_SATELLITE_DIODE_SPAN
# carry no piece of one layer long enough to break the rule, and get none.
set chain_cells {}
set fixed 0
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
set dbu [$block getDefUnits]
foreach net_name $::env(CTS_SATELLITE_NETS) {
    foreach inst [$block getInsts] {
        if {![string match ${net_name}_satellite* [$inst getName]]} continue
        if {![regexp {__clkbuf} [[$inst getMaster] getName]]} continue
        lappend chain_cells $inst
        incr fixed
        set xs {}
        set ys {}
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            lassign [$iterm getAvgXY] - x y
            lappend xs $x
            lappend ys $y
        }
        set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$span < $::env(CTS_SATELLITE_DIODE_SPAN)} continue
        set diode [odb::dbInst_create $block $diode_master [$inst getName]_diode]
        lassign [$inst getLocation] x y
        $diode setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect [[$inst findITerm A] getNet]
        lappend chain_cells $diode
    }
}
legalize
foreach inst $chain_cells { $inst setPlacementStatus FIRM }
puts "cts: $fixed satellite buffers fixed in place, [expr {[llength $chain_cells] - $fixed}] of them with a diode at their input"

# Clock each fast reset synchronizer later while removal from it at ff has less than SYNC_REMOVAL_MARGIN
# The corners do not scale alike: with the always-on leaves split, a decoder synchronizer 9 ps after
# its latest port register at ss stood 157 ps ahead of it at ff, 0.007 ns of removal, in a trial of
# run 22's placement. Repair's buffers on the short branch move removal by tens of picoseconds either
# way, and legalization after repair moved it from 0.078 to 0.007 ns in another trial, so it is
# measured on the legal placement.
estimate_parasitics -placement
dict for {control entry} $sync_stages {
    lassign $entry sync_pins stages
    set before [sync_removal_slack $control]
    set added 0
    while {[sync_removal_slack $control] < $::env(SYNC_REMOVAL_MARGIN)} {
        set stages [add_sync_stage $block $control $sync_pins $stages]
        incr added
    }
    if {$added} { legalize; estimate_parasitics -placement }
    puts [format "cts: %s reset synchronizer removal at ff %.3f ns after repair, %.3f ns after %d more delay stages, clock at %.3f ns" \
        $control $before [sync_removal_slack $control] $added [mean_arrival $sync_pins]]
}


estimate_parasitics -placement
report_stage_timing 6_cts
stage_summary 6_cts
write_db $::env(BUILD_DIR)/6_cts.odb
