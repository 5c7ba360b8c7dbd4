#!/usr/bin/env bash
# Idle and reset runs with the probes of tb/ifu_tb_probe.sv: tb/run_probes.sh [RTL folder] [idle script]
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT="${PROBE_OUT:-build/probes}"
RTL_FOLDER="${1:-rtl}"
SCRIPT="${2:-tests/cases/idle.hex}"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "run_probes: $tool is not installed"; exit 1; }
done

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
  echo "run_probes: cannot patch the kit's fakeram_256x64 model"
  exit 1
fi

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module ifu_tb --Mdir "$OUT/obj" -o bench -j 3 \
    "$bank_model" tests/xcheck/icg_model.v sim/models/fakeram7_64x256.v "${rtl[@]}" $bench_files tb/ifu_tb_probe.sv \
    > "$OUT/build.log" 2>&1; then
  echo "run_probes: the build failed, see $OUT/build.log"
  exit 1
fi

failed=0

# idle window: gate closed and candidate held
log="$OUT/idle.log"
timeout 120 "$OUT/obj/bench" +verilator+seed+1 +test=idle "+script=$SCRIPT" +period_ns=1.136 > "$log" 2>&1 || true
grep -E '^PROBE idle|BENCH FAIL' "$log" | head -12 || true
if ! grep -q '^PROBE idle_cycles' "$log"; then
  echo "run_probes: idle FAIL, the idle window was never probed"
  failed=1
elif [[ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
  echo "run_probes: idle FAIL"
  failed=1
fi

# resets in mid-traffic: no internal read return that nothing asked for
log="$OUT/reset.log"
timeout 120 "$OUT/obj/bench" +verilator+seed+1 +test=reset +period_ns=1.136 > "$log" 2>&1 || true
grep -E '^PROBE internal|BENCH FAIL' "$log" | head -12 || true
if ! grep -q -E '^PROBE internal_returns [1-9]' "$log"; then
  echo "run_probes: reset FAIL, no internal read return was probed"
  failed=1
elif [[ "$(grep '^BENCH ' "$log" | tail -1)" != "BENCH PASS" ]] || grep -q -E 'BENCH FAIL|%Error' "$log"; then
  echo "run_probes: reset FAIL"
  failed=1
fi

if [[ $failed -ne 0 ]]; then
  echo "run_probes: FAIL"
  exit 1
fi
echo "run_probes: PASS"
