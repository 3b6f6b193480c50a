# Congestion and pictures of the placed cmmb_sync

read_db $::env(BUILD_DIR)/4_place.odb
source flow/scripts/setup.tcl
set reports $::env(BUILD_DIR)/reports

# Route globally on met1 to met4, as the routing stage will
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $reports/4_place_congestion.rpt -verbose

# Draw the placed cells and RAMs without the grid
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 900 $reports/4_place.png

# Draw the congestion map over them
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 900 $reports/4_place_congestion.png
