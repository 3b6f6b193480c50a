# Read-back of the hand-off views

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}

# Input arcs must equal the layout's paths up to the model's rounding. An output may read later in the
# model, by at most a port buffer's delay spread over the input slews up to the 1.0 ns limit, at 12 fF.
set input_tolerance_ns 0.001
set output_tolerance_ns {ss_100C_1v60 0.415 tt_025C_1v80 0.333 ff_n40C_1v95 0.279}

proc fail {message} {
    puts "views_readback: $message"
    puts "VIEWS READBACK FAIL"
    exit 1
}

proc progress {message} {
    puts "views_readback: $message"
}

proc environment {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    return $::env($name)
}

# Functional constraints with the boundary that both sides share
# Driving cells stay out, as in the views, and so do derates and path exceptions, which the model
# cannot carry: a bound with -ignore_clock_latency has the latency inside the model's arc. Every port
# delay becomes 0 against the same clock, so that a slack is the path inside the block alone.
proc read_boundary {} {
    set ignored {set_driving_cell set_timing_derate set_false_path set_multicycle_path}
    set ::port_clocks {}
    set ::asynchronous {}
    foreach command $ignored {
        rename ::$command ::sdc_$command
        proc ::$command {args} {}
    }

    # Note the ports that a latency-free bound holds
    rename ::set_max_delay ::sdc_set_max_delay
    proc ::set_max_delay {args} {
        foreach flag {-from -to} {
            set index [lsearch -exact $args $flag]
            if {$index < 0} {
                continue
            }
            foreach object [lindex $args [expr {$index + 1}]] {
                if {[string match *_p_Port $object]} {
                    dict set ::asynchronous [get_full_name $object] 1
                }
            }
        }
    }
    foreach command {set_input_delay set_output_delay} {
        rename ::$command ::sdc_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
            set name [expr {[sta::is_object $clock] ? [get_name $clock] : $clock}]
            foreach port [lindex $args end] {
                dict set ::port_clocks COMMAND [get_full_name $port] $name 1
            }
        }]
    }

    set ::clock_tree_built 1
    read_sdc $::env(SDC)

    foreach command [concat $ignored set_max_delay set_input_delay set_output_delay] {
        rename ::$command {}
        rename ::sdc_$command ::$command
    }
    dict for {command ports} $::port_clocks {
        dict for {name clocks} $ports {
            foreach clock [dict keys $clocks] {
                $command 0.0 -clock [get_clocks $clock] -add_delay [get_ports $name]
            }
        }
    }
}

