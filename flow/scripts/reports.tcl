# Shared checks and reports of the OpenROAD stages

# Read a mode's constraints; stop on any object that matches nothing and on any free endpoint
proc read_constraints {file} {
    set ::constraints_mode [file rootname [file tail $file]]
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set warnings [regexp -all -inline {\[WARNING STA-\d+\][^\n]*} $log]
    if {[llength $warnings]} {
        error "$file: [llength $warnings] warnings while reading, such as [lindex $warnings 0]"
    }
    if {![check_setup -verbose]} {
        error "$file: check_setup finds unconstrained or unclocked timing"
    }
}

# Tie every supply pin to its net, and stop on any pin left open or any part of the grid that misses
# Cells that a stage adds come without supply connections, so each stage that adds cells calls this.
proc connect_supplies {{check_grid 1}} {
    global_connect
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} { error "[llength $open] supply pins are unconnected, such as [lindex $open 0]" }
    if {$check_grid} {
        foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] { check_power_grid -net $net }
    }
}

# Worst and total negative slack by capturing clock, asynchronous checks and bounded paths apart,
# then over the whole mode
proc slack_by_group {corner min_max} {
    set worst {}
    set total {}
    foreach end [find_timing_paths -path_delay $min_max -corner $corner -group_path_count 1000000 \
                     -endpoint_path_count 1] {
        set clock [$end target_clk]
        set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
        if {[$end is_path_delay]} {
            set group "bounded"
        } elseif {[$end check_role] in {recovery removal}} {
            set group "$group reset"
        }
        set slack [expr {[$end slack] * 1e9}]
        foreach key [list $group all] {
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} { dict set worst $key $slack }
            if {![dict exists $total $key]} { dict set total $key 0.0 }
            dict set total $key [expr {[dict get $total $key] + min($slack, 0.0)}]
        }
    }
    set lines {}
    foreach group [lsort [dict keys $worst]] {
        if {$group eq "all"} continue
        lappend lines [slack_line $min_max $corner $group [dict get $worst $group] [dict get $total $group]]
    }
    if {[dict exists $worst all]} {
        set check [expr {$min_max eq "max" ? "setup" : "hold"}]
        lappend lines [slack_line $check $corner $::constraints_mode [dict get $worst all] [dict get $total all]]
    }
    return $lines
}

# Format one line of a slack table
proc slack_line {kind corner group worst total} {
    return [format "%-8s %-12s %-26s WNS %8.3f ns  TNS %10.3f ns" $kind $corner $group $worst $total]
}

# Keep each flow-only bound's label, delay, options, start and end points
set ::flow_bounds {}

# Bound paths for repair alone
# Sign-off reads only the constraints, so the stage reports time the constraints without these bounds
# and give each bound a line of its own.
proc set_flow_bound {label delay from to {options {}}} {
    set_max_delay $delay {*}$options -from $from -to $to
    lappend ::flow_bounds [list $label $delay $options $from $to]
}

# Run a script with the flow-only bounds taken out, then set them again in their order
# Each bound is timed at ss as it is set again, before a later and tighter bound can take its paths
# (RESET_BRANCH_NS takes reset release's paths to the port registers). The lines go to ::flow_bound_lines.
proc without_flow_bounds {script} {
    foreach bound $::flow_bounds {
        lassign $bound label delay options from to
        unset_path_exceptions -setup -from $from -to $to
    }
    set code [catch {uplevel 1 $script} result]
    set ::flow_bound_lines {}
    set ::flow_bound_worst {}
    foreach bound $::flow_bounds {
        lassign $bound label delay options from to
        set_max_delay $delay {*}$options -from $from -to $to
        set worst ""
        set total 0.0
        foreach end [find_timing_paths -from $from -to $to -path_delay max -corner ss_100C_1v60 \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} { set worst $slack }
            set total [expr {$total + min($slack, 0.0)}]
        }
        if {$worst eq ""} {
            lappend ::flow_bound_lines [format "%-8s %-12s %-26s no path" flow ss_100C_1v60 $label]
            continue
        }
        lappend ::flow_bound_lines [slack_line flow ss_100C_1v60 $label $worst $total]
        if {$::flow_bound_worst eq "" || $worst < $::flow_bound_worst} { set ::flow_bound_worst $worst }
    }
    return -code $code $result
}

# Write the slack tables and the worst paths of a stage, the flow-only bounds apart
proc report_stage_timing {stage} {
    set reports $::env(BUILD_DIR)/reports
    without_flow_bounds {
        set lines [concat [slack_by_group ss_100C_1v60 max] [slack_by_group ff_n40C_1v95 min]]
        report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 20 -fields {fanout cap slew} \
            -digits 3 > $reports/${stage}_setup_paths.txt
        report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -digits 3 \
            > $reports/${stage}_hold_paths.txt
    }
    set file [open $reports/${stage}_timing.txt w]
    foreach line [concat $lines $::flow_bound_lines] {
        puts $line
        puts $file $line
    }
    close $file

    # Write the worst path under each flow-only bound
    if {![llength $::flow_bounds]} return
    close [open $reports/${stage}_bound_paths.txt w]
    foreach bound $::flow_bounds {
        lassign $bound label delay options from to
        report_checks -from $from -to $to -path_delay max -corner ss_100C_1v60 -digits 3 \
            >> $reports/${stage}_bound_paths.txt
    }
}
