#!/usr/bin/env bash
# Scan shift simulation of a stage database
set -euo pipefail
cd "$(dirname "$0")/.."

out=${SCAN_OUT:-build/scan_sim_v}
if [ "${SCAN_BREAK:-0}" = 1 ]; then
    out=$out/break
fi
mkdir -p "$out"
start=$(date +%s)

# Give every early exit the summary line too, so that no stop reads as a pass
judged=0
trap 'status=$?; if [ "$judged" = 0 ] && [ "$status" != 0 ]; then echo "scan_shift: 0 passed, 8 failed"; fi' EXIT

# Pick the database: SCAN_ODB, else the latest stage from scan stitching on
odb=${SCAN_ODB:-}
if [ -z "$odb" ]; then
    for stage in final fill detail_route global_route cts scan_stitch; do
        if [ -f "build/flow/$stage.odb" ]; then
            odb=build/flow/$stage.odb
            break
        fi
    done
fi
if [ -z "$odb" ] || [ ! -f "$odb" ]; then
    echo "scan_shift: FAIL no stage database (${odb:-none after scan_stitch})"
    exit 1
fi
for tool in openroad yosys verilator make timeout python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "scan_shift: FAIL $tool not found"
        exit 1
    fi
done
liberty=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
if [ ! -d "$liberty" ]; then
    echo "scan_shift: FAIL no Liberty folder at $liberty, set FLOW_HOME"
    exit 1
fi
echo "scan_shift: database $odb"

# Write the netlist
echo "scan_shift: writing the Verilog netlist"
cat > "$out/write_netlist.tcl" <<EOF
read_db $odb
write_verilog $out/netlist.v
EOF
openroad -threads 1 -no_init -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 || {
    echo "scan_shift: FAIL write_verilog, see $out/write_netlist.log"
    exit 1
}
netlist=$out/netlist.v

# Swap the scan inputs of the first and last scan flip-flops on request, to
# see the check fail
if [ "${SCAN_BREAK:-0}" = 1 ]; then
    python3 - "$netlist" "$out/netlist_broken.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
cells = [m for m in re.finditer(r"\n SDFH\w+ (\S+) +\((.*?)\);", text, re.S)]
if len(cells) < 2:
    sys.exit("scan_shift: FAIL fewer than two scan flip-flops to swap")
first, last = cells[0], cells[-1]
first_si = re.search(r"\.SI\(([^)]*)\)", first.group(2)).group(1)
last_si = re.search(r"\.SI\(([^)]*)\)", last.group(2)).group(1)
pieces = [text[:first.start()],
          first.group(0).replace(f".SI({first_si})", f".SI({last_si})"),
          text[first.end():last.start()],
          last.group(0).replace(f".SI({last_si})", f".SI({first_si})"),
          text[last.end():]]
open(sys.argv[2], "w").write("".join(pieces))
print(f"scan_shift: SCAN_BREAK swaps SI of {first.group(1)} and {last.group(1)}")
EOF
    netlist=$out/netlist_broken.v
fi

# Rename instances that share a name with a net, which write_verilog allows
# and Icarus refuses
python3 - "$netlist" "$out/netlist_sim.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
nets = set(re.findall(r"^ wire (?:\[[^]]*\] )?(\S+) ?;", text, re.M))
renamed = 0

def rename(match):
    global renamed
    if match.group(2) not in nets:
        return match.group(0)
    renamed += 1
    return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

text = re.sub(r"^( \w+ )(\S+)( +)(?=\()", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"scan_shift: {renamed} instances renamed apart from their nets")
EOF
netlist=$out/netlist_sim.v

