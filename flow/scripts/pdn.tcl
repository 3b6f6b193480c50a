# Power grid of cmmb_sync

read_db $::env(BUILD_DIR)/2_floorplan.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
set power $::env(POWER_NET)
set ground $::env(GROUND_NET)

# Tie cell, tap and RAM supply pins to the two nets
add_global_connection -net $power -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect
set_voltage_domain -power $power -ground $ground

# Build the core grid: met1 rails, met4 straps north to south, met5 straps east to west
# The met5 straps are the block's supply pins, and met5 carries nothing else.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each RAM's met4 ring bars to the met5 straps that cross it
define_pdn_grid -name ram -voltage_domains Core -macro -cells $::env(SRAM_NAME) \
    -orient {R0 R180 MX MY} -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid ram -layers {met4 met5}

pdngen

# Stop on any supply pin that is open or that the grid misses
connect_supplies

write_db $::env(BUILD_DIR)/3_pdn.odb
