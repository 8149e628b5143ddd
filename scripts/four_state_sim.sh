#!/usr/bin/env bash
# Four-state power-up simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

# Simulate rtl/, or the RTL folder given in FOUR_STATE_RTL
rtl=${FOUR_STATE_RTL:-rtl}
out=${FOUR_STATE_OUT:-build/four_state}
mkdir -p "$out"
echo "four_state: compiling the RTL in $rtl with Icarus"
iverilog -g2012 -o "$out/sim" -s four_state_tb tests/four_state_tb.v tb/macros/*.v "$rtl"/*.v
echo "four_state: running"
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "^four_state: 1 passed, 0 failed" "$out/sim.log"
