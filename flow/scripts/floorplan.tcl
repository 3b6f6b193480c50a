# Floorplan of cmmb_sync

source flow/scripts/setup.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set report [open $::env(BUILD_DIR)/reports/floorplan.txt w]

# Swap every flop for its scan twin
# Each scan input loops back to its own flop until the chains are stitched after placement.
set swapped 0
set unit_cells {}
set unit_area {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_\d)$} $name -> base]} continue
    set scan_master [$db findMaster sky130_fd_sc_hd__s$base]
    if {$scan_master eq "NULL"} { error "no scan twin for $name" }
    set inst_name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set pins [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block "${inst_name}_scan_loop"]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name]
    dict set pins SCD [dict get $pins Q]
    dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
    dict set scan_flops $inst_name $inst
    incr swapped
}

# Drive the scan enables through a two-level buffer tree
# Buffers and nets take different names, so that netlists and parasitics keep them apart.
# Flops are grouped in name order, so each leaf buffer serves registers of one module,
# which placement keeps together. A single net of one pin per flop would stall repair.
set buffer [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set leaves {}
set group {}
set names [lsort -dictionary [dict keys $scan_flops]]
foreach name $names {
    lappend group [dict get $scan_flops $name]
    if {[llength $group] == $::env(SCAN_ENABLE_FANOUT) || $name eq [lindex $names end]} {
        set leaf [odb::dbInst_create $block $buffer "scan_enable_leaf_buffer[llength $leaves]"]
        set net [odb::dbNet_create $block "scan_enable_leaf[llength $leaves]"]
        [$leaf findITerm X] connect $net
        foreach flop $group { [$flop findITerm SCE] connect $net }
        lappend leaves $leaf
        set group {}
    }
}
set scan_enable [$block findNet scan_en]
set branches 0
for {set first 0} {$first < [llength $leaves]} {incr first $::env(SCAN_ENABLE_FANOUT)} {
    set branch [odb::dbInst_create $block $buffer "scan_enable_branch_buffer$branches"]
    set net [odb::dbNet_create $block "scan_enable_branch$branches"]
    [$branch findITerm A] connect $scan_enable
    [$branch findITerm X] connect $net
    foreach leaf [lrange $leaves $first [expr {$first + $::env(SCAN_ENABLE_FANOUT) - 1}]] { [$leaf findITerm A] connect $net }
    incr branches
}
puts $report "scan enable tree: $branches branch and [llength $leaves] leaf buffers"
puts $report "scan flops: $swapped"

# Sum the areas that the core must hold, and count cells by unit from their hierarchical names
# Units sit at the top level, or one level down inside the two domain wrappers.
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set path [split [$inst getName] .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
    if {$unit in $::env(DOMAIN_WRAPPERS) && [llength $path] > 2} { set unit [join [lrange $path 0 1] .] }
    dict incr unit_cells $unit
    dict set unit_area $unit [expr {([dict exists $unit_area $unit] ? [dict get $unit_area $unit] : 0.0) + $area}]
}
set units [open $::env(BUILD_DIR)/reports/units.txt w]
puts $units [format "%-36s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $unit_cells]] {
    puts $units [format "%-36s %8d %10.0f" $unit [dict get $unit_cells $unit] [dict get $unit_area $unit]]
}
puts $units [format "%-36s %8d %10.0f" total [tcl::mathop::+ {*}[dict values $unit_cells]] $cell_area]
close $units

# Estimate the taps: one per 2 x TAP_DISTANCE of row
set tap [$db findMaster $::env(TAP_CELL)]
set site_height [expr {[$tap getHeight] / double($dbu)}]
set tap_share [expr {[$tap getWidth] / double($dbu) / (2 * $::env(TAP_DISTANCE))}]
set target [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_needed [expr {($cell_area + $macro_area * (1 - $tap_share)) / ($target - $tap_share)}]

# Size the L: a 3:2 die less its north-east quarter, the core inset by the margins
# The height steps by two rows and the width by two sites, so both arms hold whole rows.
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set site_width [expr {[[$tap getSite] getWidth] / double($dbu)}]
set step_y [expr {2 * $site_height}]
set step_x [expr {2 * $site_width}]
set die_height [expr {$step_y * ceil(2 * ($margin_y + $margin_y) / $step_y)}]
while 1 {
    set die_width [expr {$step_x * round(1.5 * $die_height / $step_x)}]
    set core_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $die_width * $die_height / 4}]
    if {$core_area >= $core_needed} break
    set die_height [expr {$die_height + $step_y}]
}
set half_width [expr {$die_width / 2}]
set half_height [expr {$die_height / 2}]
set x0 $margin_x
set y0 $margin_y
set x1 [expr {$die_width - $margin_x}]
set y1 [expr {$die_height - $margin_y}]
set notch_x [expr {$half_width - $margin_x}]
set notch_y [expr {$half_height - $margin_y}]

