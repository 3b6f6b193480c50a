# Back-end settings and stages

# scan chains
export SCAN_BIN         := 30
export SCAN_RAM_PENALTY := 1000

# clock tree
export CTS_ROOT_BUFFER      := sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS          := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE     := 24
export CTS_CLUSTER_DIAMETER := 70
# Registers that the builder leaves on a branch net join the nearest leaf within this reach (um), else a leaf of their own;
# registers beyond it from their own leaf get a leaf of their own too
export CTS_LEAF_REACH       := 150
# Clock pins of these gated nets beyond CTS_CORE_REACH (um) of their gate go to satellites of at most
# CTS_SATELLITE_SIZE pins and CTS_SATELLITE_SPAN (um) across. Each is fed by a chain of at least
# CTS_SATELLITE_STAGES buffers at most CTS_TRUNK_HOP (um) apart and split into leaves of about
# CTS_SATELLITE_LEAF pins (Back end, Decoder tree).
export CTS_SATELLITE_NETS   := decoder_clk
export CTS_CORE_REACH       := 900
export CTS_SATELLITE_SIZE   := 100
export CTS_SATELLITE_SPAN   := 500
export CTS_SATELLITE_STAGES := 3
export CTS_TRUNK_HOP        := 1000
export CTS_SATELLITE_LEAF   := 12
# Chains to satellites farther than this (um) start at the gate, the rest behind one shared buffer
export CTS_SATELLITE_DIRECT := 2000
# Satellites more than CTS_SATELLITE_LAG (ns) ahead of their core's mean arrival get a delay stage, and
# those more than CTS_SATELLITE_LATE after it start their chain from a buffer of their own
export CTS_SATELLITE_LAG    := 0.2
export CTS_SATELLITE_LATE   := 0.2
# Root gates whose branches other than the core tree hang on one buffer beside the gate, and the most
# satellite chains that one shared buffer drives (Back end, Decoder tree)
export CTS_BRANCH_PORTS     := clk_decoder
export CTS_SATELLITE_SHARED := 7
# Delay stages at most behind a register-bank gate, whose subtree is shallower than its domain's tree
export BANK_GATE_STAGES     := 4
# Bank gates of fewer registers than this share one buffer beside their root gate
export BANK_GATE_SHARED     := 200
# Satellite buffers whose input nets span this (um) or more get a diode at their input: at a side-area
# ratio of 400 a clkbuf_16 input (0.852 um2 of gate) takes at most 213 um of met3 without diffusion
export CTS_SATELLITE_DIODE_SPAN := 200
# A chain point with macros within this reach (um) above and below lies in a channel between RAM rows
export CTS_CHANNEL_REACH    := 200
export CTS_MAX_SLEW         := 0.25
export HOLD_MARGIN          := 0.05
# Repair after placement aims below the limits, which routed wires and diodes pass (run 10: 3,850 slew
# misses at ss after routing, from a repair without margin; run 12: 1,360 at a slew margin of 25%)
export REPAIR_SLEW_MARGIN   := 50
export REPAIR_CAP_MARGIN    := 20
export RESET_RELEASE_NS     := 4.5
# Each fast reset synchronizer is clocked within SYNC_CLOCK_LAG (ns) of its latest port register, or
# later, by stages of SYNC_DELAY_BUFFER (about 0.1 ns each at ss). The decoder's byte registers beside
# its synchronizer missed removal at ff by 0.011 ns without a stage; a stage made the sample
# synchronizer its domain's latest sink, 0.15 ns after the rest (trials of the reset branch).
export SYNC_CLOCK_LAG       := u_sample_control 0.15 u_decoder_control 0.05
export SYNC_DELAY_BUFFER    := sky130_fd_sc_hd__clkbuf_1
# Further stages go in while removal from the synchronizer at ff has less than this (ns) on estimated
# wires. In run 22 removal rose by 16 to 18 ps from the tree stage's estimate to sign-off's extraction.
# A stage puts the synchronizer after the rest of its domain, and the sample domain has 36 ps of
# insertion delay to spare, so the margin is no wider than that.
export SYNC_REMOVAL_MARGIN  := 0.05
# First stage of each fast domain's reset tree, so that the flops by the synchronizer meet removal
export RESET_ROOT_BUFFER    := sky130_fd_sc_hd__buf_8
# Repair bounds (ns) on the parts of each fast reset's assertion to its port outputs: pin to synchronizer,
# synchronizer to port registers by port group, and port registers to pins (Back end, Reset assertion)
export RESET_PIN_NS         := 0.25
export RESET_BRANCH_NS      := est_ 1.3 byte_ 1.5 sb_ 2.8
export RESET_OUTPUT_NS      := 1.1
# The output delays of constraints/ports_func.sdc, which those bounds to the pins add back
export PORT_OUTPUT_DELAY_NS := est_ 6.3 sb_ 5.6 byte_ 6.9
export RING_DELAY_BUFFER    := sky130_fd_sc_hd__clkbuf_4
export RING_TREE_LAG        := 0.4

# routing
export DIODE_CELL   := sky130_fd_sc_hd__diode_2
# Antenna sink buffers at global route (flow/scripts/antenna_sinks.tcl), in up to ANTENNA_SINK_PASSES
# passes: a net that got at least ANTENNA_SINK_DIODES diodes in a pass's antenna round, whose gates lie
# within ANTENNA_SINK_SPREAD (um) of each other and have ANTENNA_SINK_SLACK (ns) of setup slack, gets
# beside them the smallest of ANTENNA_SINK_BUFFERS whose gate carries the net's longest layer; a lone
# repeater there is sized up to it instead, and the net's diodes go
export ANTENNA_SINK_PASSES  := 3
export ANTENNA_SINK_DIODES  := 1
export ANTENNA_SINK_SPREAD  := 50
export ANTENNA_SINK_SLACK   := 0.3
export ANTENNA_SINK_BUFFERS := sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_8 \
                               sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
