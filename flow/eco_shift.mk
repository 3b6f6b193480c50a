# ECO round of the scan shift mode, after the functional and clock skew rounds (flow/scripts/eco_shift.tcl)
# It rewrites final.odb, final.def, final.v, final.gds and final_*.spef when it keeps its result. It runs
# again when its inputs change, and also when final.odb is no longer the one it left, since a new
# functional or clock skew round rewrites final.odb with the same report.
.PHONY: eco-shift
ECO_SHIFT_INPUTS := $(B)/reports/eco.txt $(B)/reports/eco_clock.txt $(SCRIPTS)/eco_shift.tcl $(SCRIPTS)/backend_stream.py $(BACKEND_SETUP) $(SDC_FILES)
eco-shift: eco-clock
	@mkdir -p $(B)/logs $(B)/reports
	@hash=$$({ cat $(ECO_SHIFT_INPUTS); echo "$(RTL_FILES)"; } | sha256sum | cut -c1-32); \
	left=$$(sha256sum $(B)/final.odb | cut -c1-32); \
	log=$(B)/logs/eco_shift.log; \
	if [ -f $(B)/reports/eco_shift.txt ] && [ "$$hash" = "$$(cat $(B)/reports/eco_shift.txt.hash 2>/dev/null)" ] \
	        && [ "$$left" = "$$(cat $(B)/reports/eco_shift.final 2>/dev/null)" ]; then \
		echo "eco_shift.txt: inputs unchanged"; \
	else \
		echo "eco_shift.txt: running, log in $$log"; \
		rm -f $(B)/reports/eco_shift.txt.hash $(B)/reports/eco_shift.final; \
		start=$$(date +%s); \
		if ! $(SCRIPTS)/run_tool.sh $$PPID $$log '$(OPENROAD) $(SCRIPTS)/eco_shift.tcl'; then tail -n 30 $$log; echo "eco_shift.txt: FAILED"; exit 1; fi; \
		echo $$hash > $(B)/reports/eco_shift.txt.hash; \
		sha256sum $(B)/final.odb | cut -c1-32 > $(B)/reports/eco_shift.final; \
		echo "eco_shift.txt: done in $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/stage_times.txt; \
	fi
