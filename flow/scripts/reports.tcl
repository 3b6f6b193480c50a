# Shared checks and reports of the OpenROAD stages

# Read a mode's constraints; stop on any object that matches nothing and on any free endpoint
proc read_constraints {file} {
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

# Worst and total negative slack by capturing clock, asynchronous checks and bounded paths apart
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
        if {![dict exists $worst $group] || $slack < [dict get $worst $group]} { dict set worst $group $slack }
        if {![dict exists $total $group]} { dict set total $group 0.0 }
        dict set total $group [expr {[dict get $total $group] + min($slack, 0.0)}]
    }
    set lines {}
    foreach group [lsort [dict keys $worst]] {
        lappend lines [format "%-8s %-12s %-20s WNS %8.3f ns  TNS %10.3f ns" $min_max $corner $group \
            [dict get $worst $group] [dict get $total $group]]
    }
    return $lines
}

# Write the slack tables and the worst paths of a stage
proc report_stage_timing {stage} {
    set file [open $::env(BUILD_DIR)/reports/${stage}_timing.txt w]
    foreach line [concat [slack_by_group ss_100C_1v60 max] [slack_by_group ff_n40C_1v95 min]] {
        puts $line
        puts $file $line
    }
    close $file
    report_checks -path_delay max -corner ss_100C_1v60 -group_path_count 20 -fields {fanout cap slew} \
        -digits 3 > $::env(BUILD_DIR)/reports/${stage}_setup_paths.txt
    report_checks -path_delay min -corner ff_n40C_1v95 -group_path_count 5 -digits 3 \
        > $::env(BUILD_DIR)/reports/${stage}_hold_paths.txt
}
