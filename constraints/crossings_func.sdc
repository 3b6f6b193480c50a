# Asynchronous inputs and crossings in the functional modes
# Each bound is the fastest period, 12.5 ns, counted from the launching pin so
# that clock latency does not count.

# Stop handshakes
set_input_delay 0.0 -clock clk_sample [get_ports pm_sample_stop_req]
set_input_delay 0.0 -clock clk_decoder [get_ports pm_decoder_stop_req]
set_output_delay 0.0 -clock clk_sample [get_ports pm_sample_stop_ack]
set_output_delay 0.0 -clock clk_decoder [get_ports pm_decoder_stop_ack]
# Bound the power manager's requests, which are asynchronous to both domains
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {pm_sample_stop_req pm_decoder_stop_req}]
# Drop hold on the requests, since each lands on a synchronizer
set_false_path -hold -from [get_ports {pm_sample_stop_req pm_decoder_stop_req}]
# Bound the acknowledges, which the power manager reads through its own synchronizer
set_max_delay 12.5 -ignore_clock_latency -to [get_ports {pm_sample_stop_ack pm_decoder_stop_ack}]
# Drop hold on the acknowledges for the same reason
set_false_path -hold -to [get_ports {pm_sample_stop_ack pm_decoder_stop_ack}]

# Resets
set_input_delay 0.0 -clock clk_sample [get_ports rst_sample_n]
set_input_delay 0.0 -clock clk_decoder [get_ports rst_decoder_n]
set_input_delay 0.0 -clock clk_ring [get_ports rst_ring_n]
# Bound the reset ports, which assert asynchronously; each release is retimed by its reset synchronizer
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_sample_n rst_decoder_n rst_ring_n}]
# Drop removal and hold at the synchronizers, whose two stages absorb the release
set_false_path -hold -from [get_ports {rst_sample_n rst_decoder_n rst_ring_n}]

# Ring node to sample domain
# Bound the configuration and closed flag, which land on synchronizers or on registers they qualify
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_sample]
# Drop hold there, since the handshake holds the data until the synchronized flag is seen
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_sample]

# Sample domain to ring node
# Bound the closing flag and read data, which land on synchronizers or on registers they qualify
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_sample] -to [get_clocks clk_ring]
# Drop hold there, since the handshake holds the data until the synchronized flag is seen
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks clk_ring]

# Ring node to decoder domain
# Bound the configuration and closed flag, which land on synchronizers or on registers they qualify
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_decoder]
# Drop hold there, since the handshake holds the data until the synchronized flag is seen
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_decoder]

# Decoder domain to ring node
# Bound the closing flag and read data, which land on synchronizers or on registers they qualify
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk_decoder] -to [get_clocks clk_ring]
# Drop hold there, since the handshake holds the data until the synchronized flag is seen
set_false_path -hold -from [get_clocks clk_decoder] -to [get_clocks clk_ring]
