# Project checks outside sign-off

CHECK_DIR     ?= build/checks
CHECK_RTL     ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
CHECK_ODB     ?= build/cmmb_sync/final.odb
CHECK_SDC     ?= constraints/func.sdc
CHECK_SPEF_SS ?=
CHECK_SPEF_TT ?=
CHECK_SPEF_FF ?=
CHECK_NETLIST ?= build/cmmb_sync/final.v

.PHONY: check-xprop check-xprop-bad check-tree check-scan

# Four-state run of the RTL
check-xprop:
	CHECK_DIR=$(CHECK_DIR) checks/xprop.sh

# Same run on a copy of the RTL whose ring node leaves slot_next without a reset
# This target must fail: a pass means that the check has stopped seeing unknowns.
check-xprop-bad:
	rm -rf $(CHECK_DIR)/xprop_bad
	mkdir -p $(CHECK_DIR)/xprop_bad
	cp $(CHECK_RTL) $(CHECK_DIR)/xprop_bad/
	sed -i "/slot_next <= 1'b0;/d" $(CHECK_DIR)/xprop_bad/ring_node.sv
	if cmp -s rtl/ring_node.sv $(CHECK_DIR)/xprop_bad/ring_node.sv; then \
	    echo "check-xprop-bad: no reset of slot_next found in rtl/ring_node.sv"; exit 1; fi
	XPROP_RTL="$(addprefix $(CHECK_DIR)/xprop_bad/,$(notdir $(CHECK_RTL)))" \
	    CHECK_DIR=$(CHECK_DIR)/xprop_bad checks/xprop.sh

# Ring reset swept across an edge of the fast clock, on a gate netlist of the fast crossing half
# Each flop has its own delays and a setup and hold window, which a zero-delay run lacks.
.PHONY: check-ring-reset
check-ring-reset:
	CHECK_DIR=$(CHECK_DIR) checks/ring_reset.sh

# Skew, insertion delay, reset release and clock-path slew on a database with a built tree
check-tree:
	ODB=$(CHECK_ODB) SDC=$(CHECK_SDC) SPEF_SS=$(CHECK_SPEF_SS) SPEF_TT=$(CHECK_SPEF_TT) SPEF_FF=$(CHECK_SPEF_FF) \
	    CHECK_DIR=$(CHECK_DIR)/tree openroad -no_init -exit checks/clock_tree.tcl

# Shift through every chain of a stitched netlist
check-scan:
	CHECK_DIR=$(CHECK_DIR) checks/scan_shift.sh $(CHECK_NETLIST)

# Same shift on a copy of the netlist whose first scan input is tied low
# This target must fail: a pass means that the shift no longer sees a broken chain.
.PHONY: check-scan-bad check-tree-bad
check-scan-bad:
	rm -rf $(CHECK_DIR)/scan_bad
	mkdir -p $(CHECK_DIR)/scan_bad
	sed -E "0,/\.SCD\([^)]*\)/s//.SCD(1'b0)/" $(CHECK_NETLIST) > $(CHECK_DIR)/scan_bad/broken.v
	@if cmp -s $(CHECK_NETLIST) $(CHECK_DIR)/scan_bad/broken.v; then echo "check-scan-bad: no scan input found to break"; exit 1; fi
	@if CHECK_DIR=$(CHECK_DIR)/scan_bad checks/scan_shift.sh $(CHECK_DIR)/scan_bad/broken.v > $(CHECK_DIR)/scan_bad/run.log 2>&1; then \
	    echo "check-scan-bad: the shift passed a broken chain"; exit 1; fi
	@grep -E "SCAN FAIL|fail" $(CHECK_DIR)/scan_bad/run.log | head -n 5
	@echo "check-scan-bad: the broken chain fails, as it must"

# Same measurement with targets that no tree meets (50 ps of skew and 0.5 ns of insertion delay)
# This target must fail: a pass means that the measurement no longer compares.
check-tree-bad:
	@if SKEW_NS=0.05 INSERTION_NS=0.5 ODB=$(CHECK_ODB) SDC=$(CHECK_SDC) SPEF_SS=$(CHECK_SPEF_SS) SPEF_TT=$(CHECK_SPEF_TT) \
	    SPEF_FF=$(CHECK_SPEF_FF) CHECK_DIR=$(CHECK_DIR)/tree_bad openroad -no_init -exit checks/clock_tree.tcl \
	    > $(CHECK_DIR)/tree_bad.log 2>&1; then echo "check-tree-bad: the tree passed targets that it cannot meet"; exit 1; fi
	@grep -E "FAIL" $(CHECK_DIR)/tree_bad.log | head -n 5
	@echo "check-tree-bad: the tightened targets fail, as they must"

