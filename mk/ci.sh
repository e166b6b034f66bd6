#!/usr/bin/env bash
# Landing checks, in order; each step is counted and the summary line is printed last.
set -u
cd "$(dirname "$0")/.."
JOBS="${CI_JOBS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start
  start=$(date +%s)
  echo "== ${name}: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($(( $(date +%s) - start )) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1 | sed 's/^/   /'
}

mkdir -p build/ci

# Function: design, bench and mutants at both levels
step lane-function signoff run signoff/hunter_lane.toml -j "$JOBS" --only lock,design,bench,mutants --out build/ci/lane-function
step tile-function signoff run signoff/hunter_tile.toml -j "$JOBS" --only lock,design,bench,mutants --out build/ci/tile-function

# Partition flow through global placement, equivalence of its netlist
step lane-flow make ci-flow
step lane-equivalence make equivalence
step floorplan-check make check-floorplan LEVEL=hunter_lane STAGE=2_1_global_place
step floorplan-check-bad make check-floorplan-bad

# Constraints and taps before routing
step lane-early make early-lane
step tile-early make early-tile

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
