#!/usr/bin/env bash
# Bench runs on patched copies of the RTL, each of which must fail for its reason
set -uo pipefail
cd "$(dirname "$0")/.."

OUT="${CASE_BAD_OUT:-build/cases_bad}"
failed=0

expect() {
  name=$1
  run=$2
  text=$3
  rm -rf "$OUT/$name"
  mkdir -p "$OUT/$name"
  cp -r rtl "$OUT/$name/"
  if ! patch -s -d "$OUT/$name" -p1 < "tests/cases/$name.patch"; then
    echo "run_case_bad: $name does not apply"
    failed=1
    return
  fi
  if CASE_OUT="$OUT/$name/runs" bash tb/run_case.sh "$run" "$OUT/$name/rtl" > "$OUT/$name/run.log" 2>&1; then
    echo "run_case_bad: $name passed $run"
    failed=1
    return
  fi
  for start in zeros ones; do
    log="$OUT/$name/runs/$run/$start.log"
    if ! grep -q -- "$text" "$log" 2> /dev/null; then
      echo "run_case_bad: $name failed $run from $start without '$text', see $OUT/$name/run.log"
      failed=1
    else
      echo "run_case_bad: $name failed $run from $start as expected: $(grep -m1 -- "$text" "$log")"
    fi
  done
}

expect dpf_fault_wake hazard "descriptor 73 did not issue"

if [[ $failed -ne 0 ]]; then
  echo "run_case_bad: FAIL"
  exit 1
fi
echo "run_case_bad: PASS"
