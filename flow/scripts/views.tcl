# Hand-off views of cmmb_sync

read_db $::env(BUILD_DIR)/final.odb
set_thread_count $::env(THREADS)
set views $::env(BUILD_DIR)/views
set design $::env(DESIGN)
file mkdir $views

# Timing model and parasitics of one corner, alone in its session
# With several corners loaded, a model takes the slow corner's clock-to-output at the fast one too.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set sram [dict get [list ss_100C_1v60 $::env(SRAM_LIB_RUN_SLOW) tt_025C_1v80 $::env(SRAM_LIB) \
        ff_n40C_1v95 $::env(SRAM_LIB_RUN_FAST)] $corner]
    set rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
    read_liberty $::env(LIB_DIR)/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram

    # Extract with the corner's RC rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES).$rules.calibre
    write_spef $views/${design}_$corner.spef
    read_spef $views/${design}_$corner.spef

    # Read the functional mode without its driving cells, since the model's user gives its own
    rename ::set_driving_cell ::sdc_set_driving_cell
    proc ::set_driving_cell {args} {}
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    rename ::set_driving_cell {}
    rename ::sdc_set_driving_cell ::set_driving_cell

    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    puts "views: $corner model and parasitics written"
    exit
}

# Constraints of one mode as read on the built tree
if {[info exists ::env(VIEW_MODE)]} {
    source flow/scripts/setup.tcl
    set ::clock_tree_built 1
    read_sdc constraints/$::env(VIEW_MODE).sdc
    write_sdc -no_timestamp $views/${design}_$::env(VIEW_MODE).sdc
    puts "views: $::env(VIEW_MODE) constraints written"
    exit
}

# Abstract and netlist
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(DECAP_CELLS) $::env(FILL_CELLS)] $views/$design.v
puts "views: abstract and netlist written"
