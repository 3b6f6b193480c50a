# cmmb_sync

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
include flow/config.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export RTL_FILES

B := $(BUILD_DIR)
OPENROAD := openroad -no_init -exit
SCRIPTS := flow/scripts
SETUP := flow/config.mk $(SCRIPTS)/setup.tcl
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth libs floorplan pdn place-global place place-report ci-place \
        floorplan-check floorplan-check-bad early clean
all: place place-report

# Run a stage only when the content of its inputs changed
# $(1) output, $(2) inputs, $(3) command; the log goes to logs/ under the output's name. The command
# runs through run_tool.sh, which ends it when make is stopped.
define stage
	@mkdir -p $(B)/logs $(B)/reports
	@hash=$$({ cat $(2); echo "$(RTL_FILES)"; } | sha256sum | cut -c1-32); \
	log=$(B)/logs/$(basename $(notdir $(1))).log; \
	if [ -f $(1) ] && [ "$$hash" = "$$(cat $(1).hash 2>/dev/null)" ]; then \
		echo "$(notdir $(1)): inputs unchanged"; \
	else \
		echo "$(notdir $(1)): running, log in $$log"; \
		rm -f $(1).hash; \
		start=$$(date +%s); \
		if ! $(SCRIPTS)/run_tool.sh $$PPID $$log '$(3)'; then tail -n 30 $$log; echo "$(notdir $(1)): FAILED"; exit 1; fi; \
		echo $$hash > $(1).hash; \
		echo "$(notdir $(1)): done in $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/stage_times.txt; \
	fi
endef

# Synthesis
synth:
	$(call stage,$(B)/1_synth.v,$(RTL_FILES) $(SCRIPTS)/synth.tcl flow/config.mk flow/synth.mk,yosys -c $(SCRIPTS)/synth.tcl)

# Run-time copies of the SRAM view without its 0.04 ns pin slew limit, one library name per corner
libs: $(SRAM_LIB_RUN_SLOW) $(SRAM_LIB_RUN_FAST)
$(B)/lib/$(SRAM_NAME)_%.lib: $(SRAM_LIB)
	@mkdir -p $(@D)
	sed -e '/max_transition *: *0.04 *;/d' -e 's/^library *(\([A-Za-z0-9_]*\))/library (\1_$*)/' $< > $@

# Run-time copy of the SRAM LEF with a gate area on every input pin
$(SRAM_LEF_RUN): $(SRAM_LEF)
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# Floorplan, power grid and placement
floorplan: synth libs $(SRAM_LEF_RUN)
	$(call stage,$(B)/2_floorplan.odb,$(B)/1_synth.v $(SRAM_LEF_RUN) $(SCRIPTS)/floorplan.tcl flow/floorplan.mk $(SETUP),$(OPENROAD) $(SCRIPTS)/floorplan.tcl)

pdn: floorplan
	$(call stage,$(B)/3_pdn.odb,$(B)/2_floorplan.odb $(SCRIPTS)/pdn.tcl $(SCRIPTS)/reports.tcl flow/pdn.mk $(SETUP),$(OPENROAD) $(SCRIPTS)/pdn.tcl)

place-global: pdn
	$(call stage,$(B)/4_1_global.odb,$(B)/3_pdn.odb $(SCRIPTS)/place_global.tcl $(SCRIPTS)/reports.tcl flow/place.mk $(SETUP) $(SDC_FILES),$(OPENROAD) $(SCRIPTS)/place_global.tcl)

place: place-global
	$(call stage,$(B)/4_place.odb,$(B)/4_1_global.odb $(SCRIPTS)/place_detail.tcl $(SCRIPTS)/reports.tcl flow/place.mk $(SETUP) $(SDC_FILES),$(OPENROAD) $(SCRIPTS)/place_detail.tcl)

# Congestion at global route, and the layout pictures
place-report: place
	$(call stage,$(B)/reports/4_place_congestion.rpt,$(B)/4_place.odb $(SCRIPTS)/place_report.tcl flow/place.mk $(SETUP),env QT_QPA_PLATFORM=offscreen $(OPENROAD) $(SCRIPTS)/place_report.tcl)

# Floorplan targets held against the placed database
CHECK_DB ?= $(B)/4_place.odb
floorplan-check:
	CHECK_DB=$(CHECK_DB) $(OPENROAD) -log $(B)/logs/floorplan_check.log checks/floorplan_check.tcl

