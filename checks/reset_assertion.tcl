# Reset assertion to the outputs of cmmb_sync

# Modes by SDC, corners by Liberty name, reset ports by clock
set modes {func func_sample_stopped func_decoder_stopped func_both_stopped}
set corners {ss ss_100C_1v60 ff ff_n40C_1v95}
set sides {ss max ff min}
set resets {rst_sample_n clk_sample rst_decoder_n clk_decoder rst_ring_n clk_ring}
set reach {
    rst_sample_n {est_* pm_sample_stop_ack}
    rst_decoder_n {sb_slot_ready sb_req_valid sb_req_addr* sb_rsp_ready byte_valid byte_data* byte_last pm_decoder_stop_ack}
    rst_ring_n {ring_out_*}
}
set specified_share 2.5
set specified_bound 12.5
set sram_name sky130_sram_2kbyte_1rw1r_32x512_8
set script [info script]

proc fail {message} {
    puts "reset_assertion: $message"
    puts "RESET ASSERTION FAIL"
    exit 1
}

# Skip the reset ports' own exceptions
proc skip_reset_exception {command args} {
    set index [lsearch -exact $args -from]
    if {$index >= 0} {
        set from [lsort [lindex $args $index+1]]
        if {$from eq $::reset_ports} {
            incr ::skipped
            puts "reset_assertion: $command -from the reset ports skipped"
            return
        }
        foreach object $from {
            if {$object in $::reset_ports} {
                puts $::results [list error "$command -from names a reset port, but not exactly the three"]
                break
            }
        }
    }
    uplevel 1 ::sdc_$command $args
}

# Time one mode at one corner
proc measure {mode corner} {
    global corners sides resets reach sram_name
    set ::results [open $::env(RESET_ASSERTION_RESULTS) w]
    set kit $::env(PDK_ROOT)/sky130A/libs.ref
    set label "$mode $corner"

    # Read the layout, this corner's views and its extracted wires
    read_db $::env(ODB)
    read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $corners $corner].lib
    read_liberty $kit/sky130_sram_macros/lib/${sram_name}_TT_1p8V_25C.lib
    read_spef $::env(SPEF_[string toupper $corner])
    puts $::results [list session $mode $corner]
    puts "reset_assertion: $label: layout and parasitics read"

    # Read the mode without the bound and hold exception on the reset ports
    set ::reset_ports [lsort [get_ports [dict keys $resets]]]
    set ::skipped 0
    foreach command {set_max_delay set_false_path} {
        rename ::$command ::sdc_$command
        interp alias {} ::$command {} skip_reset_exception $command
    }
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    foreach command {set_max_delay set_false_path} {
        interp alias {} ::$command {}
        rename ::sdc_$command ::$command
    }
    puts $::results [list skipped $::skipped]

    # Give each reset port the chip's share
    set share $::env(CHIP_SHARE_NS)
    set references {}
    dict for {port clock} $resets {
        set reference [at_mean_arrival $clock]
        set_input_delay {*}$reference -max $share [get_ports $port]
        set_input_delay {*}$reference -min 0.0 [get_ports $port]
        dict set references $port $reference
    }
    puts $::results [list share $share]

    # Bound each fast reset's stop acknowledge at 12.5 ns from the chip's edge
    # The input delay counts from the reference register's clock pin, whose arrival the SDC's
    # latency-free bound would otherwise charge to the path, about 3 ns too much at ss.
    dict for {port ack} {rst_sample_n pm_sample_stop_ack rst_decoder_n pm_decoder_stop_ack} {
        set reference [dict get $references $port]
        set index [lsearch -exact $reference -reference_pin]
        set edge 0.0
        if {$index >= 0} {
            set edge [get_property [lindex $reference [expr {$index + 1}]] arrival_max_rise]
        }
        # Pass plain words, since OpenSTA reads this command's text back as a list for its messages
        set bound [expr {$::specified_bound + $edge}]
        set from [get_ports $port]
        set to [get_ports $ack]
        set_max_delay $bound -ignore_clock_latency -from $from -to $to
        puts $::results [list ack_edge $port [format %.4f $edge]]
    }

    # Time each reset port through the asynchronous clears to every output
    # Sign-off leaves the clear arcs off, so these paths are timed nowhere else.
    set ::sta_preset_clear_arcs_enabled 1
    set side [dict get $sides $corner]
    set outputs [all_outputs]
    dict for {port clock} $resets {
        set ends [find_timing_paths -from [get_ports $port] -to $outputs -path_delay $side -unconstrained \
                      -endpoint_path_count 1 -group_path_count [llength $outputs] -unique_paths_to_endpoint]
        set expected {}
        foreach pattern [dict get $reach $port] {
            set ports [get_ports -quiet $pattern]
            if {[llength $ports] == 0} {
                puts $::results [list error "no output matches $pattern"]
            }
            foreach object $ports {
                lappend expected [get_full_name $object]
            }
        }
        set timed {}
        set worst none
        foreach end $ends {
            set output [get_full_name [get_property $end endpoint]]
            if {[$end is_unconstrained]} {
                puts $::results [list unconstrained $port $output]
                continue
            }
            set slack [sta::time_sta_ui [$end slack]]
            dict set timed $output 1
            set arrival [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]
            set required [format %.4f [sta::time_sta_ui [$end data_required_time]]]
            set reached [expr {$output in $expected ? "expected" : "other"}]
            puts $::results [list path $port $output $arrival $required [format %.4f $slack] $reached]
            if {$worst eq "none" || $slack < $worst} {
                set worst [format %.3f $slack]
            }
        }
        puts "reset_assertion: $label: $port reaches [dict size $timed] outputs, worst slack $worst"

        # Note each expected output without a timed path
        # The SDC drops hold on the acknowledges, which the power manager synchronizes, so they are expected at ss only.
        if {$side eq "min"} {
            set expected [lsearch -all -inline -not -glob $expected pm_*_stop_ack]
        }
        foreach output $expected {
            if {![dict exists $timed $output]} {
                puts $::results [list missing $port $output]
            }
        }
    }
    puts $::results done
    close $::results
}

