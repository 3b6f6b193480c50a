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
