#!/bin/bash
# Scan shift simulation of a stitched cmmb_sync netlist

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: $1"
    echo "SCAN FAIL"
    exit 1
}

netlist=${1:-${NETLIST:-}}
work=${CHECK_DIR:-build/checks}/scan_shift
kit=${PDK_ROOT:-}/sky130A/libs.ref
liberty=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
gate_model=checks/sky130_fd_sc_hd__sdlclkp_4.v

# Inputs
[ -n "$netlist" ] || fail "give the netlist as NETLIST or as the first argument"
for file in "$netlist" "$liberty" "$sram_model" "$gate_model" checks/scan_shift.sv; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# Take every flip-flop as a bound on the longest chain
flops=$(grep -cE '^\s*sky130_fd_sc_hd__[a-z]*df[a-z0-9]*_[0-9]+\s' "$netlist")
[ "$flops" -gt 0 ] || fail "no flip-flops in $netlist"
echo "scan_shift: $netlist holds $flops flip-flops"

# Connect the netlist's own ports: one tester clock, resets inactive, shift on, other inputs low
python3 - "$netlist" "$work/scan_shift_ports.svh" <<'PORTS' || fail "the ports of cmmb_sync in $netlist do not suit the bench"
import re, sys
text = open(sys.argv[1]).read()
module = re.search(r"^\s*module\s+cmmb_sync\b(.*?)^\s*endmodule", text, re.S | re.M)
if not module:
    sys.exit("scan_shift: no module cmmb_sync")
ties = {"clk_sample": "tester_clock", "clk_decoder": "tester_clock", "clk_ring": "tester_clock",
        "rst_sample_n": "1'b1", "rst_decoder_n": "1'b1", "rst_ring_n": "1'b1",
        "scan_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
found = set()
lines = []
for direction, names in re.findall(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+)?(?:\[[^\]]+\]\s*)?([^;]+);", module.group(1), re.M):
    for name in re.findall(r"\\\S+|[A-Za-z_]\w*", names):
        base, index = re.fullmatch(r"\\?([A-Za-z_]\w*)(\[\d+\])?", name).groups()
        index = index or ""
        found.add(base + index if index else base)
        port = name + " " if name.startswith("\\") else name
        if base in ties:
            lines.append("        .%s(%s%s)" % (port, ties[base], index if base in ("scan_in", "scan_out") else ""))
        elif direction == "input":
            lines.append("        .%s('0)" % port)
        else:
            lines.append("        .%s()" % port)
needed = [name for name in ties if name not in ("scan_in", "scan_out")]
needed += ["scan_in", "scan_out"]
missing = [name for name in needed if name not in found and not all("%s[%d]" % (name, k) in found for k in range(8))]
if missing:
    sys.exit("scan_shift: cmmb_sync lacks " + ", ".join(missing))
open(sys.argv[2], "w").write(",\n".join(lines) + "\n")
PORTS

# Model the kit's cells from their Liberty functions. Liberty gives the clock gate none, so it has a model of its own.
echo "scan_shift: writing cell models from $(basename "$liberty")"
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not model the cells, see $work/cells.log"

# Build
echo "scan_shift: building with Verilator, log in $work/build.log"
verilator --binary --timing -j 2 --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
    -Wno-MULTIDRIVEN --top-module scan_shift -Mdir "$work/obj" -I"$work" \
    checks/scan_shift.sv "$netlist" "$work/cells.v" "$gate_model" "$sram_model" \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "Verilator build failed"; }

# Shift from a random start
"$work/obj/Vscan_shift" +max_length=$((flops + 1)) +verilator+rand+reset+2 +verilator+seed+7 2>&1 \
    | tee "$work/scan_shift.log"
status=$?
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"
unparsed=$(grep -vE '^scan_shift: |^SCAN (PASS|FAIL)$|^- .*(Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )' \
    "$work/scan_shift.log")
[ -z "$unparsed" ] || fail "unparsed lines in $work/scan_shift.log: $unparsed"
[ "$(grep -c '^SCAN PASS$' "$work/scan_shift.log")" -eq 1 ] || exit 1

# Count the flip-flops left off the chains
chained=$(( $(sed -n 's/^scan_shift: [0-7] *\([0-9]*\) .*pass$/\1/p' "$work/scan_shift.log" | paste -sd+) ))
echo "scan_shift: $chained of $flops flip-flops are on the chains"
exit 0