if {[info exists ::env(RESET_ASSERTION_MODE)]} {
    if {[catch {measure $::env(RESET_ASSERTION_MODE) $::env(RESET_ASSERTION_CORNER)} message]} {
        puts "reset_assertion: $::errorInfo"
        exit 1
    }
    exit 0
}

# Inputs
foreach variable {ODB SPEF_SS SPEF_FF PDK_ROOT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        fail "$variable is not set"
    }
}
foreach file [list $::env(ODB) $::env(SPEF_SS) $::env(SPEF_FF) {*}[lmap mode $modes { string cat constraints/$mode.sdc }]] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Chip's share of each reset path
# A share below the specification's still runs, to show its figures, but cannot pass.
set share $specified_share
if {[info exists ::env(CHIP_SHARE_NS)] && $::env(CHIP_SHARE_NS) ne ""} {
    set share $::env(CHIP_SHARE_NS)
}
if {![string is double -strict $share] || $share < 0} {
    fail "CHIP_SHARE_NS = $share is not a time in ns"
}
set ::env(CHIP_SHARE_NS) $share

# Sessions at once and the time each may take
set parallel 2
if {[info exists ::env(RESET_ASSERTION_SESSIONS)] && $::env(RESET_ASSERTION_SESSIONS) ne ""} {
    set parallel $::env(RESET_ASSERTION_SESSIONS)
}
if {![string is integer -strict $parallel] || $parallel < 1 || $parallel > 4} {
    fail "RESET_ASSERTION_SESSIONS = $parallel is not 1 to 4"
}
set session_seconds 1800

