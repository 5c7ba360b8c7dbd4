# Timing-driven global placement, scan stitching by location and a first legalization.
source flow/setup.tcl
read_db $::env(BUILD_DIR)/floorplan.odb
read_constraints
set_repair_cells
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

source flow/scan_stitch.tcl

# legal positions, so that the floorplan check and the early sign-off see real rows and halos
detailed_placement
check_placement -verbose
global_connect
check_supplies

# report at the signed-off 880 MHz constraints, where scan_en is held low
check_constraints gpl
estimate_parasitics -placement
puts [format "timing: gpl at 1136 ps: WNS %.1f ps, TNS %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
set report $::env(BUILD_DIR)/reports/gpl_setup.rpt
report_checks -path_delay max -group_path_count 10 -digits 1 > $report
save_stage gpl
