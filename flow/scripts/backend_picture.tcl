# Picture of the routed cmmb_sync

read_db $::env(BUILD_DIR)/final.odb

# Show the cells, RAMs and signal wires, without the supply grid
# The display options go with save_image, since the display controls need the GUI.
set hide_grid {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -resolution 1.5 {*}$hide_grid $::env(BUILD_DIR)/reports/layout.png
