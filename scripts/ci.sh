#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
SIGNOFF_CI_CHECKS=${SIGNOFF_CI_CHECKS:-lock,design,bench,mutants,coverage}
log_dir=$BUILD/ci
mkdir -p "$log_dir"

passed=0
failed=0
failed_steps=()

# Run one step, keep its log, and count the outcome
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name started"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failed_steps+=("$name")
        tail -n 25 "$log_dir/$name.log"
        echo "ci: $name FAILED in $((SECONDS - start)) s, log in $log_dir/$name.log"
    fi
}

# Sign-off of the sources and the testbench
step signoff-sources signoff run signoff/joliet_xp.toml --only "$SIGNOFF_CI_CHECKS" \
    --out "$BUILD/signoff/ci"

# Performance model
step perf-model python3 model/perf_model.py

step bench-depth3 make bench-depth3

# The bench from ones and random starts, and its failure on a lost reset
step bench-start make bench-start
step bench-start-wrong make bench-start-wrong

# Control outputs and the AXI port after a reset from X, and the check's failures
step x-check make x-check
step x-check-wrong make x-check-wrong

# Flow through global placement, with its own checks, then detailed placement
step flow make ci-flow
step place make place-ci

# Equivalence of the placed netlist with the RTL
step equivalence make equivalence-flow

# Constraints and taps of the placed design
step signoff-early make early-ci

# Floorplan and scan targets, and the check's own failure on wrong settings
step floorplan-check make check-floorplan-ci
step floorplan-check-wrong make check-floorplan-wrong-ci

echo "ci: failed steps: ${failed_steps[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
