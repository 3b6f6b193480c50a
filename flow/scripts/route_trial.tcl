# Trial route of cmmb_sync through global-route overflow

read_db $::env(BUILD_DIR)/6_cts.odb
source flow/scripts/setup.tcl
source flow/scripts/reports.tcl
source flow/scripts/backend_common.tcl
read_built_constraints
load_settings
set reports $::env(BUILD_DIR)/reports

# Route globally with three congestion rounds, overflow allowed
# This stage gives sign-off a routed database while global route still overflows. Its layout breaks
# the rules wherever the router was short of tracks, and nothing after it is repaired.
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENT) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $::env(TIE_CELL) -left 1 -right 1
global_route -congestion_iterations 3 -congestion_report_file $reports/trial_congestion.rpt -allow_congestion -verbose

# Fill, then route in the router's first two passes only
filler_placement [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
global_connect
detailed_route -output_drc $reports/trial_drc.rpt -droute_end_iter $::env(TRIAL_ROUTE_ITERATIONS) -verbose 1

# Write the final views and time the extracted layout
global_connect
write_final
extract_corners $::env(BUILD_DIR)/final
report_stage_timing trial
stage_summary trial
