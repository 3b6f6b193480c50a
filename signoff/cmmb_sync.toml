include = "signoff/cmmb_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cmmb_sync/1_synth.v"
odb = "build/cmmb_sync/final.odb"
gds = "build/cmmb_sync/final.gds"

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
