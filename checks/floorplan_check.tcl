# Floorplan check of cmmb_sync

set database $::env(CHECK_DB)
puts "floorplan check of $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc result {ok name detail} {
    global failures
    puts [format "%-5s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDefUnits])}] }

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Read the settings that the floorplan must follow
foreach file [glob flow/*.mk] {
    set settings [open $file]
    while {[gets $settings line] >= 0} {
        if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> key value]} { set setting($key) $value }
    }
    close $settings
}

# Derive the L: the die's box less its north-east quarter, the core inset by the margins
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]
set core_notch_x [expr {$notch_x - $margin_x}]
set core_notch_y [expr {$notch_y - $margin_y}]
set core_area [expr {[um [$core dx]] * [um [$core dy]] - [um [expr {[$core xMax] - $core_notch_x}]] * [um [expr {[$core yMax] - $core_notch_y}]]}]
result [expr {![[$block getDieAreaPolygon] isRect] && abs(2.0 * $width - 3.0 * $height) <= 3.0 * 2 * 2720}] "outline" \
    [format "%.2f x %.2f um, an L less the north-east %.2f x %.2f um" [um $width] [um $height] [um [expr {$width / 2}]] [um [expr {$height / 2}]]]

# Utilization: netlist cells, taps and macros over the L's core
set start_area 0.0
set placed_area 0.0
set macros {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]

    # Skip the fill and decap cells of a routed database
    if {[$master isFiller] || [string match *decap* [$master getName]]} continue
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set placed_area [expr {$placed_area + $area}]
    if {[$inst getSourceType] ne "TIMING"} { set start_area [expr {$start_area + $area}] }
    if {[$master isBlock]} { lappend macros $inst }
    if {[regexp {^sky130_fd_sc_hd__df} [$master getName]]} { incr plain_flops }
}
set start [expr {100.0 * $start_area / $core_area}]
set placed [expr {100.0 * $placed_area / $core_area}]
result [expr {abs($start - $setting(CORE_UTILIZATION)) <= 1.5}] "utilization" \
    [format "%.2f%% at the start (target %s%%), %.2f%% with repair buffers, core %.0f um2" $start $setting(CORE_UTILIZATION) $placed $core_area]

# Macros: ten, each N, S, FN or FS, fixed, inside the L and out of the notch
result [expr {[llength $macros] == 10}] "macro count" "[llength $macros] RAMs"
foreach inst $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set in_notch [overlaps $box $core_notch_x $core_notch_y [$core xMax] [$core yMax]]
    set ok [expr {$orient in {R0 R180 MY MX} && $inside && !$in_notch && [$inst isFixed] && [$box xMin] % 5 == 0 && [$box yMin] % 5 == 0}]
    result $ok "macro [$inst getName]" [format "%s at (%.2f, %.2f)%s%s" \
        [dict get {R0 N R180 S MY FN MX FS R90 E R270 W MXR90 FE MYR90 FW} $orient] [um [$box xMin]] [um [$box yMin]] \
        [expr {$inside ? "" : ", outside the core"}] [expr {$in_notch ? ", in the notch" : ""}]]
}

# Channels: at least MACRO_CHANNEL between any two RAMs
set narrowest 1e9
set narrowest_pair ""
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
        set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
        set gap [um [expr {max($gap_x, $gap_y)}]]
        if {$gap < $narrowest} {
            set narrowest $gap
            set narrowest_pair "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
        }
    }
}
result [expr {$narrowest >= $setting(MACRO_CHANNEL)}] "channels" [format "narrowest %.1f um, between %s" $narrowest $narrowest_pair]

# Pins: each interface on its own edge
set edges {
    smp_* west fft_* west est_* west clk_sample west rst_sample_n west
    sb_* notch clk_decoder notch
    rst_decoder_n south byte_* south ring_* south pm_* south scan_* south clk_ring south rst_ring_n south
}
set misplaced {}
set in_notch {}
set pin_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    incr pin_count
    set edge ""
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == $notch_y && [$box xMin] >= $notch_x} {
        set edge notch
    }
    set wanted ""
    foreach {pattern side} $edges {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    if {$edge ne $wanted} { lappend misplaced "$name ($edge, not $wanted)" }
    if {[overlaps $box $notch_x $notch_y [$die xMax] [$die yMax]]} { lappend in_notch $name }
    set centre($name) [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
result [expr {![llength $misplaced]}] "pin sides" "$pin_count pins, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
lassign $centre(clk_sample) x y
set offset [um [expr {abs($y - ($notch_y + [$die yMax]) / 2)}]]
result [expr {$offset <= 50}] "clk_sample" [format "%.1f um from the middle of the sample region's edge" $offset]
lassign $centre(clk_decoder) x y
set offset [um [expr {$x - $notch_x}]]
result [expr {$offset >= 0 && $offset <= 50}] "clk_decoder" [format "%.1f um east of the inner corner" $offset]

# Nothing in the notch: no rows, no pins
set rows_in_notch 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $notch_x $notch_y [$die xMax] [$die yMax]]} { incr rows_in_notch }
}
result [expr {!$rows_in_notch && ![llength $in_notch]}] "notch" "$rows_in_notch rows, [llength $in_notch] pins"

# Routing layers: signals on met1 to met4, met5 for power only
set top_signal [[[$block getDataBase] getTech] findLayer $setting(MAX_ROUTING_LAYER)]
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > [$top_signal getRoutingLevel]} { lappend high_pins [$bterm getName] }
        }
    }
}
set layers_ok [expr {$setting(MIN_ROUTING_LAYER) eq "met1" && $setting(MAX_ROUTING_LAYER) eq "met4" && ![llength $high_pins]}]
result $layers_ok "routing layers" "signals $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), [llength $high_pins] pins above"

# Scan: every flop is a scan flop
result [expr {$plain_flops == 0}] "scan flops" "$plain_flops flops without scan"

if {$failures} {
    puts "floorplan check: $failures FAILED"
    exit 1
}
puts "floorplan check: all passed"