# Queue every mode at every corner
set work build/checks
if {[info exists ::env(CHECK_DIR)]} {
    set work $::env(CHECK_DIR)
}
file mkdir $work
set queue {}
foreach mode $modes {
    foreach {corner library} $corners {
        lappend queue [list $mode $corner]
        file delete [file join $work ${mode}_$corner.txt]
    }
}
set running 0
set problems {}

# Start the next session of the queue
proc start {} {
    global queue work
    set ::queue [lassign $queue key]
    lassign $key mode corner
    set ::env(RESET_ASSERTION_MODE) $mode
    set ::env(RESET_ASSERTION_CORNER) $corner
    set ::env(RESET_ASSERTION_RESULTS) [file join $work ${mode}_$corner.txt]
    puts "reset_assertion: starting $mode at [dict get $::corners $corner]"
    set session [open |[list timeout $::session_seconds openroad -no_init -exit -threads 1 $::script 2>@1] r]
    set log [open [file join $work ${mode}_$corner.log] w]
    fconfigure $session -blocking 0
    fileevent $session readable [list collect $session $log $mode $corner]
    incr ::running
}

# Log a session, then start the next when it ends
proc collect {session log mode corner} {
    while {[gets $session line] >= 0} {
        puts $log $line
        if {[string match "reset_assertion:*" $line] || [string match {\[ERROR*} $line] || [string match "Error:*" $line]} {
            puts $line
        }
    }
    if {![eof $session]} {
        return
    }
    close $log
    fconfigure $session -blocking 1
    if {[catch {close $session} message options]} {
        set code [dict get $options -errorcode]
        if {[lindex $code 0] eq "CHILDSTATUS" && [lindex $code 2] == 124} {
            set message "timed out after $::session_seconds s"
        }
        lappend ::problems "the $mode $corner session failed: $message"
    }
    puts "reset_assertion: $mode $corner session ended"
    incr ::running -1
    if {[llength $::queue] > 0} {
        start
    } elseif {$::running == 0} {
        set ::finished 1
    }
}

# Run the sessions, a few at once
set started [clock seconds]
while {[llength $queue] > 0 && $running < $parallel} {
    start
}
vwait ::finished
unset ::env(RESET_ASSERTION_MODE)
puts "reset_assertion: every session ended after [expr {[clock seconds] - $started}] s"

# Read and check every results file
set paths {}
set missing {}
foreach mode $modes {
    foreach {corner library} $corners {
        set file [file join $work ${mode}_$corner.txt]
        if {![file readable $file]} {
            lappend problems "the $mode $corner session wrote no results"
            continue
        }
        set stream [open $file]
        set lines [split [string trimright [read $stream] \n] \n]
        close $stream
        if {[lindex $lines end] ne "done"} {
            lappend problems "the $mode $corner results end early"
            continue
        }
        set seen {}
        foreach line [lrange $lines 0 end-1] {
            if {![string is list $line]} {
                lappend problems "unparsed result line '$line'"
                continue
            }
            set ok 0
            set kind [lindex $line 0]
            switch -- $kind {
                session { set ok [expr {$line eq [list session $mode $corner]}] }
                skipped {
                    set ok [expr {[llength $line] == 2 && [string is integer -strict [lindex $line 1]]}]
                    if {$ok && [lindex $line 1] != 2} {
                        lappend problems "$mode $corner: [lindex $line 1] exceptions on the reset ports were skipped, not 2"
                    }
                }
                share { set ok [expr {$line eq [list share $share]}] }
                ack_edge {
                    set ok [expr {[llength $line] == 3 && [lindex $line 1] in {rst_sample_n rst_decoder_n}
                                  && [string is double -strict [lindex $line 2]] && [lindex $line 2] > 0}]
                }
                path {
                    set ok [expr {[llength $line] == 7 && [dict exists $resets [lindex $line 1]]
                                  && [lindex $line end] in {expected other}}]
                    foreach value [lrange $line 3 5] {
                        set ok [expr {$ok && [string is double -strict $value]}]
                    }
                    if {$ok} {
                        lappend paths [list $mode $corner {*}[lrange $line 1 end]]
                    }
                }
                unconstrained {
                    set ok [expr {[llength $line] == 3}]
                    lappend problems "$mode $corner: the path from [lindex $line 1] to [lindex $line 2] is unconstrained"
                }
                missing {
                    set ok [expr {[llength $line] == 3}]
                    if {$mode eq "func"} {
                        lappend problems "$mode $corner: no timed path from [lindex $line 1] to [lindex $line 2]"
                    }
                    dict incr missing "$mode $corner"
                }
                error {
                    set ok [expr {[llength $line] == 2}]
                    lappend problems "$mode $corner: [lindex $line 1]"
                }
            }
            if {!$ok} {
                lappend problems "unparsed result line '$line'"
            }
            dict set seen $kind 1
        }
        foreach kind {session skipped share} {
            if {![dict exists $seen $kind]} {
                lappend problems "the $mode $corner results hold no $kind line"
            }
        }
    }
}

# Show the worst path per output group
set counts {}
set worst {}
set others {}
foreach path $paths {
    lassign $path mode corner port output arrival required slack reached
    if {$reached eq "other"} {
        dict set others $port $output 1
    }
    set key [list $port [lindex [split $output _] 0]_* $corner $mode]
    dict incr counts $key
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] end]} {
        dict set worst $key [list $output $arrival $required $slack]
    }
}
set format "  %-14s %-8s %-6s %-21s %5s  %-20s %8s %8s %8s  %s"
puts ""
puts "Reset assertion to the outputs, chip share $share ns, setup at ss and hold at ff"
puts [format $format Reset Outputs Corner Mode Paths "Worst output" Arrival Required Slack Result]
foreach port [dict keys $resets] {
    set port_groups [lsort -unique [lmap key [dict keys $worst] {
        expr {[lindex $key 0] eq $port ? [lindex $key 1] : [continue]}
    }]]
    foreach group $port_groups {
        foreach {corner library} $corners {
            foreach mode $modes {
                set key [list $port $group $corner $mode]
                if {[dict exists $worst $key]} {
                    lassign [dict get $worst $key] output arrival required slack
                    puts [format $format $port $group $corner $mode [dict get $counts $key] $output \
                              $arrival $required $slack [expr {$slack < 0 ? "FAIL" : "pass"}]]
                }
            }
        }
    }
}

