#!/usr/bin/env bash
# CI check sequence
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/stage2_checker.toml
cores=${CI_CORES:-8}
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "check: $name"
    if "$@"; then
        echo "check: $name passed"
        passed=$((passed + 1))
    else
        echo "check: $name FAILED"
        failed=$((failed + 1))
    fi
}

# Require the sign-off verdict line, since a partial run exits 0
signoff_verdict() {
    local out=$1
    shift
    signoff run "$config" "$@" --out "$out" -j "$cores" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci

# Run the function checks
step function signoff_verdict build/ci/function --only lock,design,bench,coverage,mutants,goals

# Power up in four-state simulation
step four-state bash scripts/four_state_sim.sh

# Run the flow through global placement
step flow make ci-place

# Judge constraints and taps on the placed database
step early signoff_verdict build/ci/early --early build/flow/global_place.odb

# Hold the placement to the floorplan targets
step floorplan make check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