# Routing rounds of the ECO round, with antenna repair between them
export ANTENNA_ROUNDS    := 3
# No decap_12: its nitride poly cut reaches its right edge up to 1.475 um, beside the and2_0's step that
# starts 0.16 um in, and sign-off's DRC found npc.2 (0.27 um) at each decap_12 abutting an and2_0 on
# its left (4 markers, run 27). Abutted two by two in KLayout, no other decap with any cell on run 25 build
# B's layout broke the rule.
export DECAP_CELLS  := sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
                       sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
export FILL_CELLS   := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# finishing, ECO and views
export RCX_RULES    := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
export SC_GDS       := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
export SRAM_GDS     := $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
export ECO_SPEF_DIR ?=
# Rounds of the functional ECO round at most, each on the result of the one before, while slew or
# load misses are left on the extracted wires
export ECO_ROUNDS := 3
# Slew and load margins (%) of the ECO round, which repairs on extracted wires
export ECO_SLEW_MARGIN := 10
export ECO_CAP_MARGIN  := 10
# Repeaters of the ECO round on nets over the slew limit on the extracted wires (flow/scripts/eco.tcl):
# loads beyond ECO_REPEATER_NEAR (um) of the driver get a chain with a stage at least every
# ECO_REPEATER_HOP (um), kept ECO_REPEATER_CLEARANCE (um) off the RAMs and their pin buffers. A buf_8
# drives 300 um of met1 or met2, about 270 ohm by the kit's sheet resistance.
export ECO_REPEATER_CELL      := sky130_fd_sc_hd__buf_8
export ECO_REPEATER_NEAR      := 150
export ECO_REPEATER_HOP       := 300
export ECO_REPEATER_CLEARANCE := 12
BACKEND_SETUP := flow/backend.mk $(SCRIPTS)/backend_common.tcl $(SCRIPTS)/reports.tcl $(SETUP)

.PHONY: scan cts route-global route-detail finish eco gds picture backend
backend: eco views picture
gds: eco

# Scan chains, clock and reset trees
scan: place
	$(call stage,$(B)/5_scan.odb,$(B)/4_place.odb $(SCRIPTS)/scan_stitch.tcl $(BACKEND_SETUP) $(SDC_FILES),$(OPENROAD) $(SCRIPTS)/scan_stitch.tcl)

cts: scan
	$(call stage,$(B)/6_cts.odb,$(B)/5_scan.odb $(SCRIPTS)/cts.tcl $(SCRIPTS)/cts_leaves.tcl $(SCRIPTS)/cts_banks.tcl $(SCRIPTS)/cts_repair.tcl $(SCRIPTS)/backend_shift_hold.tcl $(BACKEND_SETUP) $(SDC_FILES),{ $(OPENROAD) $(SCRIPTS)/cts.tcl && $(OPENROAD) $(SCRIPTS)/cts_banks.tcl && $(OPENROAD) $(SCRIPTS)/cts_repair.tcl && $(OPENROAD) $(SCRIPTS)/backend_shift_hold.tcl; })

# Routing
route-global: cts
	$(call stage,$(B)/7_grt.odb,$(B)/6_cts.odb $(SRAM_LEF_RUN) $(SCRIPTS)/route_global.tcl $(SCRIPTS)/antenna_sinks.tcl $(BACKEND_SETUP) $(SDC_FILES),$(OPENROAD) $(SCRIPTS)/route_global.tcl)

route-detail: route-global
	$(call stage,$(B)/8_route.odb,$(B)/7_grt.odb $(SCRIPTS)/route_detail.tcl $(BACKEND_SETUP),$(OPENROAD) $(SCRIPTS)/route_detail.tcl)

# Fill, final database, DEF, netlist and GDS
finish: route-detail
	$(call stage,$(B)/final.odb,$(B)/8_route.odb $(SCRIPTS)/finish.tcl $(SCRIPTS)/backend_stream.py $(BACKEND_SETUP) $(SDC_FILES),$(OPENROAD) $(SCRIPTS)/finish.tcl)

# ECO round on the finished database; it rewrites final.odb, final.def, final.v and final.gds
# It runs again only when finish has run again, or with new parasitics.
eco: finish
	$(call stage,$(B)/reports/eco.txt,$(B)/final.odb.hash $(wildcard $(ECO_SPEF_DIR)/*.spef) $(SCRIPTS)/eco.tcl $(SCRIPTS)/backend_stream.py $(BACKEND_SETUP) $(SDC_FILES),$(OPENROAD) $(SCRIPTS)/eco.tcl)

# Picture of the routed layout
picture: eco
	$(call stage,$(B)/reports/layout.png,$(B)/final.odb $(SCRIPTS)/backend_picture.tcl,env QT_QPA_PLATFORM=offscreen $(OPENROAD) $(SCRIPTS)/backend_picture.tcl)

# Trial route through overflow, for a first sign-off run on a routed database
# It writes final.odb, final.gds and the rest in place of finish, and is not part of make backend.
export TRIAL_ROUTE_ITERATIONS ?= 1
.PHONY: route-trial
route-trial: cts
	$(call stage,$(B)/reports/trial.txt,$(B)/6_cts.odb $(SCRIPTS)/route_trial.tcl $(BACKEND_SETUP) $(SDC_FILES),{ $(OPENROAD) $(SCRIPTS)/route_trial.tcl && date > $(B)/reports/trial.txt; })
