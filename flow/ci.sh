#!/usr/bin/env bash
# Continuous-integration steps
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
config=signoff/cmmb_sync.toml
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    echo "ci: $name: $*"
    local start=$(date +%s)
    if "$@"; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED after $(( $(date +%s) - start )) s"
    fi
}

# Expect a step to fail, for the checks shown failing on a bad input
step_fails() {
    local name=$1
    shift
    step "$name" bash -c '! "$@"' _ "$@"
}

# Self-tests of the reference models
for model in ldpc slot sync pilot ring; do
    step "model-$model" python3 -m "model.$model" --selftest
done

# Lock, design, testbench, coverage and mutants
step function signoff run "$config" --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-function

# Four-state run, and the same run on an RTL copy with a reset removed
step xprop make --no-print-directory check-xprop
step_fails xprop-bad make --no-print-directory check-xprop-bad

# Decoder unit testbench, and the same runs with an expected unload bit inverted
step decoder make --no-print-directory check-decoder
step_fails decoder-bad make --no-print-directory check-decoder-bad

# Divider unit testbench, and the same bench on a divider copy with a quotient bit forced at start
step divider make --no-print-directory check-divider
step divider-bad make --no-print-directory check-divider-bad

# Register-bank clock gates against release 1.2's units, and the same bench on copies that lose the score shifts or gain store edges
step clock-gates make --no-print-directory check-clock-gates
step clock-gates-bad make --no-print-directory check-clock-gates-bad

# Pilot search bench for symbols that lose bins to a stop
step pilot-stop make --no-print-directory check-pilot-stop

# Ring reset swept across an edge of the fast crossing half, and the same on release 1.2's half
step ring-reset make --no-print-directory check-ring-reset
step ring-reset-bad make --no-print-directory check-ring-reset-bad

# Ring reset with a fast clock halted, and the same bench on the fast half before its mend
step ring-halted make --no-print-directory check-ring-halted
step ring-halted-bad make --no-print-directory check-ring-halted-bad

# Flow through global placement, and the floorplan check on its database
step place make --no-print-directory ci-place
step floorplan-bad make --no-print-directory floorplan-check-bad

# Constraints and taps on the placed database
step early signoff run "$config" --early build/cmmb_sync/4_1_global.odb --out build/signoff/ci-early

if [ $failed -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
