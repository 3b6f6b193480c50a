# Clock tree and reset release of cmmb_sync

# Domains by clock port, corners by Liberty name
set domains {sample clk_sample decoder clk_decoder ring clk_ring}
set corners {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set slow_corner ss
set limits {skew 0.6 insertion 3.5 release 6.0}
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8

proc fail {message} {
    puts "clock_tree: $message"
    puts "CLOCK TREE FAIL"
    exit 1
}

# Measure one corner in this session and write its results
proc measure {corner} {
    global domains corners slow_corner sram_name
    set results [open $::env(CLOCK_TREE_RESULTS) w]
    set kit $::env(PDK_ROOT)/sky130A/libs.ref

    # Read the layout and this corner's views
    read_db $::env(ODB)
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corners $corner].lib
    read_liberty $kit/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib

    # Note every clock-path slew limit that the SDC sets
    set ::clock_path_limits {}
    rename ::set_max_transition ::sdc_set_max_transition
    proc ::set_max_transition {args} {
        if {"-clock_path" in $args} {
            set value [lindex [lsearch -inline -all -not -glob $args -*] 0]
            foreach clock [lindex $args end] {
                if {[catch {get_name $clock} name]} {
                    set name $clock
                }
                lappend ::clock_path_limits $name $value
            }
        }
        uplevel 1 ::sdc_set_max_transition $args
    }

    # Measure the tree itself, so leave out the SDC's OCV derates
    rename ::set_timing_derate ::sdc_set_timing_derate
    proc ::set_timing_derate {args} {}

    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    rename ::set_max_transition {}
    rename ::sdc_set_max_transition ::set_max_transition
    rename ::set_timing_derate {}
    rename ::sdc_set_timing_derate ::set_timing_derate
    set_propagated_clock [all_clocks]

    # Extracted wires if given, else estimated from placement
    set spef_variable SPEF_[string toupper $corner]
    if {[info exists ::env($spef_variable)] && $::env($spef_variable) ne ""} {
        read_spef $::env($spef_variable)
        puts "clock_tree: $corner parasitics from $::env($spef_variable)"
    } else {
        set_wire_rc -signal -layer met2
        set_wire_rc -clock -layer met3
        estimate_parasitics -placement
        puts "clock_tree: $corner parasitics estimated from placement"
    }
    puts $results [list corner $corner]

    # Find each domain's clock by its source port
    set found {}
    foreach {domain port} $domains {
        foreach clock [all_clocks] {
            foreach source [get_property $clock sources] {
                if {[get_full_name $source] eq $port} {
                    dict set found $domain $clock
                }
            }
        }
        if {![dict exists $found $domain]} {
            puts $results [list error "no clock on port $port"]
        }
    }

    # Count register and RAM clock pins
    set clocked {}
    dict for {domain clock} $found {
        set sinks [all_registers -clock $clock -clock_pins]
        set ram_pins 0
        foreach pin $sinks {
            dict set clocked [get_full_name $pin] 1
            if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
                incr ram_pins
            }
        }
        puts $results [list clock $domain [get_name $clock] [llength $sinks] $ram_pins]
        if {[llength $sinks] == 0} {
            puts $results [list error "no registers on [get_name $clock]"]
            dict unset found $domain
        }
    }

    # Check that every register is on one of the trees
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        if {![dict exists $clocked [get_full_name $pin]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    puts $results [list unclocked [llength $unclocked] [lindex $unclocked 0]]

    # Walk each tree from its port and take the worst slew at any pin on it
    set block [ord::get_db_block]
    dict for {domain clock} $found {
        set name [get_name $clock]
        set port [dict get $domains $domain]
        set nets [list [get_nets [[[$block findBTerm $port] getNet] getName]]]
        set pins {}
        set seen {}
        while {[llength $nets] > 0} {
            set nets [lassign $nets net]
            foreach pin [get_pins -of_objects $net] {
                set pin_name [get_full_name $pin]
                if {[dict exists $seen $pin_name] || [get_property $pin direction] ne "input"} {
                    continue
                }
                dict set seen $pin_name 1
                lappend pins $pin
                foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    set output_name [get_full_name $output]
                    if {[dict exists $seen $output_name]} {
                        continue
                    }
                    foreach carried [get_property $output clocks] {
                        if {[get_name $carried] eq $name} {
                            dict set seen $output_name 1
                            lappend pins $output
                            lappend nets [get_nets -of_objects $output]
                            break
                        }
                    }
                }
            }
        }
        set worst 0.0
        set worst_pin $port
        foreach pin $pins {
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        set limit none
        if {[dict exists $::clock_path_limits $name]} {
            set limit [dict get $::clock_path_limits $name]
        }
        puts $results [list slew $domain [format %.4f $worst] $worst_pin [llength $pins] $limit]
        puts "clock_tree: $corner $name [llength $pins] pins on the tree, worst slew [format %.3f $worst] ns"
    }

    if {$corner ne $slow_corner} {
        puts $results done
        close $results
        return
    }

    # Read insertion delay and skew at the register and RAM clock pins
    set report $::env(CLOCK_TREE_RESULTS).latency
    dict for {domain clock} $found {
        report_clock_latency -clocks $clock -digits 4 > $report
        set section ""
        set network {}
        set stream [open $report]
        while {[gets $stream line] >= 0} {
            if {[regexp {^Clock (\S+)$} $line -> reported]} {
                continue
            } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> section]} {
                continue
            } elseif {$section ne "rise"} {
                continue
            } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) source latency$} $line]} {
                continue
            } elseif {[regexp {^\s*([-\d.]+)\s+network latency (\S+)$} $line -> value pin]} {
                lappend network $value $pin
            } elseif {[regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line]} {
                continue
            } elseif {[regexp {^\s*([-\d.]+) skew$} $line]} {
                continue
            } elseif {[regexp {^\s*min\s+max$|^-+$|^$} $line]} {
                continue
            } else {
                puts $results [list error "unparsed latency line '$line'"]
            }
        }
        close $stream
        if {[llength $network] != 4} {
            puts $results [list error "no rising latency reported for [get_name $clock]"]
            continue
        }
        lassign $network early early_pin late late_pin
        set flags {}
        foreach pin [list $early_pin $late_pin] {
            set object [get_pins -quiet $pin]
            if {[llength $object] != 1} {
                puts $results [list error "cannot find the reported pin $pin"]
                continue
            }
            lappend flags [get_property [get_lib_cells -of_objects [get_cells -of_objects $object]] is_memory]
        }
        puts $results [list latency $domain $early $late $early_pin $late_pin {*}$flags]
    }

    # Group every recovery path by the register that starts it
    set ::sta_recovery_removal_checks_enabled 1
    set reset_pins [all_registers -async_pins]
    set ends {}
    if {[llength $reset_pins] == 0} {
        puts $results [list error "no asynchronous reset pins"]
    } else {
        set ends [find_timing_paths -to $reset_pins -path_delay max \
                      -group_path_count [llength $reset_pins] -endpoint_path_count 1]
    }
    puts "clock_tree: $corner [llength $reset_pins] asynchronous pins, [llength $ends] recovery paths"
    set sources {}
    foreach end $ends {
        set start [get_property $end startpoint]
        if {[get_property $start is_port]} {
            continue
        }
        set register [get_cells -of_objects $start]
        set arrival [get_property [lindex [get_property $end points] end] arrival]
        set endpoint [get_property $end endpoint]
        if {![dict exists $sources $register]} {
            dict set sources $register [list $endpoint $arrival 0]
        }
        lassign [dict get $sources $register] latest latest_arrival count
        if {$arrival > $latest_arrival} {
            set latest $endpoint
            set latest_arrival $arrival
        }
        dict set sources $register [list $latest $latest_arrival [incr count]]
    }

    # Take the latest path of each source again with its clock, counting from the source's own edge
    set clock_domains {}
    dict for {domain clock} $found {
        dict set clock_domains [get_name $clock] $domain
    }
    dict for {register source} $sources {
        lassign $source endpoint arrival count
        report_checks -from $register -to $endpoint -path_delay max -format json > $report
        set register [get_full_name $register]
        set endpoint [get_full_name $endpoint]
        set stream [open $report]
        set text [read $stream]
        close $stream
        if {![regexp {"source_clock": "([^"]+)"} $text -> source_clock]
            || ![regexp {"source_clock_path": \[(.*?)\],\s*"source_path": \[(.*?)\]} $text -> clock_path data_path]} {
            puts $results [list error "unparsed path report from $register to $endpoint"]
            continue
        }
        set clock_arrival [lindex [regexp -all -inline {"arrival": ([-\d.e+]+)} $clock_path] end]
        set data_arrival [lindex [regexp -all -inline {"arrival": ([-\d.e+]+)} $data_path] end]
        if {![string is double -strict $clock_arrival] || ![string is double -strict $data_arrival]} {
            puts $results [list error "no arrivals in the path report from $register to $endpoint"]
            continue
        }
        if {![dict exists $clock_domains $source_clock]} {
            puts $results [list error "reset source $register is clocked by $source_clock, outside the domains"]
            continue
        }
        set release [expr {($data_arrival - $clock_arrival) * 1e9}]
        puts $results [list release [dict get $clock_domains $source_clock] $register $count \
                           [format %.4f $release] $endpoint]
    }
    file delete $report
    puts $results done
    close $results
}

