#!/usr/bin/env bash
# Build the top-level testbench in Verilator and run every bench run
set -u
cd "$(dirname "$0")/.."

build_dir=build/bench
period_ns=1.0

# Pick the runs named on the command line, or every run in the design's run list
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]')
  if [ ${#runs[@]} -eq 0 ]; then
    echo "no bench runs read from design.json" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# Make sure the build folder exists
mkdir -p "$build_dir"

# Find the clock gate cell model
icg_model=sim/icg_model.v
if [ ! -f "$icg_model" ]; then
  icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi
if [ ! -f "$icg_model" ]; then
  echo "no clock gate model found" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

# Build once
echo "building the testbench in $build_dir"
sources=(rtl/*.sv sim/fakeram_256x128.v sim/fakeram_256x64.v "$icg_model"
         tb/eot_ref_model.sv tb/eot_tb_pkg.sv tb/eot_tb.sv)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module eot_tb \
    -j 3 --Mdir "$build_dir/obj" -o eot_tb "${sources[@]}" > "$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Run each one and read its last line
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build_dir/${name//[=,]/_}.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build_dir/obj/eot_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | sed 's/^FIGURE //' | paste -sd ',' - | sed 's/,/, /g')
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-16s %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-16s %6.1f s  %s\n' "$name" "$seconds" "$(grep -m1 'BENCH FAIL' "$log" || echo "$last")"
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs took %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
