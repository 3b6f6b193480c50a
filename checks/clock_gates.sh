#!/bin/bash
# Register-bank clock gate testbench in Icarus

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "clock_gates: $1"
    echo "CLOCK GATES CHECK FAIL"
    exit 1
}

work=${CHECK_DIR:-build/checks}/clock_gates
rtl_dir=${CLOCK_GATES_RTL_DIR:-rtl}
arguments=${CLOCK_GATES_ARGUMENTS:-"+seed=1"}
limit=${CLOCK_GATES_TIMEOUT:-300}
release=${CLOCK_GATES_RELEASE:-c7f2925}
kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
bench=checks/clock_gates_tb.sv
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
rtl="clock_gate.sv pilot_rom.sv pilot_power.sv pilot_search.sv sram_512x32.sv correlator.sv cordic_angle.sv
     peak_divider.sv peak_unit.sv byte_output.sv ldpc_edge_buffer.sv"
gated_units="pilot_search correlator peak_unit cordic_angle byte_output ldpc_edge_buffer"

# Inputs and tools
for tool in git iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
sources=""
for file in $rtl; do
    sources="$sources $rtl_dir/$file"
done
for file in $sources "$bench" "$sram_model" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v"; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# Write the reference copies: each gated unit as release 1.2 had it, without bank gates, renamed
# The renaming covers every gated unit, so the reference peak unit instantiates the reference CORDIC.
reference_dir=$work/reference
rm -rf "$reference_dir"
mkdir -p "$reference_dir"
git rev-parse --verify --quiet "$release^{commit}" > /dev/null \
    || fail "commit $release (release 1.2) is not in this clone, so the reference copies cannot be written"
pattern=$(echo $gated_units | sed 's/ /|/g')
references=""
for unit in $gated_units; do
    git show "$release:rtl/$unit.sv" | sed -E "s/\b($pattern)\b/\1_reference/g" > "$reference_dir/${unit}_reference.sv" \
        || fail "cannot read rtl/$unit.sv of $release"
    grep -q "^module ${unit}_reference " "$reference_dir/${unit}_reference.sv" || fail "no module ${unit}_reference written"
    references="$references $reference_dir/${unit}_reference.sv"
done
echo "clock_gates: reference copies of $(echo $gated_units | wc -w) units from $release in $reference_dir"

# Compile with the kit's clock-gate model, which Icarus takes from the kit's library file
# Icarus cannot run the pilot search's concurrent assertion, so it is skipped.
echo "clock_gates: compiling $(echo $rtl | wc -w) RTL files from $rtl_dir with Icarus, log in $work/compile.log"
rm -f "$work/clock_gates_tb.vvp"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s clock_gates_tb -o "$work/clock_gates_tb.vvp" \
    "$bench" $sources $references "$sram_model" -l "$kit/primitives.v" -l "$kit/sky130_fd_sc_hd.v" \
    > "$work/compile.log" 2>&1 || { cat "$work/compile.log"; fail "Icarus could not compile the testbench"; }

# Run
echo "clock_gates: running ($arguments), log in $work/run.log"
start=$(date +%s)
timeout "$limit" vvp -n "$work/clock_gates_tb.vvp" $arguments > "$work/run.log" 2>&1
status=$?
sed 's/^/    /' "$work/run.log"
[ "$status" -ne 124 ] || fail "the simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

# Every line must be the bench's own, and the run must have reached its end
unparsed=$(grep -vE '^clock_gates_tb: |^GATES (PASS|FAIL)|^checks/clock_gates_tb\.sv:[0-9]+: \$finish called at ' "$work/run.log")
[ -z "$unparsed" ] || fail "unparsed lines in $work/run.log: $unparsed"
grep -q '\$finish called at ' "$work/run.log" || fail "the simulation stopped early"
! grep -q '^GATES FAIL' "$work/run.log" || fail "a gated unit differs from its release 1.2 copy"
[ "$(grep -c '^GATES PASS$' "$work/run.log")" -eq 1 ] || fail "the bench did not reach its end"
echo "clock_gates: passed in $(( $(date +%s) - start )) s"
echo "CLOCK GATES CHECK PASS"