# Build die and core as polygons, with rows only inside the L
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width 0 $die_width $half_height $half_width $half_height $half_width $die_height 0 $die_height] \
    -core_area [list $x0 $y0 $x1 $y0 $x1 $notch_y $notch_x $notch_y $notch_x $y1 $x0 $y1]
source $::env(PLATFORM_DIR)/make_tracks.tcl

puts $report [format "cell area %.0f um2, macro area %.0f um2, core needed %.0f um2" $cell_area $macro_area $core_needed]
puts $report [format "die %.2f x %.2f um less the north-east %.2f x %.2f um" $die_width $die_height $half_width $half_height]
puts $report [format "core L %.0f um2, south arm %.2f um high, west arm %.2f um wide" $core_area [expr {$notch_y - $y0}] [expr {$notch_x - $x0}]]

# Sort the macros by role
proc macros_matching {macros pattern count} {
    set found {}
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} { dict set found [$inst getName] $inst }
    }
    if {[dict size $found] != $count} { error "expected $count macros matching $pattern, found [dict size $found]" }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $found]] { lappend sorted [dict get $found $name] }
    return $sorted
}
set sync_ram [macros_matching $macros $::env(SYNC_RAM) 1]
set posterior [macros_matching $macros $::env(POSTERIOR_RAMS) 4]
set check [macros_matching $macros $::env(CHECK_RAMS) 5]
set master [[lindex $macros 0] getMaster]
set ram_width [expr {[$master getWidth] / double($dbu)}]
set ram_height [expr {[$master getHeight] / double($dbu)}]

# Snap a RAM's top edge to 0.8 um above a multiple of 6.9 um, where global routing passes its pins
proc ram_bottom {top height} {
    set top [expr {6.9 * round(($top - 0.8) / 6.9) + 0.8}]
    return [expr {$top - $height}]
}

# Place one RAM by its lower-left corner and fix it
proc place_ram {inst x y orient} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient [dict get {N R0 S R180 FN MY FS MX} $orient]
    $inst setLocation [expr {round($x * $dbu / 5) * 5}] [expr {round($y * $dbu / 5) * 5}]
    $inst setPlacementStatus FIRM
}

# Share the south arm's height: bottom channel, lower row, middle channel, upper row, top channel
set spare [expr {$notch_y - $y0 - 2 * $ram_height}]
set lower_y [ram_bottom [expr {$y0 + 0.3 * $spare + $ram_height}] $ram_height]
set upper_y [ram_bottom [expr {$lower_y + 2 * $ram_height + 0.4 * $spare}] $ram_height]
set bottom_channel [expr {$lower_y - $y0}]
set middle_channel [expr {$upper_y - $lower_y - $ram_height}]
set top_channel [expr {$notch_y - $upper_y - $ram_height}]

# Share the width: five RAMs in the upper row, flush with both core edges
set column_channel [expr {($x1 - $x0 - 5 * $ram_width) / 4}]
foreach channel [list $bottom_channel $middle_channel $top_channel $column_channel] {
    if {$channel < $::env(MACRO_CHANNEL)} { error [format "RAM channel %.1f um is under %s um" $channel $::env(MACRO_CHANNEL)] }
}
set pitch [expr {$ram_width + $column_channel}]
puts $report [format "RAM channels: bottom %.1f, middle %.1f, top %.1f, between columns %.1f um" \
    $bottom_channel $middle_channel $top_channel $column_channel]

# Check-state block in the south-west quarter
# The west column is mirrored so that both columns turn port 0's address face to the channel between them.
lassign $check check0 check1 check2 check3 check4
place_ram $check0 $x0 $upper_y S
place_ram $check1 [expr {$x0 + $pitch}] $upper_y FS
place_ram $check2 $x0 $lower_y FN
place_ram $check3 [expr {$x0 + $pitch}] $lower_y N

# Fifth check-state RAM in the lower row, between the blocks
# The upper row keeps its middle column free: every net between the decoder and the notch edge, the
# west arm or the upper row's write faces crosses that row, and four channels of one column's width
# overflowed at global route.
place_ram $check4 [expr {$x0 + 2 * $pitch}] $lower_y N

