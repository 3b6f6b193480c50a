include = "signoff/cmmb_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cmmb_sync/1_synth.v"
odb = "build/cmmb_sync/final.odb"
gds = "build/cmmb_sync/final.gds"

# Hand-off views committed from the final run (make views-commit) against the ones just built
[[rebuilt]]
committed = "views/*.lef"
built = "build/cmmb_sync/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/cmmb_sync/views/*.lib"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "func_sample_stopped"
sdc = ["constraints/func_sample_stopped.sdc"]

[[mode]]
name = "func_decoder_stopped"
sdc = ["constraints/func_decoder_stopped.sdc"]

[[mode]]
name = "func_both_stopped"
sdc = ["constraints/func_both_stopped.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Scan shift: the specification fixes no port budget there, so every port is held to a
# quarter of the 40 ns tester period each way, as constraints/ports_shift.sdc sets it
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Scan ports outside shift: the chip holds them quiet, and the constraints give them a nominal 2 ns
# against their chains' domains, so that paths from and to them stay timed
[[timing.port]]
name = "scan_in*"
modes = ["func", "func_sample_stopped", "func_decoder_stopped", "func_both_stopped"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "func_sample_stopped", "func_decoder_stopped", "func_both_stopped"]
output_ns = [0.0, 2.0]

# Scan is stitched after placement: the chains replace the RTL's constant scan_out
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains, their lockup latches and the scan-enable tree are added by the flow after synthesis"

# The SRAM view asks 0.04 ns at every input, which no cell meets at the slow corner
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/din0*", "*u_macro/wmask0*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0", "*u_macro/clk0", "*u_macro/clk1"]
reason = "the SRAM's typical-only view limits its input slew to 0.04 ns, which no sky130_fd_sc_hd driver reaches; the pins are held to the constraints' 1.0 ns limit"

# Clock-domain crossings, as the specification's section on stopping and resetting describes them
[[crossing]]
scheme = "synchroniser"
from = ["pm_sample_stop_req", "pm_decoder_stop_req"]
to = ["u_sample_control.u_stop_sync.stage1", "u_decoder_control.u_stop_sync.stage1"]
reason = "the power manager's stop requests are asynchronous levels, held until the domain reports idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_decoder_control.closing", "u_sample_control.closing", "u_ring.g_port[*].u_port.closed", "u_ring.g_port[*].u_port.request_toggle", "u_decoder_bridge.acknowledge_toggle", "u_sample_bridge.acknowledge_toggle"]
reason = "closing/closed interlock and the register request and acknowledge toggles: each is a level held until the far side answers"

[[crossing]]
scheme = "reset"
from = ["rst_sample_n", "rst_decoder_n", "rst_ring_n"]
reason = "resets are asserted asynchronously and released through each domain's two-stage reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_decoder_bridge.response_data", "u_decoder_bridge.response_error", "u_decoder_bridge.response_reset", "u_sample_bridge.response_data", "u_sample_bridge.response_error", "u_sample_bridge.response_reset"]
to = ["u_ring.slot_data", "u_ring.slot_code"]
reason = "a bridge holds its response from the acknowledge toggle until the next request; the ring node reads it only after u_acknowledge_sync has passed the toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring.g_port[*].u_port.request_data", "u_ring.g_port[*].u_port.request_address", "u_ring.g_port[*].u_port.request_write"]
to = ["u_decoder_bridge.reg_wdata", "u_decoder_bridge.reg_addr", "u_decoder_bridge.reg_write", "u_sample_bridge.reg_wdata", "u_sample_bridge.reg_addr", "u_sample_bridge.reg_write"]
reason = "a ring port holds its request from the request toggle until acknowledged; a bridge loads it only after u_request_sync has passed the toggle"

# The quantizer keeps bits 9 to 5 of each sample component for the correlation
[[allow]]
what = "unread_input"
names = ["smp_i[0]", "smp_i[1]", "smp_i[2]", "smp_i[3]", "smp_i[4]", "smp_q[0]", "smp_q[1]", "smp_q[2]", "smp_q[3]", "smp_q[4]"]
reason = "the specification's quantizer (Sync estimation, Quantizer) discards bits 4 to 0 of each 10-bit sample component"

# Pilot search after a stop: bins lost while the request is seen, and while the gate is closed,
# then a stop in the middle of a symbol whose bins keep flowing, and a stop while they pause
[[extra_bench]]
top = "pilot_stop_tb"
files = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/cmmb_sync_tb_pkg.sv", "tb/byte_sink.sv", "tb/power_manager.sv", "tb/ring_master.sv", "tb/sample_source.sv", "tb/slot_buffer_model.sv", "tests/bench/pilot_stop_tb.sv"]
plusargs = ["+test=stop_request +seed=1", "+test=stop_closed +seed=2", "+test=stop_middle +seed=3"]
timescale = "1ns/1ps"

# Ring reset with a fast clock halted outside a stop, an access answered RESET, then the clock back and a stop:
# each domain, its clock held low and high, after an even and an odd number of accesses to it
[[extra_bench]]
top = "ring_halted_reset_tb"
files = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/cmmb_sync_tb_pkg.sv", "tb/byte_sink.sv", "tb/power_manager.sv", "tb/ring_master.sv", "tb/sample_source.sv", "tb/slot_buffer_model.sv", "tests/bench/ring_halted_reset_tb.sv"]
plusargs = ["+domain=sample +level=low +accesses=2 +seed=1", "+domain=sample +level=low +accesses=3 +seed=2", "+domain=sample +level=high +accesses=4 +seed=3", "+domain=sample +level=high +accesses=5 +seed=4", "+domain=decoder +level=low +accesses=3 +seed=5", "+domain=decoder +level=low +accesses=4 +seed=6", "+domain=decoder +level=high +accesses=2 +seed=7", "+domain=decoder +level=high +accesses=5 +seed=8"]
timescale = "1ns/1ps"

# Design faults
# A root gate that closes when closing rises freezes the domain with a ring access in flight
[[fault]]
name = "gate_before_acknowledge"
patch = "tests/faults/gate_before_acknowledge.patch"
fails = "bench"

# One reset synchronizer stage: only the netlist's structure shows it, so the build
# synthesizes and writes the netlist where sign-off reads the final database
[[fault]]
name = "reset_sync_one_stage"
patch = "tests/faults/reset_sync_one_stage.patch"
build = "make fault-db"
fails = "crossings"

# A ring access sent into a stopped domain, answered RESET when its answer falls due
[[fault]]
name = "ring_waits_on_stopped_domain"
patch = "tests/faults/ring_waits_on_stopped_domain.patch"
fails = "bench"
