# Port budgets in the functional modes

# Sample clock: samples, FFT bins and estimates on the west edge
set sample [at_mean_arrival clk_sample]
set_input_delay {*}$sample -max 5.6 [get_ports {smp_valid smp_i* smp_q*}]
set_input_delay {*}$sample -min 0.0 [get_ports {smp_valid smp_i* smp_q*}]
set_input_delay {*}$sample -max 5.0 [get_ports {fft_valid fft_first fft_i* fft_q*}]
set_input_delay {*}$sample -min 0.0 [get_ports {fft_valid fft_first fft_i* fft_q*}]
set_output_delay {*}$sample -max 6.3 [get_ports est_*]
set_output_delay {*}$sample -min 0.0 [get_ports est_*]

# Decoder clock: slot buffer on the notch edge, decoded bytes on the south edge
set decoder [at_mean_arrival clk_decoder]
set_input_delay {*}$decoder -max 5.6 [get_ports {sb_slot_valid sb_req_ready sb_rsp_valid sb_rsp_data*}]
set_input_delay {*}$decoder -min 0.0 [get_ports {sb_slot_valid sb_req_ready sb_rsp_valid sb_rsp_data*}]
set_output_delay {*}$decoder -max 5.6 [get_ports {sb_slot_ready sb_req_valid sb_req_addr* sb_rsp_ready}]
set_output_delay {*}$decoder -min 0.0 [get_ports {sb_slot_ready sb_req_valid sb_req_addr* sb_rsp_ready}]
set_input_delay {*}$decoder -max 6.9 [get_ports byte_ready]
set_input_delay {*}$decoder -min 0.0 [get_ports byte_ready]
set_output_delay {*}$decoder -max 6.9 [get_ports {byte_valid byte_data* byte_last}]
set_output_delay {*}$decoder -min 0.0 [get_ports {byte_valid byte_data* byte_last}]

# Ring clock: register ring on the south edge
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 50.0 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 50.0 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data* ring_out_frame}]

# Scan ports: quiet outside test, each timed against its chain's domain with a nominal 2 ns budget
set_input_delay {*}$sample -max 2.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay {*}$decoder -max 2.0 [get_ports {scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$decoder -min 0.0 [get_ports {scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$ring -max 2.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$sample -max 2.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$decoder -max 2.0 [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$decoder -min 0.0 [get_ports {scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$ring -max 2.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]
