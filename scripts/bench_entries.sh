#!/usr/bin/env bash
# Entry-dependent bench runs on the top built with other DESC_ENTRIES defaults
#
# scripts/bench_entries.sh [--cases M] [N ...]
# builds the RTL with DESC_ENTRIES = N (12 and 20 unless given) and runs hazard, blocking and config
# on scripts that model/make_cases.py writes for N entries, or for M entries with --cases.
set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
OUT=build/bench_entries
RUNS=(hazard blocking config)
PERIOD_NS=1.136
RUN_SECONDS=120

cases_for=""
if [[ "${1:-}" == "--cases" ]]; then
  cases_for="$2"
  shift 2
fi
settings=("$@")
if [[ ${#settings[@]} -eq 0 ]]; then
  settings=(12 20)
fi

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "bench_entries: $tool is not installed"; exit 1; }
done

design_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
built_entries=$(sed -n 's/^ *parameter DESC_ENTRIES = \([0-9]*\).*/\1/p' rtl/sandgrouse_ifu.v)
[[ -n "$built_entries" ]] || { echo "bench_entries: no DESC_ENTRIES default in rtl/sandgrouse_ifu.v"; exit 1; }

# cell and macro models: the kit's bank model ORs each write into the old word, so its write is made plain
mkdir -p "$OUT/models"
bank_model="$OUT/models/fakeram_256x64.v"
sed 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$bank_model"
if [[ $(diff "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" "$bank_model" | grep -c '^>') -ne 1 ]]; then
  echo "bench_entries: cannot patch the kit's fakeram_256x64 model"
  exit 1
fi
models=("$bank_model" tests/xcheck/icg_model.v sim/models/fakeram7_64x256.v)

failures=0
summary=()
for entries in "${settings[@]}"; do
  scripts_entries="${cases_for:-$entries}"
  folder="$OUT/$entries"
  rm -rf "$folder"
  mkdir -p "$folder/rtl"

  # the RTL with only the top's default changed
  for file in $design_files; do
    cp "$file" "$folder/rtl/"
  done
  top="$folder/rtl/sandgrouse_ifu.v"
  sed -i "s/^\( *parameter DESC_ENTRIES = \)[0-9]*/\1$entries/" "$top"
  changed=$(diff rtl/sandgrouse_ifu.v "$top" | grep -c '^>' || true)
  if [[ "$entries" != "$built_entries" && "$changed" -ne 1 ]] || ! grep -q "parameter DESC_ENTRIES = $entries\b" "$top"; then
    echo "bench_entries: DESC_ENTRIES of the copied top is not $entries"
    exit 1
  fi

  # scripts from the model for that entry count
  python3 model/make_cases.py --entries "$scripts_entries" --out "$folder/cases" > "$folder/cases.log"
  if [[ "$scripts_entries" == "$built_entries" ]]; then
    for run in "${RUNS[@]}"; do
      if ! cmp -s "$folder/cases/$run.hex" "tests/cases/$run.hex"; then
        echo "bench_entries: tests/cases/$run.hex differs from what model/make_cases.py writes"
        failures=$((failures + 1))
      fi
    done
  fi

  rtl=()
  for file in $design_files; do
    rtl+=("$folder/rtl/$(basename "$file")")
  done
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module ifu_tb --Mdir "$folder/obj" -o bench -j 4 \
      "${models[@]}" "${rtl[@]}" $bench_files > "$folder/build.log" 2>&1; then
    echo "bench_entries: the build at $entries entries failed, see $folder/build.log"
    failures=$((failures + 1))
    summary+=("$entries $scripts_entries build FAIL")
    continue
  fi

  for run in "${RUNS[@]}"; do
    log="$folder/$run.log"
    verdict=FAIL
    if timeout "$RUN_SECONDS" "$folder/obj/bench" +verilator+seed+1 "+test=$run" "+script=$folder/cases/$run.hex" \
        "+entries=$scripts_entries" "+period_ns=$PERIOD_NS" > "$log" 2>&1; then
      if [[ "$(grep '^BENCH ' "$log" | tail -1)" == "BENCH PASS" ]] && ! grep -q -E 'BENCH FAIL|%Error' "$log"; then
        verdict=PASS
      fi
    fi
    if [[ "$verdict" != PASS ]]; then
      failures=$((failures + 1))
      grep -m 5 -E 'BENCH FAIL|%Error' "$log" || tail -3 "$log"
    fi
    summary+=("$entries $scripts_entries $run $verdict")
  done
done

printf '%-9s %-9s %-10s %s\n' built scripts run verdict
for line in "${summary[@]}"; do
  printf '%-9s %-9s %-10s %s\n' $line
done
if [[ $failures -ne 0 ]]; then
  echo "bench_entries: FAIL ($failures)"
  exit 1
fi
echo "bench_entries: PASS"