# Build models for the cells the netlist uses. Yosys turns the Liberty
# functions of the SS files into behavioural modules, one file set per
# threshold voltage. It skips the clock gates, so every ICG takes the
# project's ICG model, and cells without pins (fill, tap) get empty modules.
echo "scan_shift: building cell models from Liberty"
: > "$out/cells.ys"
for flavour in R:RVT L:LVT SL:SLVT; do
    if grep -q "^ \w*_ASAP7_75t_${flavour%%:*} " "$netlist"; then
        for group in AO OA INVBUF SIMPLE SEQ; do
            file=$(ls "$liberty"/asap7sc7p5t_${group}_${flavour#*:}_SS_nldm_*.lib* 2>/dev/null | head -1 || true)
            if [ -z "$file" ]; then
                echo "scan_shift: FAIL no $group ${flavour#*:} SS Liberty file in $liberty"
                exit 1
            fi
            echo "read_liberty -ignore_miss_func $file" >> "$out/cells.ys"
        done
    fi
done
echo "write_verilog -noattr $out/liberty_cells.v" >> "$out/cells.ys"
yosys -q -l "$out/cells.log" "$out/cells.ys" > /dev/null 2>&1 || {
    echo "scan_shift: FAIL Yosys read_liberty, see $out/cells.log"
    exit 1
}
python3 - "$netlist" "$out/liberty_cells.v" tb/macros/ICGx4DC_ASAP7_75t_R.v "$out/cells.v" <<'EOF'
import re
import sys

netlist, liberty_cells, icg_file, target = sys.argv[1:]
text = open(netlist).read()
used = sorted(set(re.findall(r"^ (\w+_ASAP7_75t_(?:R|L|SL)) ", text, re.M)))
with_pins = set(re.findall(r"^ (\w+_ASAP7_75t_(?:R|L|SL)) \S+ +\(\.", text, re.M))

models = {}
for match in re.finditer(r"^module (\w+)\(.*?^endmodule", open(liberty_cells).read(), re.M | re.S):
    models[match.group(1)] = match.group(0)
icg = open(icg_file).read()
icg_body = re.search(r"^module .*?^endmodule", icg, re.M | re.S).group(0)

lines = ["// Generated by scripts/scan_shift_sim.sh with Yosys read_liberty from the ASAP7 SS Liberty files, do not edit",
         "`timescale 1ns/1ps",
         "/* verilator lint_off LATCH */",
         "/* verilator lint_off COMBDLY */"]
missing = []
for cell in used:
    if cell.startswith("ICG"):
        body = icg_body.replace("ICGx4DC_ASAP7_75t_R", cell, 1)
    elif cell in models:
        body = models[cell]
    elif cell not in with_pins:
        body = f"module {cell};\nendmodule"
    else:
        missing.append(cell)
        continue
    lines.append(body)
if missing:
    sys.exit("scan_shift: FAIL no model for " + " ".join(missing))
open(target, "w").write("\n\n".join(lines) + "\n")
print(f"scan_shift: {len(used)} cell types modelled")
EOF

# Compile and run
flops=$(grep -c "^ SDFH" "$netlist" || true)
if [ "$flops" -eq 0 ]; then
    echo "scan_shift: FAIL no scan flip-flops in $netlist"
    exit 1
fi
echo "scan_shift: compiling $netlist ($flops scan flip-flops) with Verilator"
macros=$(ls tb/macros/*.v | grep -v ICGx4DC)
rm -rf "$out/obj"
compile_start=$(date +%s)
timeout 3600 verilator --binary --timing --threads 1 -j 4 -O3 \
    -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
    --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_sim \
    tests/scan_shift_tb.v "$out/cells.v" $macros "$netlist" \
    > "$out/compile.log" 2>&1 &
compile_pid=$!

# Report the compile every minute, because it takes several
ticks=0
while kill -0 "$compile_pid" 2>/dev/null; do
    sleep 5
    ticks=$((ticks + 1))
    if [ $((ticks % 12)) = 0 ] && kill -0 "$compile_pid" 2>/dev/null; then
        echo "scan_shift: still compiling, $(( $(date +%s) - compile_start )) s"
    fi
done
if ! wait "$compile_pid" || [ ! -x "$out/obj/scan_shift_sim" ]; then
    tail -20 "$out/compile.log"
    echo "scan_shift: FAIL compile, see $out/compile.log"
    exit 1
fi
echo "scan_shift: compiled in $(( $(date +%s) - compile_start )) s"

echo "scan_shift: simulating"
set +o pipefail
timeout 1800 "$out/obj/scan_shift_sim" +limit=$((flops + 16)) 2>&1 | tee "$out/sim.log"
sim_status=${PIPESTATUS[0]}
set -o pipefail

# Judge the run: every chain passes, and the chains hold every flip-flop
passed=$(sed -n 's/^scan_shift: \([0-9]*\) passed, [0-9]* failed$/\1/p' "$out/sim.log")
failed=$(sed -n 's/^scan_shift: [0-9]* passed, \([0-9]*\) failed$/\1/p' "$out/sim.log")
held=$(sed -n 's/^scan_shift: chains hold \([0-9]*\) flip-flops.*/\1/p' "$out/sim.log")
if [ "$sim_status" != 0 ]; then
    echo "scan_shift: FAIL the simulation stopped with status $sim_status (124 is the time limit)"
    passed=0
    failed=8
    held=
elif [ -z "$passed" ] || [ -z "$failed" ] || [ $((passed + failed)) != 8 ]; then
    echo "scan_shift: FAIL no chain results in $out/sim.log"
    passed=0
    failed=8
fi
if [ "${held:-0}" = "$flops" ]; then
    echo "scan_shift: pass the chains hold all $flops scan flip-flops"
    passed=$((passed + 1))
else
    echo "scan_shift: FAIL the chains hold ${held:-no} flip-flops, the netlist has $flops"
    failed=$((failed + 1))
fi
echo "scan_shift: run time $(( $(date +%s) - start )) s"
judged=1
echo "scan_shift: $passed passed, $failed failed"
[ "$failed" = 0 ]
