#!/usr/bin/env bash
# 915 MHz round: repair on the 880 MHz database, routing of the changed nets (retried on pins without
# access, as in the 880 MHz repair stage), Vt swaps judged on the routed extraction, fill, and the
# final database, DEF and netlist.
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
logs=$BUILD_DIR/logs
mkdir -p "$logs" "$BUILD_DIR/reports"
export ECO_RETRY_PINS=$BUILD_DIR/reports/eco_retry_pins.txt
rm -f "$ECO_RETRY_PINS" "$logs/eco915_extract.log"

"${openroad[@]}" eco/eco915.tcl > "$logs/eco915_repair.log" 2>&1 || { tail -20 "$logs/eco915_repair.log"; exit 1; }
grep -E "^(eco915|timing):" "$logs/eco915_repair.log"

if grep -q "^eco915: .*, 0 nets to route again" "$logs/eco915_repair.log"; then
  "${openroad[@]}" eco/eco915_unrouted.tcl > "$logs/eco915_extract.log" 2>&1 || { tail -20 "$logs/eco915_extract.log"; exit 1; }
  grep -E "^timing:" "$logs/eco915_extract.log"
fi
for attempt in 1 2 3 4; do
  [ -e "$logs/eco915_extract.log" ] && break
  log=$logs/eco915_route_$attempt.log
  if "${openroad[@]}" flow/eco_route.tcl > "$log" 2>&1; then
    grep -E "^(eco|timing):" "$log"
    break
  fi
  pins=$(grep "DRT-1231" "$log" | grep -oE "[^ ]+/[^ ]+" | grep -v "^/" | sed 's/[.,]$//' | sort -u || true)
  if [ -z "$pins" ] || [ "$attempt" -eq 4 ]; then
    tail -20 "$log"
    echo "eco915: detailed routing failed on attempt $attempt"
    exit 1
  fi
  echo "eco915: attempt $attempt found no access to $(echo "$pins" | wc -l) pins, routing their neighbourhood again"
  echo "$pins" >> "$ECO_RETRY_PINS"
done

"${openroad[@]}" eco/eco915_vt.tcl > "$logs/eco915_vt.log" 2>&1 || { tail -20 "$logs/eco915_vt.log"; exit 1; }
grep -E "^(eco915|timing):" "$logs/eco915_vt.log"

"${openroad[@]}" flow/final.tcl > "$logs/eco915_final.log" 2>&1 || { tail -20 "$logs/eco915_final.log"; exit 1; }
grep -E "^(final|supply):" "$logs/eco915_final.log"
SLEW_DB=$BUILD_DIR/final.odb SLEW_SPEF=$BUILD_DIR/eco.spef SLEW_STAGE=eco915 \
  "${openroad[@]}" flow/clock_slew.tcl > "$logs/eco915_slew.log" 2>&1
grep "^clock:" "$logs/eco915_slew.log"
