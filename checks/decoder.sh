#!/bin/bash
# Decoder unit testbench in Verilator

set -u -o pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "decoder: $1"
    echo "DECODER CHECK FAIL"
    exit 1
}

work=${CHECK_DIR:-build/checks}/decoder
rtl_dir=${DECODER_RTL_DIR:-rtl}
cases=${DECODER_CASES_DIR:-tests/cases}
limit=${DECODER_TIMEOUT:-120}
assertions=${DECODER_ASSERT-"--assert"}
rtl="clock_gate.sv ldpc_rotator.sv ldpc_cnu.sv ldpc_edge_buffer.sv ldpc_posterior_access.sv ldpc_check_state_access.sv
     sram_512x32.sv ldpc_decoder.sv"
bench="checks/sky130_fd_sc_hd__sdlclkp_4.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/decoder_code_rom.sv tb/decoder_tb.sv"

# Runs: case, then plusargs
runs=(
    "standin +load_idle=0 +unload_idle=0 +seed=1"
    "row_order +load_idle=30 +unload_idle=40 +seed=2"
    "read_after_write +load_idle=20 +unload_idle=50 +reset_after=1500 +seed=3"
    "posterior_word +load_idle=0 +unload_idle=0 +seed=4"
    "edge_slots +load_idle=10 +unload_idle=10 +seed=5"
)

# Inputs
sources=""
for file in $rtl; do
    sources="$sources $rtl_dir/$file"
done
for file in $sources $bench; do
    [ -r "$file" ] || fail "cannot read $file"
done
for run in "${runs[@]}"; do
    name=${run%% *}
    for part in table load unload result; do
        [ -r "$cases/decoder_${name}_$part.hex" ] || fail "missing case file $cases/decoder_${name}_$part.hex"
    done
done
mkdir -p "$work"

# Build with the case-file ROM in place of rtl/ldpc_code_rom.sv
echo "decoder: building $(echo $sources | wc -w) RTL files from $rtl_dir with Verilator, log in $work/build.log"
start=$(date +%s)
rm -rf "$work/obj"
verilator --binary --timing $assertions -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module decoder_tb \
    -Mdir "$work/obj" -o decoder_tb $sources $bench > "$work/build.log" 2>&1 \
    || { tail -n 30 "$work/build.log"; fail "Verilator could not build the testbench"; }
echo "decoder: built in $(( $(date +%s) - start )) s"

# Run each case; every line must be the bench's own
failed=0
for run in "${runs[@]}"; do
    name=${run%% *}
    arguments=${run#* }
    log=$work/$name.log
    start=$(date +%s)
    echo "decoder: case $name ($arguments)"
    timeout "$limit" "$work/obj/decoder_tb" +cases="$cases" +case="$name" $arguments > "$log" 2>&1
    status=$?
    sed 's/^/    /' "$log"
    unparsed=$(grep -vE '^decoder_tb: |^DECODER (PASS|FAIL)|^- ' "$log")
    if [ "$status" -eq 124 ]; then
        echo "decoder: case $name timed out after $limit s"
        failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || grep -q 'DECODER FAIL' "$log" || [ "$(grep -c '^DECODER PASS' "$log")" -ne 1 ]; then
        echo "decoder: case $name failed (status $status)"
        failed=$((failed + 1))
    elif [ -n "$unparsed" ]; then
        echo "decoder: case $name printed unparsed lines"
        failed=$((failed + 1))
    else
        echo "decoder: case $name passed in $(( $(date +%s) - start )) s"
    fi
done

[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} cases failed"
echo "DECODER CHECK PASS"
