#!/bin/bash
# Ring reset check of the fast crossing half

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "ring_reset: $1"
    echo "RING RESET FAIL $2"
    exit 1
}

work=${CHECK_DIR:-build/checks}/ring_reset
rtl=${RING_RESET_RTL:-rtl/ring_bridge_fast.sv rtl/reset_sync.sv rtl/reset_select.sv rtl/sync_2ff.sv}
seeds=${RING_RESET_SEEDS:-30}
limit=${RING_RESET_TIMEOUT:-300}
kit_cells=checks/ring_reset_kit.sv
cell_models=checks/ring_reset_cells.v
bench=checks/ring_reset_tb.sv

# Check the inputs and tools
for tool in yosys iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed" "(no $tool)"
done
[ -n "$rtl" ] || fail "no RTL files" "(no RTL)"
[[ "$seeds" =~ ^[1-9][0-9]*$ ]] || fail "RING_RESET_SEEDS must be a positive count, not '$seeds'" "(no sweep)"
for file in $rtl "$kit_cells" "$cell_models" "$bench"; do
    [ -r "$file" ] || fail "cannot read $file" "(missing input)"
done
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# Synthesize to Yosys's own gates, enables as multiplexers
echo "ring_reset: synthesizing ring_bridge_fast from $(echo $rtl | wc -w) RTL files, log in $work/synth.log"
yosys -q -l "$work/synth.log" -p "
    read_slang --top ring_bridge_fast $rtl $kit_cells
    hierarchy -check -top ring_bridge_fast
    synth -flatten -top ring_bridge_fast
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01 -cell \$_DFFSR_PNN_ 01
    opt_clean
    tee -q -o $work/cells.txt stat
    write_verilog -noattr -noexpr $work/ring_bridge_fast.v
" > /dev/null 2>&1 || { tail -n 20 "$work/synth.log"; fail "Yosys could not synthesize the unit" "(synthesis)"; }
flops=$(grep -cE '^\s*\\\$_(DFF|DFFSR)_[A-Z0-9]*_ ' "$work/ring_bridge_fast.v")
[ "$flops" -gt 0 ] || fail "the netlist has no flops" "(empty netlist)"
echo "ring_reset: netlist of $flops flops in $work/ring_bridge_fast.v"

# Compile the bench with the timed cell models
echo "ring_reset: compiling with Icarus, log in $work/compile.log"
iverilog -g2012 -s ring_reset_tb -o "$work/ring_reset.vvp" "$bench" "$cell_models" "$work/ring_bridge_fast.v" \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "Icarus could not compile the netlist" "(compile)"; }

# Run both cases side by side, each line marked with its case
echo "ring_reset: running $seeds seeds per case"
for case in 1 2; do
    rm -f "$work/case$case.status"
    { timeout "$limit" vvp -n "$work/ring_reset.vvp" +case=$case +seeds="$seeds" 2>&1; echo $? > "$work/case$case.status"; } \
        | tee "$work/case$case.log" | sed -u 's/^/    /' &
done
wait
for case in 1 2; do
    [ -r "$work/case$case.status" ] || fail "case $case left no exit status" "(simulation)"
    status=$(cat "$work/case$case.status")
    [ "$status" -ne 124 ] || fail "case $case timed out after $limit s" "(timeout)"
    [ "$status" -eq 0 ] || fail "case $case ended with status $status" "(simulation)"
done

# Read each case's lines and its one verdict
verdict=""
for case in 1 2; do
    log=$work/case$case.log
    unparsed=$(grep -vE '^ring_reset: |^RING RESET CASE [12] (PASS|FAIL)|^checks/ring_reset_tb\.sv:[0-9]+: \$finish called at ' "$log")
    [ -z "$unparsed" ] || fail "unparsed lines in $log: $unparsed" "(unparsed output)"
    grep -q '\$finish called at ' "$log" || fail "case $case stopped early" "(case $case stopped early)"
    [ "$(grep -cE "^RING RESET CASE [12] (PASS|FAIL)" "$log")" -eq 1 ] || fail "case $case gave no verdict" "(no verdict)"
    [ "$(grep -cE "^RING RESET CASE $case (PASS$|FAIL )" "$log")" -eq 1 ] || fail "case $case verdict unreadable" "(no verdict)"
    if [ -z "$verdict" ] && grep -q "^RING RESET CASE $case FAIL " "$log"; then
        verdict="case $case $(sed -n "s/^RING RESET CASE $case FAIL //p" "$log")"
    fi
done
echo "ring_reset: finished in $(( $(date +%s) - start )) s"
[ -z "$verdict" ] || { echo "RING RESET FAIL $verdict"; exit 1; }
echo "RING RESET PASS"
