include = "signoff/cmmb_sync.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cmmb_sync/1_synth.v"
odb = "build/cmmb_sync/final.odb"
gds = "build/cmmb_sync/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
