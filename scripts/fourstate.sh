#!/usr/bin/env bash
# Four-state reset simulation

set -u
cd "$(dirname "$0")/.."

out=build/fourstate
mkdir -p "$out"
passed=0
failed=0

report() {
  echo "fourstate: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# Find the kit's clock-gate model
kit_model="${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$kit_model" ]; then
  echo "fourstate: kit cell model not found at $kit_model (is FLOW_HOME set?)"
  failed=$((failed + 1))
  report
fi

# Read the RTL list from design.json
if ! rtl=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))'); then
  echo "fourstate: cannot read the RTL list from design.json"
  failed=$((failed + 1))
  report
fi
mapfile -t rtl_files <<< "$rtl"

# Build with Icarus
echo "fourstate: building ${#rtl_files[@]} RTL files, the macro models and the bench with iverilog"
if iverilog -g2012 -o "$out/rename_fourstate.vvp" -s rename_fourstate_tb \
    tests/fourstate/ICGx2_ASAP7_75t_L.sv tests/fourstate/rename_fourstate_tb.sv \
    "${rtl_files[@]}" sim/*.sv "$kit_model" > "$out/build.log" 2>&1; then
  passed=$((passed + 1))
  echo "fourstate: PASS build"
else
  cat "$out/build.log"
  failed=$((failed + 1))
  echo "fourstate: FAIL build (log in $out/build.log)"
  report
fi

# Run the bench and count its phases
echo "fourstate: running the bench"
timeout 600 vvp -n "$out/rename_fourstate.vvp" 2>&1 | tee "$out/run.log"
status=${PIPESTATUS[0]}
phase_passed=$(grep -c '^fourstate: PASS ' "$out/run.log")
phase_failed=$(grep -c '^fourstate: FAIL ' "$out/run.log")
passed=$((passed + phase_passed))
failed=$((failed + phase_failed))
if [ "$status" -ne 0 ] || ! grep -q '^fourstate: bench done' "$out/run.log"; then
  echo "fourstate: the bench did not finish (exit status $status)"
  failed=$((failed + 1))
fi

report
