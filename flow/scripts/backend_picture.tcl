# Picture of the routed cmmb_sync

read_db $::env(BUILD_DIR)/final.odb

# Show the cells, RAMs and signal wires, without the grid, fill or decap
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 800 $::env(BUILD_DIR)/reports/layout.png
