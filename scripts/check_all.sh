#!/usr/bin/env bash
# CI check sequence
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/stage2_checker.toml
cores=${CI_CORES:-8}
passed=0
failed=0

# The function checks leave most of their cores idle while the large bench
# file compiles, so the flow branch beside them takes half as many again.
flow_cores=$((cores / 2 > 0 ? cores / 2 : 1))

# Run one check with its name before each line of output
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "check: $name started"
    "$@" 2>&1 | sed -u "s/^/$name | /"
    local status=${PIPESTATUS[0]}
    if [ "$status" -eq 0 ]; then
        echo "check: $name passed in $((SECONDS - start)) s"
    else
        echo "check: $name FAILED in $((SECONDS - start)) s"
    fi
    return "$status"
}

count() {
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
}

# Require the sign-off verdict line, since a partial run exits 0
signoff_verdict() {
    local run_config=$1
    local out=$2
    shift 2
    signoff run "$run_config" "$@" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

mkdir -p build/ci
start=$SECONDS

# Patch the testbench copy that the function checks run
count step bench-source make bench-source

# Start the function checks beside the flow. The goals wait for the full
# sign-off run, since the die area is measured only on the routed layout
# and a run without it fails every goal.
step function signoff_verdict "$config" build/ci/function -j "$cores" --only lock,design,bench,coverage,mutants &
function_job=$!

# Power up in four-state simulation
count step four-state bash scripts/four_state_sim.sh

# Run the flow through global placement
count step flow make ci-place "FLOW_OPENROAD=openroad -threads $flow_cores -no_init -exit"

# Judge constraints and taps, and hold the placement to the floorplan targets
step early signoff_verdict "$config" build/ci/early -j "$flow_cores" --early build/flow/global_place.odb &
early_job=$!
count step floorplan make check-floorplan
count step axil-paths make check-axil-paths
count wait "$early_job"

count wait "$function_job"

echo "check: all steps done in $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