# Worst setup and hold slack of every signal port's paths, by capturing clock
proc write_figures {stream} {
    foreach name [dict keys $::asynchronous] {
        puts $stream [list asynchronous $name]
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set count 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in $clock_ports} {
            continue
        }
        puts $stream [list port $name $direction]
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        } else {
            set ends [find_timing_paths -to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
        }
        set worst {}
        foreach end $ends {
            set clock [get_property $end endpoint_clock]
            set clock [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
            set key [list $clock [$end min_max]]
            set slack [get_property $end slack]
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
        dict for {key slack} $worst {
            puts $stream [list figure $name {*}$key $slack]
        }
        if {[incr count] % 50 == 0} {
            progress "  $count ports timed"
        }
    }
    progress "  $count ports timed"
}

# Pins, outline and obstructions of the layout
proc session_layout_pins {path} {
    read_db [environment ODB]
    source flow/scripts/lef_outline.tcl
    set block [ord::get_db_block]
    set stream [open $path w]
    puts $stream [list units [$block getDbUnitsPerMicron]]
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        puts $stream [list vertex [$point getX] [$point getY]]
    }
    set die [$block getDieArea]
    puts $stream [list size [$die dx] [$die dy]]
    foreach box [outline_rectangles $block] {
        puts $stream [list outline {*}$box]
    }
    foreach term [$block getBTerms] {
        set use [string map {POWER power GROUND ground} [$term getSigType]]
        set use [expr {$use in {power ground} ? $use : "signal"}]
        puts $stream [list term [$term getName] [string tolower [$term getIoType]] $use]
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                puts $stream [list shape [$term getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    puts $stream end
    close $stream
}

# Pins, outline and obstructions of the abstract
proc session_abstract_pins {path} {
    read_lef -tech [environment TECH_LEF_OVERLAP]
    read_lef [environment VIEWS_LEF]
    set master [[ord::get_db] findMaster [environment DESIGN]]
    if {$master eq "NULL"} {
        fail "the abstract holds no macro [environment DESIGN]"
    }
    set stream [open $path w]
    puts $stream [list units [[ord::get_db_tech] getDbUnitsPerMicron]]
    puts $stream [list size [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
        set use [string tolower [$term getSigType]]
        puts $stream [list term [$term getName] [string tolower [$term getIoType]] $use]
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                puts $stream [list shape [$term getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set kind [expr {[[$box getTechLayer] getType] eq "OVERLAP" ? "outline" : "obstruction $layer"}]
        puts $stream [list {*}$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts $stream end
    close $stream
}

# Boundary timing of the extracted layout at one corner
proc session_layout_timing {corner path} {
    read_db [environment ODB]
    set_thread_count [environment THREADS]
    set sram [dict get [list ss_100C_1v60 [environment SRAM_LIB_RUN_SLOW] tt_025C_1v80 [environment SRAM_LIB] \
        ff_n40C_1v95 [environment SRAM_LIB_RUN_FAST]] $corner]
    read_liberty [environment LIB_DIR]/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram
    read_spef [environment VIEWS_DIR]/[environment DESIGN]_$corner.spef
    read_boundary
    progress "  layout at $corner read"
    set stream [open $path w]
    write_figures $stream
    puts $stream end
    close $stream
}

# Boundary timing of the model at one corner, in a netlist that holds it alone
proc session_model_timing {corner library path} {
    set design [environment DESIGN]
    read_liberty $library
    set cell [get_lib_cells */$design]
    if {[llength $cell] != 1} {
        fail "$library holds no cell $design"
    }
    set stream [open $path w]

    # List the model's pins and gather the buses
    set buses {}
    set singles {}
    set pins [get_lib_pins [get_full_name $cell]/*]
    foreach pin $pins {
        set name [get_name $pin]
        set direction [get_property $pin direction]
        if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base index]} {
            dict lappend buses $base $index
            dict set directions $base $direction
            puts $stream [list pin $name $direction]
        } else {
            lappend singles $name
            dict set directions $name $direction
        }
    }
    foreach name $singles {
        if {![dict exists $buses $name]} {
            puts $stream [list pin $name [dict get $directions $name]]
        }
    }

    # Wrap the model in a netlist with the same port names
    set wrapper [file rootname $path].v
    set netlist [open $wrapper w]
    set ports [dict keys $buses]
    foreach name $singles {
        if {![dict exists $buses $name]} {
            lappend ports $name
        }
    }
    puts $netlist "module ${design}_model ([join $ports {, }]);"
    foreach port $ports {
        set width ""
        if {[dict exists $buses $port]} {
            set indices [dict get $buses $port]
            set width "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $netlist "  [dict get $directions $port] $width$port;"
    }
    puts $netlist "  $design block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
    puts $netlist "endmodule"
    close $netlist
    read_verilog $wrapper
    link_design ${design}_model
    read_boundary
    progress "  model at $corner read"
    write_figures $stream
    puts $stream end
    close $stream
}

# Sessions
if {[info exists ::env(READBACK_SESSION)]} {
    lassign $::env(READBACK_SESSION) kind corner
    switch $kind {
        layout_pins { session_layout_pins $::env(READBACK_RESULTS) }
        abstract_pins { session_abstract_pins $::env(READBACK_RESULTS) }
        layout_timing { session_layout_timing $corner $::env(READBACK_RESULTS) }
        model_timing { session_model_timing $corner $::env(READBACK_LIBRARY) $::env(READBACK_RESULTS) }
    }
    exit 0
}

# Run one session in a process of its own and read back what it wrote
# The model is timed in OpenSTA alone, since OpenROAD reads no netlist without a technology.
# Every line must parse, the file must close with its end line, and a reader's complaint about the
# view itself fails the session, since a LEF or Liberty reader skips what it cannot read.
proc run_session {kind corner results {library ""} {complaint ""}} {
    set ::env(READBACK_SESSION) [list $kind $corner]
    set ::env(READBACK_RESULTS) $results
    set ::env(READBACK_LIBRARY) $library
    file delete $results
    set started [clock seconds]
    set tool [expr {$kind eq "model_timing" ? "sta" : "openroad"}]
    set session [open |[list $tool -no_init -exit [info script] 2>@1] r]
    set log [open [file rootname $results].log w]
    set complaints {}
    while {[gets $session line] >= 0} {
        puts $log $line
        if {[string match "views_readback:*" $line] || [string match {\[ERROR*} $line] || [string match "Error:*" $line]} {
            puts $line
        }
        if {$complaint ne "" && [regexp $complaint $line]} {
            lappend complaints $line
        }
    }
    close $log
    if {[catch {close $session} message]} {
        fail "the $kind session failed: $message"
    }
    unset ::env(READBACK_SESSION)
    if {[llength $complaints]} {
        fail "the $kind session could not read its view: [lindex $complaints 0]"
    }
    if {![file readable $results]} {
        fail "the $kind session wrote no results"
    }
    set stream [open $results]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines end] ne "end"} {
        fail "$results does not end, so the $kind session stopped early"
    }
    set known {units 2 vertex 3 size 3 outline 5 term 4 pin 3 shape 7 obstruction 6 port 3 figure 5
        asynchronous 2}
    set records {}
    foreach line [lrange $lines 0 end-1] {
        if {[catch {llength $line} words] || ![dict exists $known [lindex $line 0]]
                || [dict get $known [lindex $line 0]] != $words} {
            fail "$results: cannot parse '$line'"
        }
        dict lappend records [lindex $line 0] [lrange $line 1 end]
    }
    progress "  [string map {_ " "} $kind] $corner done in [expr {[clock seconds] - $started}] s"
    return $records
}

proc need {records section what} {
    if {![dict exists $records $section]} {
        fail "$what has no $section records"
    }
    return [dict get $records $section]
}

# Which edge of the die polygon a shape touches, as 'x=...' or 'y=...' in microns
proc edge_of {box vertices units} {
    lassign $box x0 y0 x1 y1
    set edges {}
    foreach start $vertices end [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
        lassign $start ax ay
        lassign $end bx by
        if {$ax == $bx && ($x0 == $ax || $x1 == $ax) && $y0 >= min($ay, $by) && $y1 <= max($ay, $by)} {
            lappend edges x=[expr {$ax / double($units)}]
        }
        if {$ay == $by && ($y0 == $ay || $y1 == $ay) && $x0 >= min($ax, $bx) && $x1 <= max($ax, $bx)} {
            lappend edges y=[expr {$ay / double($units)}]
        }
    }
    return [lsort -unique $edges]
}

proc inside {box parts} {
    lassign $box x0 y0 x1 y1
    foreach part $parts {
        lassign $part left bottom right top
        if {$x0 >= $left && $x1 <= $right && $y0 >= $bottom && $y1 <= $top} {
            return 1
        }
    }
    return 0
}

# Inputs
set design [environment DESIGN]
set views [environment VIEWS_DIR]
set lef [environment VIEWS_LEF]
set library_dir [environment VIEWS_LIBRARY_DIR]
if {[info exists ::env(VIEWS_CORNERS)] && $::env(VIEWS_CORNERS) ne ""} {
    set corners $::env(VIEWS_CORNERS)
}
set needed [list [environment ODB] [environment SDC] [environment TECH_LEF_OVERLAP] $lef]
foreach corner $corners {
    lappend needed $library_dir/${design}_$corner.lib $views/${design}_$corner.spef
}
foreach file $needed {
    if {![file readable $file] || [file size $file] == 0} {
        fail "missing or empty: $file"
    }
}
set work [environment CHECK_DIR]
file mkdir $work
set failures 0
proc mismatch {message} {
    puts "views_readback: MISMATCH $message"
    incr ::failures
}

# Abstract against the layout
progress "abstract $lef against [environment ODB]"
set layout [run_session layout_pins "" $work/layout_pins.txt]
set abstract [run_session abstract_pins "" $work/abstract_pins.txt "" {\[(WARNING|ERROR) ODB}]
set units [lindex [need $layout units layout] 0 0]
if {[lindex [need $abstract units abstract] 0 0] != $units} {
    fail "the abstract's database units differ from the layout's"
}
set vertices [need $layout vertex layout]
set outline [lsort [need $layout outline layout]]
if {[need $abstract size abstract] ne [need $layout size layout]} {
    mismatch "size [need $abstract size abstract] in the abstract, [need $layout size layout] in the layout"
}
if {[lsort [need $abstract outline abstract]] ne $outline} {
    mismatch "OVERLAP outline [lsort [need $abstract outline abstract]] against the die's $outline"
}
set layers {}
foreach record [need $abstract obstruction abstract] {
    lassign $record layer
    dict incr layers $layer
    if {![inside [lrange $record 1 end] $outline]} {
        mismatch "obstruction on $layer at [lrange $record 1 end] lies outside the L"
    }
}
foreach layer {met1 met2 met3 met4} {
    if {![dict exists $layers $layer]} {
        mismatch "the abstract has no obstruction on $layer"
    }
}

# Pins by name: direction, use, and each shape with its layer and edge
set terms {}
foreach side {layout abstract} {
    foreach record [need [set $side] term $side] {
        lassign $record name direction use
        dict set terms $name $side [list $direction $use]
    }
    foreach record [need [set $side] shape $side] {
        lassign $record name layer
        set box [lrange $record 2 end]
        dict lappend shapes $side,$name [list $layer {*}$box [edge_of $box $vertices $units]]
    }
}
set checked 0
dict for {name sides} $terms {
    if {![dict exists $sides layout] || ![dict exists $sides abstract]} {
        mismatch "pin $name is only in the [dict keys $sides]"
        continue
    }
    if {[dict get $sides layout] ne [dict get $sides abstract]} {
        mismatch "pin $name is [dict get $sides abstract] in the abstract, [dict get $sides layout] in the layout"
    }
    set use [lindex [dict get $sides layout] 1]
    set layout_shapes [expr {[dict exists $shapes layout,$name] ? [lsort [dict get $shapes layout,$name]] : {}}]
    set abstract_shapes [expr {[dict exists $shapes abstract,$name] ? [lsort [dict get $shapes abstract,$name]] : {}}]
    if {![llength $abstract_shapes]} {
        mismatch "pin $name has no shape in the abstract"
        continue
    }
    if {$use eq "signal"} {
        if {$abstract_shapes ne $layout_shapes} {
            mismatch "pin $name: abstract $abstract_shapes, layout $layout_shapes"
        }
        foreach shape $abstract_shapes {
            if {![llength [lindex $shape end]]} {
                mismatch "pin $name at [lrange $shape 1 4] touches no edge of the die"
            }
        }
    }
    foreach shape $abstract_shapes {
        if {![inside [lrange $shape 1 4] $outline]} {
            mismatch "pin $name at [lrange $shape 1 4] lies outside the L"
        }
    }
    incr checked
}
progress "  $checked pins compared, [llength $outline] outline rectangles, [llength [need $abstract obstruction abstract]] obstructions"
if {$failures} {
    fail "the abstract differs from the layout in $failures items"
}

# Each corner: the model's pins, then its boundary timing against the extracted layout's
set signal_terms {}
dict for {name sides} $terms {
    lassign [dict get $sides layout] direction use
    if {$use eq "signal"} {
        dict set signal_terms $name $direction
    }
}
set summary {}
foreach corner $corners {
    set library $library_dir/${design}_$corner.lib
    progress "model $library against the layout with [file tail $views/${design}_$corner.spef]"
    set model [run_session model_timing $corner $work/model_$corner.txt $library \
        "^(Warning|Error).*[file tail $library]"]
    set failures_before $failures
    set model_terms {}
    foreach record [need $model pin "the model at $corner"] {
        dict set model_terms {*}$record
    }
    dict for {name direction} $signal_terms {
        if {![dict exists $model_terms $name]} {
            mismatch "$corner: pin $name is not in the model"
        } elseif {[dict get $model_terms $name] ne $direction} {
            mismatch "$corner: pin $name is [dict get $model_terms $name] in the model, $direction in the layout"
        }
    }
    dict for {name direction} $model_terms {
        if {![dict exists $terms $name]} {
            mismatch "$corner: the model's pin $name is not in the layout"
        }
    }
    if {$failures > $failures_before} {
        fail "the model at $corner differs from the layout's pins in [expr {$failures - $failures_before}] items"
    }

    set flat [run_session layout_timing $corner $work/layout_$corner.txt]
    set asynchronous {}
    foreach side {model flat} {
        set figures($side) {}
        foreach record [need [set $side] figure "the $side timing at $corner"] {
            lassign $record name clock side_name slack
            dict set figures($side) [list $name $clock $side_name] $slack
        }
        if {[dict exists [set $side] asynchronous]} {
            foreach record [dict get [set $side] asynchronous] {
                dict set asynchronous [lindex $record 0] 1
            }
        }
    }

    # Compare setup and hold at inputs and the latest arrival at outputs
    # The model keeps one clock-to-output table, its latest path, so an output's earliest arrival is
    # shown and not judged. Ports under a latency-free bound are compared for their paths only.
    set worst_input 0.0
    set worst_input_key ""
    set worst_output 0.0
    set worst_output_key ""
    set compared 0
    set early_outputs 0.0
    set bounded {}
    foreach key [lsort -unique [concat [dict keys $figures(model)] [dict keys $figures(flat)]]] {
        lassign $key name clock side_name
        if {![dict exists $signal_terms $name]} {
            continue
        }
        set output [expr {[dict get $signal_terms $name] eq "output"}]
        set in_model [dict exists $figures(model) $key]
        set in_flat [dict exists $figures(flat) $key]
        if {[dict exists $asynchronous $name]} {
            if {$side_name eq "max"} {
                dict set bounded $name model [expr {[dict exists $bounded $name model] || $in_model}]
                dict set bounded $name flat [expr {[dict exists $bounded $name flat] || $in_flat}]
            }
            continue
        }
        if {$output && $side_name eq "min"} {
            if {$in_model && $in_flat} {
                set early_outputs [expr {max($early_outputs, [dict get $figures(model) $key] - [dict get $figures(flat) $key])}]
            }
            continue
        }
        if {!$in_model} {
            mismatch "$corner: $name has a $side_name path to $clock in the layout and none in the model"
            continue
        }
        if {!$in_flat} {
            mismatch "$corner: $name has a $side_name path to $clock in the model and none in the layout"
            continue
        }
        set difference [expr {[dict get $figures(model) $key] - [dict get $figures(flat) $key]}]
        if {$output} {
            set low [expr {-[dict get $output_tolerance_ns $corner]}]
            if {abs($difference) > abs($worst_output) || $worst_output_key eq ""} {
                set worst_output $difference
                set worst_output_key $name
            }
        } else {
            set low -$input_tolerance_ns
            if {abs($difference) > abs($worst_input) || $worst_input_key eq ""} {
                set worst_input $difference
                set worst_input_key "$name $side_name"
            }
        }
        if {$difference < $low || $difference > $input_tolerance_ns} {
            mismatch [format "%s: %s %s slack to %s %.4f ns in the model, %.4f ns in the layout, allowed %+.3f to %+.3f ns" \
                $corner $name $side_name $clock [dict get $figures(model) $key] [dict get $figures(flat) $key] \
                $low $input_tolerance_ns]
        }
        incr compared
    }
    dict for {name sides} $bounded {
        if {[dict get $sides model] != [dict get $sides flat]} {
            mismatch "$corner: $name has [expr {[dict get $sides model] ? {} : {no }}]path in the model and\
                [expr {[dict get $sides flat] ? {} : {no }}]path in the layout"
        }
    }
    if {!$compared} {
        mismatch "$corner: no boundary path was compared"
    }
    progress [format "  %s: %d boundary slacks compared; inputs differ by up to %+.4f ns (%s), outputs by up to %+.4f ns (%s, allowed %.3f)" \
        $corner $compared $worst_input $worst_input_key $worst_output $worst_output_key [dict get $output_tolerance_ns $corner]]
    progress "  $corner: [dict size $bounded] ports under a latency-free bound checked for their paths only: [dict keys $bounded]"
    progress [format "  %s: outputs' earliest arrival, not judged: the model is later by up to %.3f ns" \
        $corner $early_outputs]
    lappend summary [list $corner $compared $worst_input $worst_output $worst_output_key $early_outputs]
}

puts ""
puts [format "%-14s %8s %12s %12s  %-18s %s" Corner Compared "Inputs (ns)" "Outputs (ns)" "Worst output" "Earliest output, not judged (ns)"]
foreach line $summary {
    lassign $line corner compared input output key early
    puts [format "%-14s %8d %+12.4f %+12.4f  %-18s %+.3f" $corner $compared $input $output $key $early]
}
if {$failures} {
    fail "$failures mismatches"
}
puts "VIEWS READBACK PASS"
exit 0
