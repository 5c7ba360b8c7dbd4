# Routing of the ifu level. ROUTE_STEP=global routes globally and repairs timing on the estimated
# wires; ROUTE_STEP=detailed routes the guides and reports timing on extracted parasitics.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
set step $::env(ROUTE_STEP)
read_db $::env(BUILD_DIR)/[dict get {global cts detailed grt} $step].odb
set ::clock_tree_built 1
read_constraints
set_repair_cells
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]

if {$step eq "global"} {
  # Hold at the fast corner
  # Against the extraction of route-2, the platform's layer capacitances ran high on this block: a
  # least-squares fit gave 0.82 of them on clock nets and 0.93 on signal nets, and the wire delay of
  # short data nets into scan inputs came out at 0.55 of the estimate. Both are optimistic for hold,
  # since the launching register is clocked late and its data arrives late, and sign-off found -7.3 ps
  # of hold where this stage had shown +11.4 ps. The fast corner, where hold is judged, therefore takes
  # FAST_WIRE_CAP_SCALE of each layer's capacitance, and hold is repaired with the early delay of data
  # nets at HOLD_NET_DERATE. Setup at the slow corner keeps the platform's figures.
  set scaled {}
  set platform_rc [open $::env(SET_RC_TCL)]
  foreach line [split [read $platform_rc] "\n"] {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance \S+ -capacitance (\S+)} $line - layer capacitance]} {
      set_layer_rc -layer $layer -capacitance [expr {$capacitance * $::env(FAST_WIRE_CAP_SCALE)}] -corner fast
      lappend scaled $layer
    }
  }
  close $platform_rc
  if {[llength $scaled] != 6} {
    error "expected the capacitance of M2 to M7 in $::env(SET_RC_TCL), found $scaled"
  }

  # capacity kept back on each layer, from the congestion map
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set congestion $::env(BUILD_DIR)/reports/grt_congestion.rpt
  global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) -congestion_report_file $congestion -verbose

  # repair on the routed estimate, rerouting only what changed
  estimate_parasitics -global_routing
  report_corners grt_before_repair
  global_route -start_incremental
  repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
  set_timing_derate -early -data -net_delay $::env(HOLD_NET_DERATE)
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  read_constraints
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  # Legalizing the hold buffers moved cells by up to 23 um, and the rerouted nets took up to 13 ps of
  # hold at the fast corner back from the margin. A second round repairs on the final routes.
  estimate_parasitics -global_routing
  global_route -start_incremental
  set_timing_derate -early -data -net_delay $::env(HOLD_NET_DERATE)
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  read_constraints
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion

  # ASAP7's technology LEF has no antenna rules, so this finds nothing to repair.
  check_antennas -report_file $::env(BUILD_DIR)/reports/grt_antenna.rpt

  check_placement -verbose
  global_connect
  check_supplies
  save_stage grt

  estimate_parasitics -global_routing
  report_clock_tree grt
  report_typical_clock_slew grt
  report_periods grt
  set ::period_ps 1136
  read_sdc $::env(FUNC_SDC)
  report_corners grt
  report_design_area
} else {
  detailed_route -output_drc $::env(BUILD_DIR)/reports/route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -save_guide_updates -verbose 1
  # the database goes out before extraction, which drops the router's patches
  save_stage route

  set ::period_ps 1136
  read_sdc $::env(FUNC_SDC)
  # ASAP7 has one set of extraction rules, so both corners read the same parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(BUILD_DIR)/route.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_corners route
}
