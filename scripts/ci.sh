#!/usr/bin/env bash
# Integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

cores="${NUM_CORES:-8}"
# The kit's models are found under the flow, at the Makefile's default place unless set
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

# Start a check in the background with its own log
start() {
  local name="$1"
  shift
  echo "ci: starting $name"
  (
    started=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    echo "$? $((SECONDS - started))" > "$logs/$name.status"
  ) &
}

# Wait for a check and report it
finish() {
  local name="$1"
  while [ ! -f "$logs/$name.status" ]; do sleep 5; done
  read -r status seconds < "$logs/$name.status"
  tail -n 40 "$logs/$name.log"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED after $seconds s"
  fi
}

rm -f "$logs"/*.status

# Run the function checks beside the flow
# The flow takes most of the wall time on its own threads, so the bench, coverage and mutant
# runs of both the frozen design and the ECO'd copy go alongside it on a few threads each. The
# recorded faults run on the placed database, so they wait for the flow.
start flow make flow-ci NUM_CORES="$cores"
start function signoff run signoff/rename.toml --only lock,design,bench,coverage,mutants \
  -j 3 --out build/signoff/ci_function
start eco make eco-check
start fourstate scripts/fourstate.sh
finish function
finish eco
finish fourstate
finish flow

# Judge constraints and taps on the placed database, and run the recorded faults on it
start early signoff run signoff/rename.toml --early build/flow/3_place.odb \
  -j "$cores" --out build/signoff/ci_early
finish early
start faults signoff run signoff/rename.toml --only faults -j "$cores" --out build/signoff/ci_faults
finish faults

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
