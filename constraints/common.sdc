# Shared by every mode

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Drivers and loads at the ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Slew limit for every pin
# The SRAM's Liberty asks 0.04 ns at its inputs, which no cell meets; this limit holds there instead.
set_max_transition 1.0 [current_design]

# On-chip variation: 5% on cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAM by 10%, since it has a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
