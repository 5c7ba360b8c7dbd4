#!/usr/bin/env bash
# Repair stage on the routed database: typical-corner clock slew before, repair and placement,
# detailed routing retried on pins without access, typical-corner clock slew after.
set -euo pipefail
openroad=(openroad -no_init -no_splash -exit -threads "$NUM_CORES")
logs=$BUILD_DIR/logs
export ECO_RETRY_PINS=$BUILD_DIR/reports/eco_retry_pins.txt

SLEW_DB=$BUILD_DIR/route.odb SLEW_SPEF=$BUILD_DIR/route.spef SLEW_STAGE=eco_before \
  "${openroad[@]}" flow/clock_slew.tcl > "$logs/eco_before_slew.log" 2>&1
grep "^clock:" "$logs/eco_before_slew.log"

# repair, then detailed routing, retried with the pins that the router could not reach; route_log
# names the routing log that succeeded
route_log=""
repair_and_route() {
  local pass=$1
  rm -f "$ECO_RETRY_PINS"
  ECO_PASS=$pass "${openroad[@]}" flow/eco.tcl > "$logs/eco_${pass}_repair.log" 2>&1 \
    || { tail -20 "$logs/eco_${pass}_repair.log"; exit 1; }
  grep -E "^(eco|timing):" "$logs/eco_${pass}_repair.log"
  for attempt in 1 2 3 4; do
    log=$logs/eco_${pass}_route_$attempt.log
    if "${openroad[@]}" flow/eco_route.tcl > "$log" 2>&1; then
      grep -E "^(eco|timing):" "$log"
      route_log=$log
      return
    fi
    pins=$(grep "DRT-1231" "$log" | grep -oE "[^ ]+/[^ ]+" | grep -v "^/" | sed 's/[.,]$//' | sort -u || true)
    if [ -z "$pins" ] || [ "$attempt" -eq 4 ]; then
      tail -20 "$log"
      echo "eco: detailed routing failed on attempt $attempt of the $pass pass"
      exit 1
    fi
    echo "eco: attempt $attempt found no access to $(echo "$pins" | wc -l) pins, routing their neighbourhood again"
    echo "$pins" >> "$ECO_RETRY_PINS"
  done
}

# A hold miss on the routed and extracted result of a pass, at either corner
hold_missed() {
  local lines
  lines=$(grep -cE "^timing: eco hold at (slow|fast): WNS " "$route_log" || true)
  if [ "$lines" -ne 2 ]; then
    echo "eco: $route_log does not give hold at both corners"
    exit 1
  fi
  grep -qE "^timing: eco hold at (slow|fast): WNS -" "$route_log"
}

# The repair's slew buffers leave the nets that they split without parasitics until they are routed,
# so the hold repair of the same pass times those paths on the old, longer nets, and once routed and
# extracted they can be faster. A further pass then repairs hold on the extraction, and the stage
# stops if hold is still missed after the third.
repair_and_route first
pass=second
while [ -e "$BUILD_DIR/reports/eco_second_pass" ] || hold_missed; do
  if [ "$pass" = fourth ]; then
    echo "eco: hold is still missed after the third pass"
    exit 1
  fi
  [ -e "$BUILD_DIR/reports/eco_second_pass" ] || echo "eco: hold missed on the extraction, repaired in the $pass pass"
  repair_and_route $pass
  pass=$(case $pass in second) echo third ;; *) echo fourth ;; esac)
done

SLEW_DB=$BUILD_DIR/eco.odb SLEW_SPEF=$BUILD_DIR/eco.spef SLEW_STAGE=eco \
  "${openroad[@]}" flow/clock_slew.tcl > "$logs/eco_slew.log" 2>&1
grep "^clock:" "$logs/eco_slew.log"
