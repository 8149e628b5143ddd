#!/usr/bin/env bash
# Full sign-off sequence on the routed layout
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/stage2_checker.toml
cores=${SIGNOFF_CORES:-12}
flow=build/flow
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "signoff: $name"
    if "$@"; then
        echo "signoff: $name passed"
        passed=$((passed + 1))
    else
        echo "signoff: $name FAILED"
        failed=$((failed + 1))
    fi
}

# Accept only a full verdict, since an open item exits 0 too
signoff_verdict() {
    signoff run "$config" --out build/signoff/full -j "$cores" --record | tee build/signoff/full.log
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 build/signoff/full.log | grep -q '^SIGNOFF PASS'
}

# Start the sign-off run, the longest step, beside the project's scripts
mkdir -p build/signoff
signoff_verdict &
signoff_job=$!

# Measure the clock tree on the extracted layout
step clock-tree make clock-report CLOCK_ODB=$flow/final.odb CLOCK_SPEF=$flow/final.spef

# Count hold cells, SLVT cells and utilization
step cell-shares make cell-shares

# Shift a pattern through every scan chain of the final netlist
step scan-shift make scan-sim

# Power up in four-state simulation
step four-state bash scripts/four_state_sim.sh

# Wait for every sign-off check
step signoff wait "$signoff_job"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
