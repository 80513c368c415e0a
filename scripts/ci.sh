#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
# The kit's models are found under the flow, at the Makefile's default place unless set
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
passed=0
failed=0

step() {
  local name="$1"
  shift
  echo "ci: running $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED after $((SECONDS - started)) s"
  fi
}

# Place the design through global placement and hold it to the floorplan targets
step flow make flow-ci NUM_CORES="$cores"

# Judge function: lock, design, bench, coverage, mutants and the recorded faults
step function signoff run signoff/rename.toml --only lock,design,bench,coverage,mutants,faults \
  -j "$cores" --out build/signoff/ci_function

# Judge constraints and taps on the placed database
step early signoff run signoff/rename.toml --early build/flow/3_place.odb \
  -j "$cores" --out build/signoff/ci_early

# Check for unknown control outputs after reset
step fourstate scripts/fourstate.sh

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
