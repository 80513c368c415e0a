#!/usr/bin/env bash
# Scan shift simulation

set -u
cd "$(dirname "$0")/.."

netlist="${1:-build/backend/6_final.v}"
chains="${2:-build/backend/reports/4_cts_scan_chains.rpt}"
out="${SCAN_SHIFT_DIR:-build/backend/scan_shift}"
kit="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell"
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL $1"
  exit 1
}

# Check the inputs
[ -n "${FLOW_HOME:-}" ] && [ -d "$kit" ] || fail "kit cell models not found at $kit (is FLOW_HOME set?)"
[ -f "$netlist" ] || fail "netlist $netlist not found"
[ -f "$chains" ] || fail "chain report $chains not found"
kit_models=("$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$kit"/asap7sc7p5t_SEQ_RVT_TT_220101.v)
for model in "${kit_models[@]}"; do
  [ -f "$model" ] || fail "kit cell model $model not found"
done

# Write the expected chain lengths
# The report lists one flop a line (chain, position, name, x, y), so a chain's length is its line count.
echo "scan_shift: reading chain lengths from $chains"
awk 'NR > 1 { count[$1]++ } END { for (chain = 0; chain < 16; chain++) printf "%x\n", count[chain] + 0 }' \
  "$chains" > "$out/chain_lengths.hex"
echo "scan_shift: expected lengths $(awk 'NR > 1 { count[$1]++ } END { for (chain = 0; chain < 16; chain++) printf "%d ", count[chain] + 0 }' "$chains")"

# Map the LVT and SLVT cells onto the kit's models
# The kit ships behavioural models in its RVT flavour only. Each LVT or SLVT cell in the netlist is
# given a module that passes its pins to the RVT model of the same name.
echo "scan_shift: wrapping the LVT and SLVT cells of $netlist"
python3 - "$netlist" "$out/threshold_wrappers.v" "${kit_models[@]}" <<'PYTHON' || fail "cannot wrap the cells"
import re
import sys

netlist, output, *models = sys.argv[1:]
used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL))\s", open(netlist).read(), re.M))
ports = {}
for model in models:
    text = open(model).read()
    for module in re.finditer(r"^module\s+(\w+_ASAP7_75t_R)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        name, body = module.group(1), module.group(3)
        directions = []
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            directions += [(direction, pin.strip()) for pin in names.split(",")]
        ports[name[:-2]] = directions
missing = []
with open(output, "w") as wrappers:
    for cell in sorted(used):
        base, vt = cell.rsplit("_", 1)
        if base not in ports:
            missing.append(cell)
            continue
        pins = ports[base]
        wrappers.write(f"module {cell} ({', '.join(pin for _, pin in pins)});\n")
        for direction, pin in pins:
            wrappers.write(f"  {direction} {pin};\n")
        connections = ", ".join(f".{pin}({pin})" for _, pin in pins)
        wrappers.write(f"  {base}_R model ({connections});\nendmodule\n\n")
if missing:
    print("scan_shift: no kit model for " + " ".join(missing))
    sys.exit(1)
print(f"scan_shift: {len(used)} cell types wrapped")
PYTHON

# Build with Icarus
echo "scan_shift: building the netlist, the macro models and the bench with iverilog"
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
    tests/scan/scan_shift_tb.sv "$netlist" "$out/threshold_wrappers.v" sim/*.sv "${kit_models[@]}" \
    > "$out/build.log" 2>&1; then
  grep -v "sorry: ifnone\|Timing checks are not supported" "$out/build.log" | head -40
  fail "build (log in $out/build.log)"
fi

# Shift the pattern through every chain
echo "scan_shift: running the bench"
(cd "$out" && timeout 1800 vvp -n scan_shift.vvp) 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
grep -q '^scan_shift: bench done' "$out/run.log" || fail "the bench did not finish (exit status $status)"
passed=$(grep -c '^scan_shift: PASS chain' "$out/run.log")
failed=$(grep -c '^scan_shift: FAIL' "$out/run.log")
echo "scan_shift: $passed chains passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 16 ]
