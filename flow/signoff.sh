#!/usr/bin/env bash
# Sign-off of every level from the sources

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
passed=0
failed=0
misses=()

# Run one step, keep its log, and go on after a failure
step() {
  local name=$1
  shift
  local log=build/signoff_logs/$name.log
  local start=$SECONDS
  echo "signoff: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
    misses+=("$name")
  fi
}

# Build the slice to GDS and its views
step slice-build make slice-final slice-views slice-sources slice-equiv
step slice-check make slice-check
step slice-final-check make slice-final-check

# Sign off the slice, then run its own checks
step slice-signoff make slice-signoff
step slice-vt make slice-vt
step slice-scan make slice-scan
step fourstate bash tools/run_xcheck.sh
step slice-power-table make slice-power-table

# Build the top on the slice's views, to GDS and flat timing
step top-build make top-final top-flat top-check

# Sign off the top, then run its own checks
step top-signoff make top-signoff
step top-vt make top-vt
step top-flat-check make top-flat-check
step top-final-check make top-final-check
step top-pin-compare make top-final-pin-compare
step top-bumps-check make top-bumps-check
step top-scan make top-scan
step top-flat-ir make top-flat-ir
step top-power-table make top-power-table

# Show each own check failing on faulty inputs
step own-faults make own-faults scan-faults flat-ir-faults power-faults slice-final-check-faults

# Release 1.2.1: the metal-only ECO in the released top's spare cells, its
# sign-off against its start and goals, then the top's own checks on the ECO
# layout
step eco-build make eco-final
step eco-signoff make eco-signoff
step eco-checks make eco-checks
step eco-check-faults make eco-check-faults
# Counter wrap and freeze of the patched register block, and the freeze test
# failing when an event on the setting write's edge is taken as frozen
step eco-wrap bash tools/run_config_wrap.sh --source build/eco/src
step eco-freeze bash tools/run_config_freeze.sh --source build/eco/src
step eco-freeze-fault bash -c 'out=$(bash tools/run_config_freeze.sh --source build/eco/src +fault=wrong_freeze 2>&1); status=$?; echo "$out"; test $status -ne 0 && grep -q "^FAIL  .* on edge W+0 of a setting write, read on edge W+1" <<< "$out"'

# Counter wrap of the register block, and the test failing on a register
# block that wraps wrong
step config-wrap bash tools/run_config_wrap.sh
step config-wrap-fault bash -c 'out=$(bash tools/run_config_wrap.sh +fault=wrong_wrap 2>&1); status=$?; echo "$out"; test $status -ne 0 && grep -q "^FAIL  retried read" <<< "$out"'

echo "$passed passed, $failed failed${misses:+: ${misses[*]}}"
test $failed -eq 0
