#!/usr/bin/env bash
# Run every top-level bench run in poppy, in four states
set -u
cd "$(dirname "$0")/.."

build_dir=build/bench_poppy
period_ns=1.0
seed=1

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

if ! command -v poppy > /dev/null; then
  echo "poppy not found"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
mkdir -p "$build_dir"

# Write the file list, with the kit's clock gate cell unless the project has its own model
icg_model=sim/icg_model.v
if [ ! -f "$icg_model" ]; then
  icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi
{
  ls rtl/*.sv
  echo sim/fakeram_256x128.v
  echo sim/fakeram_256x64.v
  echo "$icg_model"
  echo tb/eot_ref_model.sv
  echo tb/eot_tb_pkg.sv
  echo tb/eot_tb.sv
} > "$build_dir/files.f"

# Run each one; a failed assertion anywhere fails the run
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build_dir/${name//[=,]/_}.log"
  echo "running $name"
  # shellcheck disable=SC2086
  poppy sim -f "$build_dir/files.f" --top eot_tb --seed "$seed" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -n 1)
  assertions=$(grep -c '^ERROR' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$assertions" -eq 0 ]; then
    passed=$((passed + 1))
    printf 'PASS  %s\n' "$name"
  else
    failed=$((failed + 1))
    first=$(grep -m1 -A1 '^ERROR' "$log" | tr -s ' \n' ' ')
    printf 'FAIL  %-16s %s  %d errors, first: %s\n' "$name" "${last:-no verdict}" "$assertions" "$first"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
