# Clock insertion delay per root at one corner

set corner $::env(REPORT_CORNER)
set kit $::env(PDK_ROOT)/sky130A/libs.ref
read_db $::env(BUILD_DIR)/final.odb
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $::env(SRAM_LIB)

# Read the functional mode without its OCV derates, since the figures are for the chip's own balancing
rename ::set_timing_derate ::sdc_set_timing_derate
proc ::set_timing_derate {args} {}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
rename ::set_timing_derate {}
rename ::sdc_set_timing_derate ::set_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(BUILD_DIR)/views/$::env(DESIGN)_$corner.spef

# Collect the rising arrival at every register and RAM clock pin of each root
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} continue
    dict lappend arrivals [get_name $clocks] [get_property $pin arrival_max_rise]
}
if {![dict size $arrivals]} { error "insertion_report: no clock pins found" }

# Report each root
set report [open $::env(BUILD_DIR)/reports/insertion_$corner.txt w]
foreach clock {clk_sample clk_decoder clk_ring} {
    if {![dict exists $arrivals $clock]} { error "insertion_report: no clock pins on $clock" }
    set values [dict get $arrivals $clock]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    set line [format "%s %s pins %d min %.3f mean %.3f max %.3f ns" $corner $clock [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    puts $line
    puts $report $line
}
close $report
