# Detailed placement and repair at both corners, then timing reports at 1136 and 1092 ps.
source flow/setup.tcl
read_db $::env(BUILD_DIR)/gpl.odb
read_constraints
set_repair_cells
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

# A buffer at every port, so that no port meets logic directly
buffer_ports
source flow/scan_enable.tcl
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
check_supplies

source flow/report.tcl
estimate_parasitics -placement
report_periods place
report_scan_enable place
report_design_area
report_cell_usage -file $::env(BUILD_DIR)/reports/place_cells.rpt
save_stage place
