#!/usr/bin/env bash
# Four-state power-up simulation in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/four_state
mkdir -p "$out"
echo "four_state: compiling the RTL with Icarus"
iverilog -g2012 -o "$out/sim" -s four_state_tb tests/four_state_tb.v tb/macros/*.v rtl/*.v
echo "four_state: running"
vvp -n "$out/sim" "$@" | tee "$out/sim.log"
grep -q "^four_state: 1 passed, 0 failed" "$out/sim.log"
