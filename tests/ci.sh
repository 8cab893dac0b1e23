#!/usr/bin/env bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one step, keep its log, and print its verdict
step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" > "$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

# Function of both levels: lock, design, bench, coverage and mutants
step top-function signoff run signoff/eot_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function
step slice-function signoff run signoff/eot_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice-function

# Slice through placement, its gate, its checks and its equivalence with the RTL
step slice-place make slice-place
step slice-gate make slice-gate
step slice-check make slice-check
step slice-equiv make slice-equiv
step slice-early signoff run signoff/eot_slice.toml --early build/eot_slice/6_place.def

# Top through placement on the slice's views
step top-place make top-place
step top-gate make top-gate
step top-check make top-check
step top-pin-compare make top-pin-compare
step top-bumps-check make top-bumps-check
step top-early make top-early

# Own checks seen to fail on faulty inputs
step gate-faults bash tests/flow/test_gate.sh
step spare-flop-faults python3 tests/flow/test_spare_flops.py
step spare-list-faults python3 tests/flow/test_spare_list.py
step slice-check-faults python3 tests/flow/test_check_slice.py
step top-check-faults python3 tests/flow/test_check_top.py
step pin-compare-faults python3 tests/flow/test_pin_table.py
step eco-check-faults python3 tests/flow/test_eco_check.py

# Counter wrap of the register block, and the test failing on a register
# block that wraps wrong
step config-wrap bash tools/run_config_wrap.sh
step config-wrap-fault bash -c 'out=$(bash tools/run_config_wrap.sh +fault=wrong_wrap 2>&1); status=$?; echo "$out"; test $status -ne 0 && grep -q "^FAIL  retried read" <<< "$out"'

echo "$passed passed, $failed failed"
test $failed -eq 0
