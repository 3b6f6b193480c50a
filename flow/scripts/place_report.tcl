# Congestion and pictures of the placed cmmb_sync

read_db $::env(BUILD_DIR)/4_place.odb
source flow/scripts/setup.tcl
set reports $::env(BUILD_DIR)/reports

# Draw the placed cells and RAMs, the grid left out
# Cells show only at about 1.5 um a pixel; the picture is scaled down afterwards.
set hide_grid {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -resolution 1.5 {*}$hide_grid $reports/4_place_full.png

# Draw the wire demand that placement estimates
save_image -resolution 1.5 {*}$hide_grid -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
    $reports/4_place_rudy_full.png

# Route globally on met1 to met4, as the routing stage will
# The unbuilt clock nets are left out, and a few rounds suffice to show where demand exceeds supply.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_iterations 10 -skip_large_fanout_nets 1000 \
    -congestion_report_file $reports/4_place_congestion.rpt -verbose
save_image -resolution 1.5 {*}$hide_grid -display_option {{Heat Maps/Routing Congestion} true} \
    $reports/4_place_congestion_full.png

# Scale the pictures to 900 pixels wide
foreach name {4_place 4_place_rudy 4_place_congestion} {
    exec magick $reports/${name}_full.png -resize 900x $reports/$name.png
}
