# cmmb_sync flow settings

# design
export DESIGN      := cmmb_sync
export PLATFORM    := sky130hd
export BUILD_DIR   ?= build/$(DESIGN)
export THREADS     ?= 6

# kit views
export PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
export TECH_LEF     := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF       := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export LIB_DIR      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export LIB_SLOW     := $(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
export LIB_FAST     := $(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TIE_CELL     := sky130_fd_sc_hd__conb_1

# SRAM macro, typical view only
export SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
export SRAM_DIR  := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_LEF  := $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export SRAM_LEF_RUN := $(BUILD_DIR)/lef/$(SRAM_NAME).lef
export SRAM_LIB  := $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
export SRAM_LIB_RUN_SLOW := $(BUILD_DIR)/lib/$(SRAM_NAME)_slow.lib
export SRAM_LIB_RUN_FAST := $(BUILD_DIR)/lib/$(SRAM_NAME)_fast.lib

# stages
include flow/synth.mk flow/floorplan.mk flow/pdn.mk flow/place.mk
