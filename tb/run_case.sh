#!/usr/bin/env bash
# One run of the bench on the RTL or on another RTL folder, from zeros and from ones: tb/run_case.sh CASE [RTL folder]
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
CASE="${1:?usage: tb/run_case.sh CASE [RTL folder]}"
RTL_FOLDER="${2:-rtl}"
OUT="${CASE_OUT:-build/cases}/$CASE"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "run_case: $tool is not installed"; exit 1; }
done
[[ -f "tests/cases/$CASE.hex" ]] || { echo "run_case: tests/cases/$CASE.hex does not exist"; exit 1; }

design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
rtl=()
for file in $design_files; do
  rtl+=("$RTL_FOLDER/$(basename "$file")")
done

# the kit's bank model ORs each write into the old word, so its write is made plain
rm -rf "$OUT"
mkdir -p "$OUT"
bank_model="$OUT/fakeram_256x64.v"
sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$bank_model"
if [[ $(diff "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" "$bank_model" | grep -c '^>') -ne 1 ]]; then
  echo "run_case: cannot patch the kit's fakeram_256x64 model"
  exit 1
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module ifu_tb --Mdir "$OUT/obj" -o bench -j 3 \
    "$bank_model" tests/xcheck/icg_model.v sim/models/fakeram7_64x256.v "${rtl[@]}" $bench_files \
    > "$OUT/build.log" 2>&1; then
  echo "run_case: the build failed, see $OUT/build.log"
  exit 1
fi

# from a start of zeros and of ones, as sign-off's mutant runs start
failed=0
for start in zeros ones; do
  extra=()
  [[ $start == ones ]] && extra=(+verilator+rand+reset+1)
  log="$OUT/$start.log"
  timeout 120 "$OUT/obj/bench" +verilator+seed+1 "${extra[@]}" "+test=$CASE" +period_ns=1.136 > "$log" 2>&1 || true
  grep -m 4 'BENCH FAIL' "$log" || true
  if [[ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
    echo "run_case: $CASE from $start FAIL, see $log"
    failed=1
  fi
done
if [[ $failed -ne 0 ]]; then
  echo "run_case: FAIL"
  exit 1
fi
echo "run_case: $CASE PASS"
