#!/bin/bash
# Interpolation divider unit testbench in Icarus

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "divider: $1"
    echo "DIVIDER CHECK FAIL"
    exit 1
}

work=${CHECK_DIR:-build/checks}/divider
rtl=${DIVIDER_RTL:-rtl/peak_divider.sv}
bench=tb/divider_tb.sv
arguments=${DIVIDER_ARGUMENTS:-"+divisions=4000 +seed=1"}
limit=${DIVIDER_TIMEOUT:-60}

# Inputs and tools
for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$rtl" "$bench"; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# Compile
echo "divider: compiling $rtl with Icarus, log in $work/compile.log"
rm -f "$work/divider_tb.vvp"
iverilog -g2012 -s divider_tb -o "$work/divider_tb.vvp" "$bench" "$rtl" > "$work/compile.log" 2>&1 \
    || { cat "$work/compile.log"; fail "Icarus could not compile the testbench"; }

# Run
echo "divider: running ($arguments), log in $work/run.log"
start=$(date +%s)
timeout "$limit" vvp -n "$work/divider_tb.vvp" $arguments > "$work/run.log" 2>&1
status=$?
sed 's/^/    /' "$work/run.log"
[ "$status" -ne 124 ] || fail "the simulation timed out after $limit s"
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

# Every line must be the bench's own, and the run must have reached its end
unparsed=$(grep -vE '^divider_tb: |^DIVIDER (PASS|FAIL)|^tb/divider_tb\.sv:[0-9]+: \$finish called at ' "$work/run.log")
[ -z "$unparsed" ] || fail "unparsed lines in $work/run.log: $unparsed"
grep -q '\$finish called at ' "$work/run.log" || fail "the simulation stopped early"
! grep -q '^DIVIDER FAIL' "$work/run.log" || fail "the divider differs from the model"
[ "$(grep -c '^DIVIDER PASS$' "$work/run.log")" -eq 1 ] || fail "the bench did not reach its end"
echo "divider: passed in $(( $(date +%s) - start )) s"
echo "DIVIDER CHECK PASS"
