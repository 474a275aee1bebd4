#!/bin/bash
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""

run_check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/  /'
  fi
}

run_check function make signoff-function
run_check bench_four_state make bench_four_state
run_check bench_four_state_catches make bench_four_state_catches
run_check macro_activity make macro_activity_rtl THREADS=4
run_check macro_activity_backpressure make macro_activity_rtl ACTIVITY_TEST=backpressure THREADS=4
run_check macro_activity_catches make macro_activity_catches THREADS=4
run_check activity_pins_catches make activity_pins_catches
run_check xcheck make xcheck
run_check xcheck_catches make xcheck_catches
run_check place make place
run_check xcheck_netlist make xcheck_netlist
run_check equivalence make equivalence_placed
run_check early make early
run_check floorplan make check_floorplan
run_check floorplan_catches make check_floorplan_catches

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
