# Port budgets in scan shift
# No budget is fixed for shift, so every clocked port gets a quarter of the tester period.

set shift [at_mean_arrival clk_shift]
set shift_inputs [get_ports {smp_* fft_* sb_slot_valid sb_req_ready sb_rsp_valid sb_rsp_data* byte_ready ring_in_* scan_in*}]
set shift_outputs [get_ports {est_* sb_slot_ready sb_req_valid sb_req_addr* sb_rsp_ready byte_valid byte_data* byte_last ring_out_* scan_out*}]
set_input_delay {*}$shift -max 10.0 $shift_inputs
set_input_delay {*}$shift -min 0.0 $shift_inputs
set_output_delay {*}$shift -max 10.0 $shift_outputs
set_output_delay {*}$shift -min 0.0 $shift_outputs

# Stop handshakes stay asynchronous in shift
set_input_delay 0.0 -clock clk_shift [get_ports {pm_sample_stop_req pm_decoder_stop_req}]
set_output_delay 0.0 -clock clk_shift [get_ports {pm_sample_stop_ack pm_decoder_stop_ack}]
# Bound the power manager's requests, which are asynchronous to the tester clock too
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {pm_sample_stop_req pm_decoder_stop_req}]
# Drop hold on the requests, since each lands on a synchronizer
set_false_path -hold -from [get_ports {pm_sample_stop_req pm_decoder_stop_req}]
# Bound the acknowledges, which the power manager reads through its own synchronizer
set_max_delay 12.5 -ignore_clock_latency -to [get_ports {pm_sample_stop_ack pm_decoder_stop_ack}]
# Drop hold on the acknowledges for the same reason
set_false_path -hold -to [get_ports {pm_sample_stop_ack pm_decoder_stop_ack}]