# Posterior block in the south-east quarter, read faces towards the middle channel
lassign $posterior posterior0 posterior1 posterior2 posterior3
place_ram $posterior0 [expr {$x0 + 3 * $pitch}] $lower_y N
place_ram $posterior1 [expr {$x0 + 4 * $pitch}] $lower_y N
place_ram $posterior2 [expr {$x0 + 3 * $pitch}] $upper_y FS
place_ram $posterior3 [expr {$x0 + 4 * $pitch}] $upper_y FS

# Sync RAM in the north-west quarter, unturned, port 0's corner towards the west pins
set sync_x [expr {$x0 + 0.08 * ($notch_x - $x0)}]
set sync_y [ram_bottom [expr {$notch_y + 0.15 * ($y1 - $notch_y) + $ram_height}] $ram_height]
place_ram $sync_ram $sync_x $sync_y N

foreach inst $macros {
    set box [$inst getBBox]
    puts $report [format "%-48s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Put each fast domain's root gate at the centre of its region, fixed through global placement
# Detailed placement legalizes them beside the taps. The sample region is the west arm above the south arm; the decoder region is the south arm, whose
# middle channel between the RAM rows holds its centre. Left to placement, the gates went to the
# edges of their regions, and the trees grew by up to a millisecond of wire. Each gate's always-on
# part follows it through placement; the reset synchronizers are held by their pins further down.
proc place_gate {pattern x y} {
    set dbu [[ord::get_db_block] getDefUnits]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *sdlclkp* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one root gate matching $pattern, found [llength $found]" }
    set inst [lindex $found 0]
    set x [expr {$::x0 + 0.46 * round(($x - $::x0) / 0.46)}]
    set y [expr {$::y0 + 2.72 * round(($y - $::y0) / 2.72)}]

    # Take the orientation of the row below the gate
    # A gate left at R0 in a flipped row has its rails the wrong way up, and its supply pins reach no rail.
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == round($y * $dbu)} {
            $inst setOrient [$row getOrient]
            break
        }
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    return [$inst getName]
}
set sample_gate [place_gate *sample_control* [expr {($x0 + $notch_x) / 2}] [expr {($notch_y + $y1) / 2}]]
set decoder_gate [place_gate *decoder_control* $half_width [expr {$lower_y + $ram_height + $middle_channel / 2}]]
puts $report "root gates: $sample_gate and $decoder_gate at their regions' centres"

# Cut rows around the RAMs and add taps
# Rows stop a gcell short of the RAMs' pin faces: the router gives the gcell row that holds a RAM's edge
# no vertical capacity, and cells placed in it overflowed global route by one track each.
tapcell -tapcell_master $::env(TAP_CELL) -distance $::env(TAP_DISTANCE) \
    -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width 14

# Stack each domain's register-bank gates beside its root gate, fixed through global placement
# A bank gate takes its clock straight from the root gate, so its subtree starts level with the
# domain's first tree buffer; columns of BANK_GATE_COLUMN gates stand east of the root gate. They go in
# after the taps: placed before them, the column kept the taps out of its rows, and seven cells beside it
# stood over 15 um from a tap. Detailed placement legalizes them beside the taps.
foreach {root unit} [list $sample_gate u_sample. $decoder_gate u_decoder.] {
    set root_inst [$block findInst $root]
    lassign [$root_inst getLocation] root_x root_y
    set width [[$root_inst getMaster] getWidth]
    set height [[$root_inst getMaster] getHeight]
    set index 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]] || ![string match $unit* [$inst getName]]} continue
        set column [expr {$index / $::env(BANK_GATE_COLUMN) + 1}]
        set row [expr {$index % $::env(BANK_GATE_COLUMN) - $::env(BANK_GATE_COLUMN) / 2}]
        set x [expr {$root_x + $column * ($width + round(0.92 * $dbu))}]
        set y [expr {$root_y + $row * $height}]
        foreach site_row [$block getRows] {
            set box [$site_row getBBox]
            if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} { $inst setOrient [$site_row getOrient] }
        }
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr index
    }
    puts $report "bank gates: $index beside $root"
}

