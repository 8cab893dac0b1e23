#!/usr/bin/env bash
# Scan shift simulation of a final netlist, in poppy
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: $0 slice|top [--netlist FILE] [--chains FILE] [--slice-netlist FILE]"
  echo "       [--slice-chains FILE] [--out DIR] [--seed N]"
  exit 2
}

level=${1:-}
case "$level" in
  slice) design=eot_slice ;;
  top) design=eot_top ;;
  *) usage ;;
esac
shift
netlist=build/$design/11_final.v
chains=build/$design/reports/scan_chains.txt
slice_netlist=build/eot_slice/11_final.v
slice_chains=build/eot_slice/reports/scan_chains.txt
out=build/scan/$level
seed=1
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --netlist) netlist=$2 ;;
    --chains) chains=$2 ;;
    --slice-netlist) slice_netlist=$2 ;;
    --slice-chains) slice_chains=$2 ;;
    --out) out=$2 ;;
    --seed) seed=$2 ;;
    *) usage ;;
  esac
  shift 2
done
threads=${SIM_THREADS:-3}
read -r -a simulator <<< "${SIM:-poppy sim}"

fail() {
  echo "FAIL $design: $1"
  echo "scan shift: $design 0 of 4 chains pass"
  exit 1
}

command -v "${simulator[0]}" > /dev/null || fail "${simulator[0]} not found"
command -v python3 > /dev/null || fail "python3 not found"
case "$out" in
  build/eot_slice|build/eot_slice/*|build/eot_top|build/eot_top/*) fail "$out is a layout build folder" ;;
esac
mkdir -p "$out" || fail "cannot make $out"

# Read the chains and write the wrapper, the cell flavours and the expectations
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_files=(
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cells/empty.v"
)
top_args=()
if [ "$level" = top ]; then
  top_args=(--slice-netlist "$slice_netlist" --slice-chains "$slice_chains")
fi
echo "preparing $design from $netlist and $chains"
python3 tests/scan/prepare_shift.py --netlist "$netlist" --chains "$chains" "${top_args[@]}" \
  --cells "${cell_files[@]}" --out "$out" || fail "the bench could not be prepared"

# List the sources. The kit's cells go in as a library, so that the
# project's clock gate model, where there is one, replaces the kit's.
{
  for file in "${cell_files[@]}"; do
    echo "-v $file"
  done
  if [ -f sim/icg_model.v ]; then
    echo sim/icg_model.v
  fi
  echo sim/fakeram_256x128.v
  echo sim/fakeram_256x64.v
  cat "$out/design.f"
  echo tests/scan/scan_shift_tb.sv
  cat "$out/expect.f"
} > "$out/files.f"
for file in $(grep -v '^+' "$out/files.f" | sed 's/^-v //'); do
  [ -f "$file" ] || fail "missing $file"
done

# Shift all four chains at once, the netlist starting from unknown values
log=$out/shift.log
echo "simulating $design, log in $log"
start=$(date +%s)
"${simulator[@]}" -f "$out/files.f" --top scan_shift_tb --seed "$seed" "+pattern_seed=$seed" -nospecify \
  --threads "$threads" --build-threads "$threads" 2>&1 | tee "$log" | grep --line-buffered -E '^(chain|shift|order|PASS|FAIL|ERROR)'
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Pass on exit 0 with four passing chains and no error
summary=$(grep -E "^scan shift: $design [0-9]+ of 4 chains pass$" "$log" | tail -n 1)
passes=$(grep -c '^PASS chain' "$log")
errors=$(grep -c '^ERROR' "$log")
echo "simulation: exit $status, $seconds s, $passes chains passed, $errors errors"
if [ "$status" -ne 0 ] || [ "$errors" -ne 0 ] || [ "$passes" -ne 4 ] \
  || [ "$summary" != "scan shift: $design 4 of 4 chains pass" ]; then
  grep -E '^(ERROR|.*error)' "$log" | grep -v '^ERROR: .*FAIL chain' | head -5
  echo "FAIL $design: see $log"
  echo "scan shift: $design $passes of 4 chains pass"
  exit 1
fi
echo "$summary"
