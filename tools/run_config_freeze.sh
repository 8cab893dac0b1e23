#!/usr/bin/env bash
# Counter freeze test of the register block, in poppy
set -u
cd "$(dirname "$0")/.."

source_dir=.
build_dir=build/config_freeze
plusargs=()

# Take the patched copy's folder and any plusargs from the command line
while [ $# -gt 0 ]; do
  case "$1" in
    --source) source_dir=$2; shift 2 ;;
    +*) plusargs+=("$1"); shift ;;
    *) echo "usage: $0 [--source DIR] [+fault=wrong_freeze]"; exit 2 ;;
  esac
done

if ! command -v poppy > /dev/null; then
  echo "poppy not found"
  echo "0 passed, 1 failed"
  exit 1
fi
mkdir -p "$build_dir"

# Write the file list, with the kit's clock gate cell unless the project has its own model
icg_model=sim/icg_model.v
if [ ! -f "$icg_model" ]; then
  icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
fi
{
  echo "$source_dir/rtl/eot_clock_gate.sv"
  echo "$source_dir/rtl/eot_config.sv"
  echo "$icg_model"
  echo "$source_dir/tests/config/tb_eot_config_freeze.sv"
} > "$build_dir/files.f"
for file in $(cat "$build_dir/files.f"); do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run the test and read its summary
log=$build_dir/run.log
echo "running tb_eot_config_freeze on $source_dir ${plusargs[*]}"
poppy sim -f "$build_dir/files.f" --top tb_eot_config_freeze --seed 1 "${plusargs[@]}" > "$log" 2>&1
status=$?
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
checks=${summary%% passed*}
errors=$(grep -c '^ERROR' "$log")
if [ $status -eq 0 ] && [ "$errors" -eq 0 ] && grep -q '^CONFIG FREEZE PASS$' "$log" \
  && [ -n "$summary" ] && [ "${summary#* passed, }" = "0 failed" ] && [ "${checks:-0}" -gt 0 ]; then
  printf 'PASS  config freeze, exit %d, %s\n' "$status" "$summary"
  exit 0
fi
grep -m3 '^FAIL ' "$log"
printf 'FAIL  config freeze, exit %d, %s, %d errors\n' "$status" "${summary:-no summary}" "$errors"
exit 1
