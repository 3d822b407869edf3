#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration steps with a pass and fail count
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
log_dir=build/ci
mkdir -p "$log_dir"

# step NAME COMMAND...: run one step, keep its log, count it
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "$log_dir/$name.log"
    echo "-- $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    tail -n 30 "$log_dir/$name.log"
    echo "-- $name FAILED"
  fi
}

step model          make model-check
step cases          make cases-check
step signoff_bench  make signoff-bench
step four_state     make four_state
step leakage        make leakage
step flow           make final
step route_gate     make route-gate
step equiv          make equiv
step scan_shift     make scan-shift
step east           make east
step route_gate_east make route-gate-east
step equiv_east     make equiv-east
step scan_shift_east make scan-shift-east
step early          make signoff-early
step floorplan      make check-floorplan
step targets        make check-targets-selftest

echo "failed steps:${failures:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
