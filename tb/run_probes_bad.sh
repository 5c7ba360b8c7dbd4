#!/usr/bin/env bash
# The probe build on two patched copies of the RTL, each of which it must fail for its reason
set -uo pipefail
cd "$(dirname "$0")/.."

OUT="${PROBE_OUT:-build/probes_bad}"
failed=0

expect() {
  name=$1
  text=$2
  rm -rf "$OUT/$name"
  mkdir -p "$OUT/$name"
  cp -r rtl "$OUT/$name/"
  if ! patch -s -d "$OUT/$name" -p1 < "tests/cases/$name.patch"; then
    echo "run_probes_bad: $name does not apply"
    failed=1
    return
  fi
  if PROBE_OUT="$OUT/$name/probes" bash tb/run_probes.sh "$OUT/$name/rtl" > "$OUT/$name/probes.log" 2>&1; then
    echo "run_probes_bad: $name passed the probes"
    failed=1
  elif ! grep -q -- "$text" "$OUT/$name/probes.log"; then
    echo "run_probes_bad: $name failed without '$text', see $OUT/$name/probes.log"
    failed=1
  else
    echo "run_probes_bad: $name failed as expected: $(grep -m1 -- "$text" "$OUT/$name/probes.log")"
  fi
}

expect probe_dpf_gate "probe: the dpf unit gate is open in the idle window"
expect probe_column_reset "probe: internal read return with no read issued"

if [[ $failed -ne 0 ]]; then
  echo "run_probes_bad: FAIL"
  exit 1
fi
echo "run_probes_bad: PASS"