# Reset assertion through the asynchronous clears to the outputs, in every functional mode, on a routed database
.PHONY: check-reset-assertion check-reset-assertion-bad
check-reset-assertion:
	ODB=$(CHECK_ODB) SPEF_SS=$(CHECK_SPEF_SS) SPEF_FF=$(CHECK_SPEF_FF) \
	    CHECK_DIR=$(CHECK_DIR)/reset_assertion openroad -no_init -exit checks/reset_assertion.tcl

# Same check with a chip share of 9 ns, more than any layout leaves
# This target must fail on slack: a pass means that the check no longer times the paths.
check-reset-assertion-bad:
	@mkdir -p $(CHECK_DIR)
	@if CHIP_SHARE_NS=9.0 ODB=$(CHECK_ODB) SPEF_SS=$(CHECK_SPEF_SS) SPEF_FF=$(CHECK_SPEF_FF) \
	    CHECK_DIR=$(CHECK_DIR)/reset_assertion_bad openroad -no_init -exit checks/reset_assertion.tcl \
	    > $(CHECK_DIR)/reset_assertion_bad.log 2>&1; then echo "check-reset-assertion-bad: the check passed a share that no layout leaves"; exit 1; fi
	@if ! grep "paths with negative slack" $(CHECK_DIR)/reset_assertion_bad.log; then \
	    echo "check-reset-assertion-bad: the check failed, but not on slack"; tail -n 5 $(CHECK_DIR)/reset_assertion_bad.log; exit 1; fi
	@echo "check-reset-assertion-bad: the oversized share fails, as it must"

# Decoder unit testbench, with code tables that make the hazard logic act
.PHONY: check-decoder check-decoder-bad
check-decoder:
	CHECK_DIR=$(CHECK_DIR) checks/decoder.sh

# Same runs with one expected unload bit of the read-after-write case inverted
# This target must fail: a pass means that the bench no longer compares the unload.
check-decoder-bad:
	rm -rf $(CHECK_DIR)/decoder_bad
	mkdir -p $(CHECK_DIR)/decoder_bad/cases
	cp tests/cases/decoder_*.hex $(CHECK_DIR)/decoder_bad/cases/
	python3 -c "import sys; path = sys.argv[1]; lines = open(path).read().split('\n'); \
	    index = [n for n, text in enumerate(lines) if text and not text.startswith('//')][100]; \
	    lines[index] = '%02x' % (int(lines[index], 16) ^ 1); open(path, 'w').write('\n'.join(lines))" \
	    $(CHECK_DIR)/decoder_bad/cases/decoder_read_after_write_unload.hex
	@if cmp -s tests/cases/decoder_read_after_write_unload.hex $(CHECK_DIR)/decoder_bad/cases/decoder_read_after_write_unload.hex; then \
	    echo "check-decoder-bad: the expected unload was not changed"; exit 0; fi
	DECODER_CASES_DIR=$(CHECK_DIR)/decoder_bad/cases CHECK_DIR=$(CHECK_DIR)/decoder_bad checks/decoder.sh

# Interpolation divider unit testbench, with every cycle compared against its model
.PHONY: check-divider check-divider-bad
check-divider:
	CHECK_DIR=$(CHECK_DIR) checks/divider.sh

