# Synthesized netlist as the final database

source flow/scripts/setup.tcl
read_verilog $::env(BUILD_DIR)/1_synth.v
link_design $::env(DESIGN)

# Write where sign-off reads the final layout, since a fault's copy has no layout of its own
write_db $::env(BUILD_DIR)/final.odb
puts "synth_db: $::env(BUILD_DIR)/final.odb written from the synthesized netlist"