if {[info exists ::env(CLOCK_TREE_CORNER)]} {
    measure $::env(CLOCK_TREE_CORNER)
    exit 0
}

# Inputs
foreach variable {ODB SDC PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach file [list $::env(ODB) $::env(SDC)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}
foreach {corner library} $corners {
    set variable SPEF_[string toupper $corner]
    if {[info exists ::env($variable)] && $::env($variable) ne "" && ![file readable $::env($variable)]} {
        fail "cannot read $::env($variable)"
    }
}

# A target may be tightened from the environment, never relaxed
foreach {measure variable} {skew SKEW_NS insertion INSERTION_NS release RELEASE_NS} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        set value $::env($variable)
        if {![string is double -strict $value] || $value > [dict get $limits $measure]} {
            fail "$variable = $value does not tighten the $measure target of [dict get $limits $measure] ns"
        }
        dict set limits $measure $value
    }
}

# Measure each corner in a session of its own, so that no figure mixes corners
set work build/checks
if {[info exists ::env(CHECK_DIR)]} {
    set work $::env(CHECK_DIR)
}
file mkdir $work
set results {}
foreach {corner library} $corners {
    set file [file join $work clock_tree_$corner.txt]
    file delete $file
    puts "clock_tree: measuring at $library"
    set ::env(CLOCK_TREE_CORNER) $corner
    set ::env(CLOCK_TREE_RESULTS) $file
    set session [open |[list openroad -no_init -exit [info script] 2>@1] r]
    set log [open [file join $work clock_tree_$corner.log] w]
    while {[gets $session line] >= 0} {
        puts $log $line
        if {[string match "clock_tree:*" $line] || [string match {\[ERROR*} $line] || [string match "Error:*" $line]} {
            puts $line
        }
    }
    close $log
    if {[catch {close $session} message]} {
        fail "the $corner session failed: $message"
    }
    unset ::env(CLOCK_TREE_CORNER)

    # Every line must parse, and the last must close the file
    if {![file readable $file]} {
        fail "the $corner session wrote no results"
    }
    set stream [open $file]
    set lines [split [string trimright [read $stream] \n] \n]
    close $stream
    if {[lindex $lines end] ne "done"} {
        fail "the $corner results end early"
    }
    foreach line [lrange $lines 0 end-1] {
        if {![string is list $line]} {
            fail "unparsed result line '$line'"
        }
        set kind [lindex $line 0]
        set ok 0
        switch -- $kind {
            corner  { set ok [expr {[llength $line] == 2 && [lindex $line 1] eq $corner}] }
            clock   { set ok [expr {[llength $line] == 5 && [string is integer -strict [lindex $line 3]]}] }
            slew    { set ok [expr {[llength $line] == 6 && [string is double -strict [lindex $line 2]]}] }
            latency { set ok [expr {[llength $line] == 8 && [string is double -strict [lindex $line 2]]
                                    && [string is double -strict [lindex $line 3]]}] }
            release { set ok [expr {[llength $line] == 6 && [string is double -strict [lindex $line 4]]}] }
            unclocked {
                set ok [expr {[llength $line] == 3 && [string is integer -strict [lindex $line 1]]}]
                if {$ok && [lindex $line 1] > 0} {
                    fail "$corner: [lindex $line 1] register clock pins carry none of the three clocks, [lindex $line 2] among them"
                }
            }
            error   { fail "$corner: [lindex $line 1]" }
        }
        if {!$ok} {
            fail "unparsed result line '$line'"
        }
        if {$kind in {clock slew latency release} && ![dict exists $domains [lindex $line 1]]} {
            fail "unknown domain in '$line'"
        }
        dict lappend results $corner $line
    }
    if {[lsearch -index 0 [dict get $results $corner] unclocked] < 0} {
        fail "no count of unclocked registers at $corner"
    }
}

# Judge and print one table per domain
set failures 0
proc row {measure value target verdict note} {
    puts [format "  %-44s %10s %10s  %-5s %s" $measure $value $target $verdict $note]
}
proc judge {value target} {
    if {$target eq "none"} {
        return "-"
    }
    if {$value > $target} {
        incr ::failures
        return FAIL
    }
    return pass
}
foreach {domain port} $domains {
    set sections {}
    foreach {corner library} $corners {
        foreach line [dict get $results $corner] {
            if {[lindex $line 1] eq $domain} {
                dict lappend sections [lindex $line 0]@$corner $line
            }
        }
    }
    foreach needed [list clock@ss slew@ss slew@tt slew@ff latency@ss release@ss] {
        if {![dict exists $sections $needed]} {
            fail "no [lindex [split $needed @] 0] result for the $domain domain at [lindex [split $needed @] 1]"
        }
    }
    lassign [lindex [dict get $sections clock@ss] 0] - - clock sinks ram_pins
    puts ""
    puts "Domain $domain, clock $clock: $sinks register clock pins, $ram_pins of them on RAMs"
    row Measure Value Target Result ""

    lassign [lindex [dict get $sections latency@ss] 0] - - early late early_pin late_pin early_ram late_ram
    set note [expr {$late_ram ? "estimate, RAM pin $late_pin" : "at $late_pin"}]
    row "Insertion delay, ss" [format "%.3f ns" $late] [format "%.3f ns" [dict get $limits insertion]] \
        [judge $late [dict get $limits insertion]] $note
    set skew [expr {$late - $early}]
    set note [expr {$early_ram || $late_ram ? "estimate, RAM pin in $early_pin to $late_pin" : "$early_pin to $late_pin"}]
    row "Skew, ss" [format "%.3f ns" $skew] [format "%.3f ns" [dict get $limits skew]] \
        [judge $skew [dict get $limits skew]] $note

    foreach line [dict get $sections release@ss] {
        lassign $line - - register count release endpoint
        row "Reset release from $register" [format "%.3f ns" $release] \
            [format "%.3f ns" [dict get $limits release]] [judge $release [dict get $limits release]] \
            "$count pins, latest $endpoint"
    }

    foreach {corner library} $corners {
        lassign [lindex [dict get $sections slew@$corner] 0] - - slew pin count limit
        set target [expr {$limit eq "none" ? "none" : [format "%.3f ns" $limit]}]
        row "Clock-path slew, $corner" [format "%.3f ns" $slew] $target [judge $slew $limit] "$count pins, worst $pin"
    }
}
puts ""
if {$failures > 0} {
    puts "clock_tree: figures over their targets: $failures"
    puts "CLOCK TREE FAIL"
    exit 1
}
puts "CLOCK TREE PASS"
exit 0