# Spread a group of pins evenly along one edge
# West-edge pins are met3; south and notch-edge pins are met2.
proc place_pin_group {names edge start end} {
    set count [llength $names]
    if {!$count} { error "no pins for the $edge edge between $start and $end" }
    set step [expr {($end - $start) / double($count)}]
    set index 0
    foreach name $names {
        set along [expr {$start + ($index + 0.5) * $step}]
        switch $edge {
            west {
                set y [expr {0.34 + 0.68 * round(($along - 0.34) / 0.68)}]
                place_pin -pin_name $name -layer met3 -location [list 1.0 $y] -pin_size {2.0 0.3}
            }
            default {
                set x [expr {0.23 + 0.46 * round(($along - 0.23) / 0.46)}]
                set y [expr {$edge eq "south" ? 1.0 : $::half_height - 1.0}]
                place_pin -pin_name $name -layer met2 -location [list $x $y] -pin_size {0.28 2.0}
            }
        }
        incr index
    }
}

# Select ports by pattern, bus bits in order
proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
        }
    }
    return [lsort -dictionary -unique $names]
}

# West edge: sample and FFT ports, clk_sample at the middle of the sample region, then the estimates
# The estimate pins are packed at EST_PIN_PITCH with rst_sample_n among them, so that the reset's branch
# to their registers stays short.
set sample_middle [expr {($half_height + $die_height) / 2}]
set west_low [ports smp_* fft_*]
set estimates [ports est_*]
set west_high [linsert $estimates [expr {[llength $estimates] / 2}] rst_sample_n]
set step [expr {($sample_middle - $half_height - 20) / ([llength $west_low] + 1)}]
set est_pitch $::env(EST_PIN_PITCH)
place_pin_group $west_low west [expr {$sample_middle - $step * ([llength $west_low] + 0.5)}] [expr {$sample_middle - $step / 2}]
place_pin_group clk_sample west [expr {$sample_middle - $step / 2}] [expr {$sample_middle + $step / 2}]
place_pin_group $west_high west [expr {$sample_middle + $step / 2}] [expr {$sample_middle + $step / 2 + $est_pitch * [llength $west_high]}]

# Notch edge: clk_decoder by the inner corner, then the slot buffer
place_pin_group clk_decoder notch [expr {$half_width + 10}] [expr {$half_width + 30}]

# Place the slot-buffer pins over the upper row's free column, so their nets run straight down to the middle channel
set slot_ports [ports sb_*]
set slot_start [expr {$half_width + 40}]
place_pin_group $slot_ports notch $slot_start [expr {$slot_start + 6 * [llength $slot_ports]}]

# South edge: scan and ring pins under the channels either side of check-state 4, bytes under the posterior block
# Their nets then rise through those channels rather than over the lower row.
set ring_ports [ports pm_* rst_ring_n clk_ring ring_*]
set scan_ports [ports scan_*]
set scan_channel [expr {$x0 + 2 * $pitch - $column_channel}]
set ring_channel [expr {$x0 + 3 * $pitch - $column_channel}]
place_pin_group $scan_ports south [expr {$scan_channel + 5}] [expr {$scan_channel + $column_channel - 5}]
place_pin_group $ring_ports south [expr {$ring_channel + 5}] [expr {$ring_channel + $column_channel - 5}]
# rst_decoder_n sits among the byte pins, whose budget leaves its assertion the least time
set byte_ports [ports byte_*]
set byte_ports [linsert $byte_ports [expr {[llength $byte_ports] / 2}] rst_decoder_n]
set byte_start [expr {$x0 + 3 * $pitch + 40}]
place_pin_group $byte_ports south $byte_start [expr {$byte_start + 10 * [llength $byte_ports]}]

# Keep every layer out of the notch
set notch [list [expr {round($half_width * $dbu)}] [expr {round($half_height * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$notch
}
odb::dbBlockage_create $block {*}$notch

# Keep logic out of the channels between side-by-side RAMs; repair buffers may still go there
foreach {y columns} [list $lower_y {0 1 2 3} $upper_y {0 3}] {
    foreach column $columns {
        set left [expr {$x0 + $column * $pitch + $ram_width}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($left * $dbu)}] [expr {round($y * $dbu)}] \
            [expr {round(($left + $column_channel) * $dbu)}] [expr {round(($y + $ram_height) * $dbu)}]]
        $blockage setSoft
    }
}

# Report the starting utilization
set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
        incr taps
        set tap_area [expr {$tap_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts $report [format "taps: %d, %.0f um2" $taps $tap_area]
puts $report [format "utilization: %.2f%% of the L's core" $utilization]
close $report
puts [format "floorplan: die %.2f x %.2f um, utilization %.2f%%" $die_width $die_height $utilization]

write_db $::env(BUILD_DIR)/2_floorplan.odb