# Same bench on a copy of the divider that sets quotient bit 1 in the start cycle
# The bench must fail on that copy, and this target passes only when it does.
DIVIDER_BAD := $(CHECK_DIR)/divider_bad
check-divider-bad:
	rm -rf $(DIVIDER_BAD)
	mkdir -p $(DIVIDER_BAD)
	sed "s/divisor <= denominator;/&\n            quotient[1] <= 1'b1;/" rtl/peak_divider.sv > $(DIVIDER_BAD)/peak_divider.sv
	@if [ "$$(grep -c "quotient\[1\] <= 1'b1;" $(DIVIDER_BAD)/peak_divider.sv)" -ne 1 ]; then \
	    echo "check-divider-bad: no start branch found in rtl/peak_divider.sv"; exit 1; fi
	@if DIVIDER_RTL=$(DIVIDER_BAD)/peak_divider.sv CHECK_DIR=$(DIVIDER_BAD) checks/divider.sh > $(DIVIDER_BAD)/run.log 2>&1; then \
	    echo "check-divider-bad: the bench passed the forced quotient bit"; exit 1; fi
	@if ! grep -m 3 "DIVIDER FAIL .*(bit 1), held in the start cycle" $(DIVIDER_BAD)/run.log; then \
	    echo "check-divider-bad: the bench failed, but not on the start cycle"; tail -n 5 $(DIVIDER_BAD)/run.log; exit 1; fi
	@echo "check-divider-bad: the forced quotient bit fails, as it must"

# Abstract and timing models read back against the layout and its extracted timing
VIEWS_DIR ?= $(B)/views
VIEWS_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
VIEWS_LIBRARY_DIR ?= $(VIEWS_DIR)
VIEWS_CORNERS ?=
TECH_LEF_OVERLAP := $(B)/lef/sky130_fd_sc_hd_overlap.tlef
VIEWS_READBACK := env ODB=$(B)/final.odb SDC=constraints/func.sdc TECH_LEF_OVERLAP=$(TECH_LEF_OVERLAP) \
    VIEWS_DIR=$(VIEWS_DIR) openroad -no_init -exit checks/views_readback.tcl

# Run-time copy of the kit's technology LEF with an OVERLAP layer, which the abstract's outline is drawn on
$(TECH_LEF_OVERLAP): $(TECH_LEF)
	@mkdir -p $(@D)
	awk '{ print } /^END met5/ { print ""; print "LAYER OVERLAP"; print "  TYPE OVERLAP ;"; print "END OVERLAP" }' $< > $@
	grep -q "^LAYER OVERLAP" $@

.PHONY: check-views check-views-bad
check-views: $(TECH_LEF_OVERLAP)
	VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIBRARY_DIR=$(VIEWS_LIBRARY_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" CHECK_DIR=$(CHECK_DIR)/views \
	    $(VIEWS_READBACK)

# Same check on an abstract with one pin moved along its edge, then on a model without one pin's setup arc
# This target must fail on each copy: a pass means that the check no longer compares that part.
VIEWS_BAD := $(CHECK_DIR)/views_bad
VIEWS_BAD_PIN := sb_slot_valid
VIEWS_BAD_CORNER := ss_100C_1v60
check-views-bad: $(TECH_LEF_OVERLAP)
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/lib
	awk '/^  PIN $(VIEWS_BAD_PIN)$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 20; $$4 += 20; pin = 0 } { print }' \
	    $(VIEWS_LEF) > $(VIEWS_BAD)/moved_pin.lef
	@if cmp -s $(VIEWS_LEF) $(VIEWS_BAD)/moved_pin.lef; then echo "check-views-bad: no pin $(VIEWS_BAD_PIN) found to move"; exit 1; fi
	awk '/pin\("$(VIEWS_BAD_PIN)"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { drop = 1 } \
	    { lines[++count] = $$0 } /^      timing\(\) \{/ { start = count } \
	    drop && /^      \}/ { count = start - 1; drop = 0; pin = 0 } \
	    END { for (i = 1; i <= count; i++) print lines[i] }' \
	    $(VIEWS_LIBRARY_DIR)/$(DESIGN)_$(VIEWS_BAD_CORNER).lib > $(VIEWS_BAD)/lib/$(DESIGN)_$(VIEWS_BAD_CORNER).lib
	@if cmp -s $(VIEWS_LIBRARY_DIR)/$(DESIGN)_$(VIEWS_BAD_CORNER).lib $(VIEWS_BAD)/lib/$(DESIGN)_$(VIEWS_BAD_CORNER).lib; then \
	    echo "check-views-bad: no setup arc of $(VIEWS_BAD_PIN) found to drop"; exit 1; fi
	@if VIEWS_LEF=$(VIEWS_BAD)/moved_pin.lef VIEWS_LIBRARY_DIR=$(VIEWS_LIBRARY_DIR) CHECK_DIR=$(VIEWS_BAD)/pin \
	    $(VIEWS_READBACK) > $(VIEWS_BAD)/pin.log 2>&1; then echo "check-views-bad: the moved pin passed"; exit 1; fi
	@if ! grep "MISMATCH pin $(VIEWS_BAD_PIN):" $(VIEWS_BAD)/pin.log; then \
	    echo "check-views-bad: the check failed, but not on the moved pin"; tail -n 5 $(VIEWS_BAD)/pin.log; exit 1; fi
	@echo "check-views-bad: the moved pin fails, as it must"
	@if VIEWS_LEF=$(VIEWS_LEF) VIEWS_LIBRARY_DIR=$(VIEWS_BAD)/lib VIEWS_CORNERS=$(VIEWS_BAD_CORNER) CHECK_DIR=$(VIEWS_BAD)/arc \
	    $(VIEWS_READBACK) > $(VIEWS_BAD)/arc.log 2>&1; then echo "check-views-bad: the dropped arc passed"; exit 1; fi
	@if ! grep "MISMATCH $(VIEWS_BAD_CORNER): $(VIEWS_BAD_PIN) has a max path" $(VIEWS_BAD)/arc.log; then \
	    echo "check-views-bad: the check failed, but not on the dropped arc"; tail -n 5 $(VIEWS_BAD)/arc.log; exit 1; fi
	@echo "check-views-bad: the dropped setup arc fails, as it must"

# Register-bank clock gates: each gated unit against its release 1.2 copy, with random stops
.PHONY: check-clock-gates check-clock-gates-bad
check-clock-gates:
	CHECK_DIR=$(CHECK_DIR) checks/clock_gates.sh

# Same bench on two copies: a score_low gate that misses the shifts, and a store gate that also opens on allocates
# The bench must fail on each copy, on the bank concerned, and this target passes only when it does.
CLOCK_GATES_BAD := $(CHECK_DIR)/clock_gates_bad
check-clock-gates-bad:
	rm -rf $(CLOCK_GATES_BAD)
	mkdir -p $(CLOCK_GATES_BAD)/missing/rtl $(CLOCK_GATES_BAD)/extra/rtl
	cp rtl/*.sv $(CLOCK_GATES_BAD)/missing/rtl/
	cp rtl/*.sv $(CLOCK_GATES_BAD)/extra/rtl/
	sed -i "s/\.enable   (shifting || add_pilot),/.enable   (add_pilot),/" $(CLOCK_GATES_BAD)/missing/rtl/pilot_search.sv
	sed -i "s/\.enable   (store_here\[slot\]),/.enable   (store_here[slot] || allocate),/" $(CLOCK_GATES_BAD)/extra/rtl/ldpc_edge_buffer.sv
	@if cmp -s rtl/pilot_search.sv $(CLOCK_GATES_BAD)/missing/rtl/pilot_search.sv; then \
	    echo "check-clock-gates-bad: no score_low gate enable found in rtl/pilot_search.sv"; exit 1; fi
	@if cmp -s rtl/ldpc_edge_buffer.sv $(CLOCK_GATES_BAD)/extra/rtl/ldpc_edge_buffer.sv; then \
	    echo "check-clock-gates-bad: no store gate enable found in rtl/ldpc_edge_buffer.sv"; exit 1; fi
	@if CLOCK_GATES_RTL_DIR=$(CLOCK_GATES_BAD)/missing/rtl CHECK_DIR=$(CLOCK_GATES_BAD)/missing checks/clock_gates.sh \
	    > $(CLOCK_GATES_BAD)/missing/run.log 2>&1; then echo "check-clock-gates-bad: the bench passed the lost shift edges"; exit 1; fi
	@if ! grep -m 3 "GATES FAIL .*pilot score_low" $(CLOCK_GATES_BAD)/missing/run.log; then \
	    echo "check-clock-gates-bad: the bench failed, but not on the scores"; tail -n 5 $(CLOCK_GATES_BAD)/missing/run.log; exit 1; fi
	@echo "check-clock-gates-bad: the lost shift edges fail, as they must"
	@if CLOCK_GATES_RTL_DIR=$(CLOCK_GATES_BAD)/extra/rtl CHECK_DIR=$(CLOCK_GATES_BAD)/extra checks/clock_gates.sh \
	    > $(CLOCK_GATES_BAD)/extra/run.log 2>&1; then echo "check-clock-gates-bad: the bench passed the extra store edges"; exit 1; fi
	@if ! grep -m 3 "GATES FAIL .*edge buffer values" $(CLOCK_GATES_BAD)/extra/run.log; then \
	    echo "check-clock-gates-bad: the bench failed, but not on the stored values"; tail -n 5 $(CLOCK_GATES_BAD)/extra/run.log; exit 1; fi
	@echo "check-clock-gates-bad: the extra store edges fail, as they must"

# Extra benches, built and run as signoff/cmmb_sync.toml lists them
# Verilator prints its own lines, starting with "- ", after the bench's last one.
EXTRA_BENCH_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
EXTRA_BENCH_ENTRY := python3 -c "import sys, tomllib; \
    benches = tomllib.load(open('signoff/cmmb_sync.toml', 'rb')).get('extra_bench', []); \
    entry = [bench for bench in benches if bench['top'] == sys.argv[1]]; \
    sys.exit('no %s bench in signoff/cmmb_sync.toml' % sys.argv[1]) if not entry else print('\n'.join(entry[0][sys.argv[2]]))"

# Build one extra bench: target name, top module, check folder, RTL files
define extra_bench_build
@for tool in verilator python3 timeout; do \
    command -v $$tool > /dev/null || { echo "$(1): $$tool is not installed"; exit 1; }; done
@for file in $(EXTRA_BENCH_KIT)/primitives.v $(EXTRA_BENCH_KIT)/sky130_fd_sc_hd.v; do \
    [ -r $$file ] || { echo "$(1): cannot read $$file"; exit 1; }; done
rm -rf $(3)
mkdir -p $(3)
$(EXTRA_BENCH_ENTRY) $(2) files > $(3)/files.txt
$(EXTRA_BENCH_ENTRY) $(2) plusargs > $(3)/runs.txt
@echo "$(1): building $(2), log in $(3)/build.log"
@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
    -j 4 --top-module $(2) --Mdir $(3)/obj -o $(2) \
    $(4) $$(cat $(3)/files.txt) -v $(EXTRA_BENCH_KIT)/primitives.v -v $(EXTRA_BENCH_KIT)/sky130_fd_sc_hd.v \
    > $(3)/build.log 2>&1 || { tail -n 20 $(3)/build.log; echo "$(1): the build failed"; exit 1; }
endef

# Run each listed run of a built bench, which passes on its last line alone: target name, top module, check folder
define extra_bench_runs
@failed=0; run=0; \
while read -r arguments; do \
    run=$$((run + 1)); log=$(3)/run$$run.log; \
    echo "$(1): run $$run, $$arguments"; \
    timeout 120 $(3)/obj/$(2) $$arguments > $$log 2>&1; status=$$?; \
    sed 's/^/    /' $$log; \
    last=$$(grep -v '^- ' $$log | tail -n 1); \
    if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|%Error' $$log; then \
        echo "$(1): run $$run failed (status $$status)"; failed=$$((failed + 1)); \
    fi; \
done < $(3)/runs.txt; \
[ $$run -gt 0 ] || { echo "$(1): no runs listed"; exit 1; }; \
[ $$failed -eq 0 ] || { echo "$(1): $$failed of $$run runs failed"; exit 1; }; \
echo "$(1): $$run runs passed"
endef

# Pilot search after a stop
PILOT_STOP_DIR := $(CHECK_DIR)/pilot_stop

.PHONY: check-pilot-stop
check-pilot-stop:
	$(call extra_bench_build,check-pilot-stop,pilot_stop_tb,$(PILOT_STOP_DIR),$(CHECK_RTL))
	$(call extra_bench_runs,check-pilot-stop,pilot_stop_tb,$(PILOT_STOP_DIR))

# Same check on release 1.2's fast half, whose ring reset could strobe the registers
# This target must fail: a pass means that the check no longer sees the skewed clears.
RING_RESET_BAD := $(CHECK_DIR)/ring_reset_bad
.PHONY: check-ring-reset-bad
check-ring-reset-bad:
	rm -rf $(RING_RESET_BAD)
	mkdir -p $(RING_RESET_BAD)/rtl
	git show c7f2925:rtl/ring_bridge_fast.sv > $(RING_RESET_BAD)/rtl/ring_bridge_fast.sv
	git show c7f2925:rtl/sync_2ff.sv > $(RING_RESET_BAD)/rtl/sync_2ff.sv
	@if RING_RESET_RTL="$(RING_RESET_BAD)/rtl/ring_bridge_fast.sv rtl/reset_sync.sv rtl/reset_select.sv $(RING_RESET_BAD)/rtl/sync_2ff.sv" \
	    CHECK_DIR=$(RING_RESET_BAD) checks/ring_reset.sh > $(RING_RESET_BAD)/run.log 2>&1; then \
	    echo "check-ring-reset-bad: release 1.2's fast half passed"; exit 1; fi
	@if ! grep -m 2 "RING RESET CASE [12] FAIL" $(RING_RESET_BAD)/run.log; then \
	    echo "check-ring-reset-bad: the check failed, but not on a strobe"; tail -n 5 $(RING_RESET_BAD)/run.log; exit 1; fi
	@echo "check-ring-reset-bad: release 1.2's fast half fails, as it must"

# Ring reset while a fast clock is halted, then an access before the clock returns and a stop after it
RING_HALTED_DIR := $(CHECK_DIR)/ring_halted

.PHONY: check-ring-halted
check-ring-halted:
	$(call extra_bench_build,check-ring-halted,ring_halted_reset_tb,$(RING_HALTED_DIR),$(CHECK_RTL))
	$(call extra_bench_runs,check-ring-halted,ring_halted_reset_tb,$(RING_HALTED_DIR))

# Same bench on the fast half before its request copy waited for ring_ready, the rest of the RTL as it is
# Each run must fail on the hang, a BUSY answer or a missing stop acknowledge, and this target passes only when they all do.
RING_HALTED_BAD := $(CHECK_DIR)/ring_halted_bad
RING_HALTED_BAD_RTL := $(patsubst rtl/ring_bridge_fast.sv,$(RING_HALTED_BAD)/rtl/ring_bridge_fast.sv,$(CHECK_RTL))

.PHONY: check-ring-halted-bad
check-ring-halted-bad:
	rm -rf $(RING_HALTED_BAD)
	mkdir -p $(RING_HALTED_BAD)/rtl
	git show 044fe13:rtl/ring_bridge_fast.sv > $(RING_HALTED_BAD)/rtl/ring_bridge_fast.sv
	@if cmp -s rtl/ring_bridge_fast.sv $(RING_HALTED_BAD)/rtl/ring_bridge_fast.sv; then \
	    echo "check-ring-halted-bad: the old fast half is the same as rtl/ring_bridge_fast.sv"; exit 1; fi
	@case " $(RING_HALTED_BAD_RTL) " in *" $(RING_HALTED_BAD)/rtl/ring_bridge_fast.sv "*) ;; \
	    *) echo "check-ring-halted-bad: no rtl/ring_bridge_fast.sv in the RTL list"; exit 1 ;; esac
	$(call extra_bench_build,check-ring-halted-bad,ring_halted_reset_tb,$(RING_HALTED_BAD)/bench,$(RING_HALTED_BAD_RTL))
	@hung=0; run=0; \
	while read -r arguments; do \
	    run=$$((run + 1)); log=$(RING_HALTED_BAD)/bench/run$$run.log; \
	    echo "check-ring-halted-bad: run $$run, $$arguments"; \
	    timeout 120 $(RING_HALTED_BAD)/bench/obj/ring_halted_reset_tb $$arguments > $$log 2>&1; status=$$?; \
	    last=$$(grep -v '^- ' $$log | tail -n 1); \
	    if [ $$status -eq 124 ]; then \
	        echo "check-ring-halted-bad: run $$run timed out"; \
	    elif [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' $$log; then \
	        echo "check-ring-halted-bad: run $$run passed the old fast half"; \
	    elif grep -q '^BENCH FAIL hang:' $$log; then \
	        grep -E '^BENCH FAIL at .*hang:' $$log | sed 's/^/    /'; hung=$$((hung + 1)); \
	    else \
	        tail -n 5 $$log | sed 's/^/    /'; echo "check-ring-halted-bad: run $$run failed, but not on the hang"; \
	    fi; \
	done < $(RING_HALTED_BAD)/bench/runs.txt; \
	[ $$run -gt 0 ] || { echo "check-ring-halted-bad: no runs listed"; exit 1; }; \
	[ $$hung -eq $$run ] || { echo "check-ring-halted-bad: $$hung of $$run runs failed on the hang"; exit 1; }; \
	echo "check-ring-halted-bad: the old fast half hangs in all $$run runs, as it must"