# The same check on a deliberately wrong database must fail
floorplan-check-bad: place-global
	GOOD_DB=$(B)/4_1_global.odb BAD_DB=$(B)/bad_floorplan.odb $(OPENROAD) checks/make_bad_floorplan.tcl > $(B)/logs/bad_floorplan.log 2>&1
	@if CHECK_DB=$(B)/bad_floorplan.odb $(OPENROAD) -log $(B)/logs/floorplan_check_bad.log checks/floorplan_check.tcl > /dev/null 2>&1; then \
		echo "floorplan check passed a wrong database"; exit 1; \
	else \
		grep FAIL $(B)/logs/floorplan_check_bad.log; echo "floorplan check rejects the wrong database, as it must"; \
	fi

# CI: the flow through global placement, then the floorplan check on its database
ci-place: place-global
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(B)/4_1_global.odb

# Sign-off's early check of constraints and taps on the placed database
early: place-global
	signoff run signoff/$(DESIGN).toml --early $(B)/4_1_global.odb

clean:
	rm -rf $(B)

# Back end, own checks and CI
include flow/backend.mk
include flow/eco_clock.mk
include flow/eco_shift.mk
include flow/views.mk
include flow/checks.mk

.PHONY: ci
ci:
	flow/ci.sh

# The README's picture, from the routed design's picture
.PHONY: readme-picture
readme-picture:
	convert $(B)/reports/layout.png -resize 640x -colors 64 PNG8:doc/images/routed.png

# The synthesized netlist as final.odb, for a sign-off fault in crossings or structure
# It overwrites the layout's database, so run it only in a fault's copy of the project.
.PHONY: fault-db
fault-db: synth libs $(SRAM_LEF_RUN)
	$(OPENROAD) tests/faults/synth_db.tcl

# Sign-off: the flow to GDS and the views, the sign-off command, then the project's own checks
# Every part runs; the target fails when any of them fails. It runs outside CI, for about two hours.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
.PHONY: signoff own-checks
signoff: backend
	@status=0; \
	signoff run signoff/$(DESIGN).toml --record --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAILED"; exit 1; fi; \
	echo "make signoff: every part passed"

# The project's own checks on the final database and netlist
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory check-scan CHECK_NETLIST=$(B)/final.v || status=1; \
	$(MAKE) --no-print-directory check-xprop || status=1; \
	$(MAKE) --no-print-directory check-tree CHECK_ODB=$(B)/final.odb \
	    CHECK_SPEF_SS=$(B)/final_ss_100C_1v60.spef CHECK_SPEF_FF=$(B)/final_ff_n40C_1v95.spef || status=1; \
	$(MAKE) --no-print-directory check-reset-assertion CHECK_ODB=$(B)/final.odb \
	    CHECK_SPEF_SS=$(B)/final_ss_100C_1v60.spef CHECK_SPEF_FF=$(B)/final_ff_n40C_1v95.spef || status=1; \
	$(MAKE) --no-print-directory floorplan-check CHECK_DB=$(B)/final.odb || status=1; \
	$(MAKE) --no-print-directory check-views || status=1; \
	$(MAKE) --no-print-directory check-scan-bad CHECK_NETLIST=$(B)/final.v || status=1; \
	if $(MAKE) --no-print-directory check-xprop-bad > $(CHECK_DIR)/xprop_bad.log 2>&1; then \
	    echo "check-xprop-bad: the run passed RTL with a register left unreset"; status=1; \
	else echo "check-xprop-bad: the unreset register fails the run, as it must"; fi; \
	$(MAKE) --no-print-directory check-tree-bad CHECK_ODB=$(B)/final.odb \
	    CHECK_SPEF_SS=$(B)/final_ss_100C_1v60.spef CHECK_SPEF_FF=$(B)/final_ff_n40C_1v95.spef || status=1; \
	$(MAKE) --no-print-directory check-reset-assertion-bad CHECK_ODB=$(B)/final.odb \
	    CHECK_SPEF_SS=$(B)/final_ss_100C_1v60.spef CHECK_SPEF_FF=$(B)/final_ff_n40C_1v95.spef || status=1; \
	$(MAKE) --no-print-directory check-views-bad || status=1; \
	exit $$status
