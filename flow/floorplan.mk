# Floorplan settings

# outline
export CORE_UTILIZATION := 46
export CORE_MARGIN_X    := 11.04
export CORE_MARGIN_Y    := 10.88

# RAMs, found by name
export SYNC_RAM       := *sync_ram*
export POSTERIOR_RAMS := *posterior*
export CHECK_RAMS     := *check*
export MACRO_CHANNEL  := 60
export MACRO_HALO     := 2
export MACRO_HALO_Y   := 7

# pins
export EST_PIN_PITCH := 5

# register-bank gates beside each root gate, in columns of
export BANK_GATE_COLUMN := 6

# taps
export TAP_CELL     := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE := 14

# scan enable tree
export SCAN_ENABLE_BUFFER := sky130_fd_sc_hd__buf_4
export SCAN_ENABLE_FANOUT := 24

# cell count by unit
export DOMAIN_WRAPPERS := u_sample u_decoder
