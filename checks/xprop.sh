#!/bin/bash
# Four-state reset check of cmmb_sync in Icarus

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "xprop: $1"
    echo "XPROP FAIL"
    exit 1
}

work=${CHECK_DIR:-build/checks}
rtl=${XPROP_RTL:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}
kit=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v

# Inputs
[ -n "$rtl" ] || fail "no RTL files"
for file in $rtl "$sram_model" "$kit/primitives.v" "$kit/sky130_fd_sc_hd.v" checks/xprop.sv; do
    [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$work"

# Compile the RTL with the kit's clock-gate model, which Icarus takes from the kit's library file
# Icarus cannot run the one concurrent assertion, so it is skipped.
echo "xprop: compiling $(echo $rtl | wc -w) RTL files, log in $work/xprop_compile.log"
iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY=#1 -s xprop -o "$work/xprop.vvp" \
    checks/xprop.sv $rtl "$sram_model" -l "$kit/primitives.v" -l "$kit/sky130_fd_sc_hd.v" \
    > "$work/xprop_compile.log" 2>&1 || { cat "$work/xprop_compile.log"; fail "Icarus could not compile the design"; }

# Run
vvp -n "$work/xprop.vvp" 2>&1 | tee "$work/xprop.log"
status=$?
[ "$status" -eq 0 ] || fail "the simulation ended with status $status"

# Every line must be the bench's own, and the run must have reached its end
unparsed=$(grep -vE '^xprop: |^XPROP (PASS|FAIL)$|^checks/xprop\.sv:[0-9]+: \$finish called at ' "$work/xprop.log")
[ -z "$unparsed" ] || fail "unparsed lines in $work/xprop.log: $unparsed"
grep -q '\$finish called at ' "$work/xprop.log" || fail "the simulation stopped early"
[ "$(grep -c '^XPROP PASS$' "$work/xprop.log")" -eq 1 ] || exit 1
exit 0
