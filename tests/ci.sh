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

# Run one step in the background; collect counts its verdict
background=()
run_background() {
  local name=$1
  shift
  (step "$name" "$@") > "build/ci/$name.verdict" 2>&1 &
  background+=("$name")
}

collect() {
  wait
  local name
  for name in "${background[@]}"; do
    cat "build/ci/$name.verdict"
    if grep -q "^PASS $name " "build/ci/$name.verdict"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
  background=()
}

# Function of both levels and of the counter freeze ECO's patched sources:
# lock, design, bench, coverage and mutants, beside the flow below, since
# they read only the RTL and the bench
step eco-source make eco-source
run_background top-function signoff run signoff/eot_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function
run_background slice-function signoff run signoff/eot_slice.toml --only lock,design,bench,coverage,mutants --out build/ci/slice-function
run_background eco-function signoff run signoff/eot_top_eco.toml --only lock,design,bench,coverage,mutants --out build/ci/eco-function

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
step used-spare-faults python3 tests/flow/test_used_spares.py
step eco-check-faults python3 tests/flow/test_eco_check.py

# Counter wrap of the register block, and the test failing on a register
# block that wraps wrong
step config-wrap bash tools/run_config_wrap.sh
step config-wrap-fault bash -c 'out=$(bash tools/run_config_wrap.sh +fault=wrong_wrap 2>&1); status=$?; echo "$out"; test $status -ne 0 && grep -q "^FAIL  retried read" <<< "$out"'

# Counter freeze ECO: the patched sources' synthesis and its constraints on
# the patched netlist
step eco-synth make eco-synth
step eco-early signoff run signoff/eot_top_eco.toml --early build/eco/synth/eot_top.v --out build/ci/eco-early

# Counter wrap and freeze of the patched register block, and the freeze test
# failing when an event on the setting write's edge is taken as frozen
step eco-wrap bash tools/run_config_wrap.sh --source build/eco/src
step eco-freeze bash tools/run_config_freeze.sh --source build/eco/src
step eco-freeze-fault bash -c 'out=$(bash tools/run_config_freeze.sh --source build/eco/src +fault=wrong_freeze 2>&1); status=$?; echo "$out"; test $status -ne 0 && grep -q "^FAIL  .* on edge W+0 of a setting write, read on edge W+1" <<< "$out"'

collect
echo "$passed passed, $failed failed"
test $failed -eq 0
