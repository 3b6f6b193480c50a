# Clock skew round, after the functional ECO round and ahead of the shift-mode round (flow/scripts/eco_clock.tcl)
# It rewrites final.odb, final.def, final.v, final.gds and final_*.spef when it keeps its result. It runs
# again when its inputs change, and when final.odb is neither the one that it left nor the one that the
# shift-mode round left after it, since a new functional round rewrites final.odb with the same report.

# Skew that the round aims at: the specification's 0.6 ns less the 50 ps of margin that release 1.3
# keeps, and 20 ps for the difference between the round's measure and the tree check's. The masters
# that an early leaf may take, largest first. The output slew that a swapped leaf may reach at ss (about
# 0.13 ns at tt, under the 150 ps clock-path limit: a probe on run 23's leaves read 0.63 to 0.64 times
# the ss slew at tt).
export CLOCK_SKEW_TARGET  := 0.53
export CLOCK_SWAP_MASTERS := sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
export CLOCK_SWAP_SLEW    := 0.20
# Clock buffer put ahead of a leaf that a smaller master left under the floor (about 0.1 to 0.15 ns at ss
# into a clkbuf_16 input)
export CLOCK_DELAY_MASTER := sky130_fd_sc_hd__clkbuf_2
# Latest register clock arrival at ss above which the busiest buffer on its way is split, 50 ps under the
# specification's 3.5 ns less 20 ps for the round's measure against the tree check's; only a buffer whose
# output slew at ss reaches CLOCK_SPLIT_SLEW is split (a leaf with its registers has about 0.13 ns)
export CLOCK_LATE_TARGET := 3.43
export CLOCK_SPLIT_SLEW  := 0.30
# Passes of the choice, each measured again, since a smaller leaf clocks its siblings earlier
export CLOCK_SWAP_PASSES  := 4

.PHONY: eco-clock
ECO_CLOCK_INPUTS := $(B)/reports/eco.txt flow/eco_clock.mk $(SCRIPTS)/eco_clock.tcl $(SCRIPTS)/wire_reach.tcl $(SCRIPTS)/backend_stream.py $(BACKEND_SETUP) $(SDC_FILES)
eco-clock: eco
	@mkdir -p $(B)/logs $(B)/reports
	@hash=$$({ cat $(ECO_CLOCK_INPUTS); echo "$(RTL_FILES)"; } | sha256sum | cut -c1-32); \
	left=$$(sha256sum $(B)/final.odb | cut -c1-32); \
	log=$(B)/logs/eco_clock.log; \
	if [ -f $(B)/reports/eco_clock.txt ] && [ "$$hash" = "$$(cat $(B)/reports/eco_clock.txt.hash 2>/dev/null)" ] \
	        && { [ "$$left" = "$$(cat $(B)/reports/eco_clock.final 2>/dev/null)" ] \
	             || [ "$$left" = "$$(cat $(B)/reports/eco_shift.final 2>/dev/null)" ]; }; then \
		echo "eco_clock.txt: inputs unchanged"; \
	else \
		echo "eco_clock.txt: running, log in $$log"; \
		rm -f $(B)/reports/eco_clock.txt.hash $(B)/reports/eco_clock.final $(B)/reports/eco_shift.final; \
		start=$$(date +%s); \
		if ! $(SCRIPTS)/run_tool.sh $$PPID $$log '$(OPENROAD) $(SCRIPTS)/eco_clock.tcl'; then tail -n 30 $$log; echo "eco_clock.txt: FAILED"; exit 1; fi; \
		echo $$hash > $(B)/reports/eco_clock.txt.hash; \
		sha256sum $(B)/final.odb | cut -c1-32 > $(B)/reports/eco_clock.final; \
		echo "eco_clock.txt: done in $$(( $$(date +%s) - start )) s" | tee -a $(B)/logs/stage_times.txt; \
	fi