# Show the worst per reset port and corner
puts ""
foreach port [dict keys $resets] {
    foreach {corner library} $corners {
        set rows {}
        dict for {key row} $worst {
            if {[lindex $key 0] eq $port && [lindex $key 2] eq $corner} {
                lappend rows [list [lindex $key 3] {*}$row]
            }
        }
        if {[llength $rows] == 0} {
            puts "$port: no timed path at $corner"
            continue
        }
        lassign [lindex [lsort -real -index end $rows] 0] mode output arrival required slack
        puts [format "%s -> %s  %s  %s  arrival %.2f  required %.2f  slack %+.2f" \
                  $port $output $corner $mode $arrival $required $slack]
    }
}
set violations 0
foreach path $paths {
    if {[lindex $path end-1] < 0} {
        incr violations
    }
}

# List the reach outside the expected outputs
dict for {port outputs} $others {
    puts "$port also reaches [join [lsort -dictionary [dict keys $outputs]] {, }]"
}

# Count missing paths in the stopped modes
dict for {session count} $missing {
    if {[lindex $session 0] ne "func"} {
        puts "$session: $count expected outputs without a timed path"
    }
}

# Verdict
puts ""
if {$violations > 0} {
    lappend problems "$violations paths with negative slack"
}
if {$share < $specified_share} {
    lappend problems "the chip share of $share ns is below the specified $specified_share ns"
}
foreach problem $problems {
    puts "reset_assertion: $problem"
}
if {[llength $problems] > 0} {
    puts "RESET ASSERTION FAIL"
    exit 1
}
puts "RESET ASSERTION PASS"
exit 0
