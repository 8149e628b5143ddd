#!/usr/bin/env bash
# Full sign-off sequence on the routed layout
set -uo pipefail
cd "$(dirname "$0")/.."

# Judge the release's layout
layout=${1:-release}
case "$layout" in
    release)
        config=signoff/stage2_checker.toml
        flow=build/flow
        out=build/signoff/full
        rtl=rtl
        ;;
    *)
        echo "signoff: unknown layout $layout"
        exit 1
        ;;
esac
cores=${SIGNOFF_CORES:-12}
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "signoff $layout: $name"
    if "$@"; then
        echo "signoff $layout: $name passed"
        passed=$((passed + 1))
    else
        echo "signoff $layout: $name FAILED"
        failed=$((failed + 1))
    fi
}

# Accept only a full verdict, since an open item exits 0 too
signoff_verdict() {
    signoff run "$config" --out "$out" -j "$cores" --record | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] || return 1
    tail -n 1 "$out.log" | grep -q '^SIGNOFF PASS'
}

# Measure the clock tree on the extracted layout, one corner a session
clock_tree() {
    local status=0
    for corner in slow fast; do
        CLOCK_CORNER=$corner CLOCK_ODB=$flow/final.odb CLOCK_SPEF=$flow/final.spef \
            CLOCK_REPORT=$flow/reports/clock_$corner.rpt \
            openroad -threads 4 -no_init -exit -log $flow/logs/clock_report_$corner.log \
            scripts/clock_report.tcl || status=1
    done
    return $status
}

# Start the sign-off run, the longest step, beside the project's scripts
mkdir -p build/signoff
signoff_verdict &
signoff_job=$!

step clock-tree clock_tree

# Count hold cells, SLVT cells and utilization
step cell-shares env SHARES_ODB=$flow/final.odb SHARES_REPORT=$flow/reports/cell_shares.rpt \
    openroad -threads 4 -no_init -exit -log $flow/logs/cell_shares.log scripts/cell_shares.tcl

# Shift a pattern through every scan chain of the final netlist
step scan-shift env SCAN_ODB=$flow/final.odb SCAN_OUT=build/scan_sim_v_$layout bash scripts/scan_shift_sim.sh

# Power up in four-state simulation
step four-state env FOUR_STATE_RTL=$rtl FOUR_STATE_OUT=build/four_state_$layout bash scripts/four_state_sim.sh

# Wait for every sign-off check
step signoff wait "$signoff_job"

echo "$layout: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
