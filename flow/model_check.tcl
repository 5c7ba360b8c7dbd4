# One corner of the timing model check (scripts/check_timing_model.py). Step signed_off times the
# database with the view's parasitics and the functional constraints as signed off. Step integrator
# times a wrapper that instantiates the block's timing models (read with -max and -min), driven and
# loaded as the same constraints say, as a neighbour's timer would. Both write the port timing of
# flow/model_arcs.tcl, which the check compares.
set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set out $::env(CHECK_DIR)
set_thread_count $::env(NUM_CORES)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ::period_ps $::env(CHECK_PERIOD_PS)
source flow/model_arcs.tcl
lassign [constraint_uncertainty $::env(FUNC_SDC)] uncertainty_setup uncertainty_hold

if {$step eq "signed_off"} {
  read_db $::env(CHECK_DB)
  read_spef $::env(CHECK_SPEF)
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
} else {
  # the integrator's pair of views: the abstract and the models
  read_lef $::env(TECH_LEF)
  read_lef $::env(CHECK_LEF)
  read_liberty -max $::env(CHECK_MODEL_MAX)
  read_liberty -min $::env(CHECK_MODEL_MIN)
  read_verilog $::env(CHECK_WRAPPER)
  link_design sandgrouse_ifu_wrapper
  # The constraints' references to the block's registers (at_mean_arrival) find none in the wrapper
  # and fall back to the clock itself; the figures do not depend on the port delays.
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]
  # the model's arcs already hold sign-off's derates, so only the drivers and wires outside are derated
  set model_cells [get_lib_cells */sandgrouse_ifu]
  if {![llength $model_cells]} {
    error "model_check: no sandgrouse_ifu cell in $::env(CHECK_MODEL_MAX)"
  }
  foreach type {-cell_delay -cell_check} {
    set_timing_derate $type -early 1.0 $model_cells
    set_timing_derate $type -late 1.0 $model_cells
  }
  report_check_types -min_period -violators > $out/integrator_${corner}_min_period.rpt
}
write_port_arcs $out/${step}_$corner.arcs $step $::period_ps $uncertainty_setup $uncertainty_hold sdc sdc sdc
puts "model_check: $step port timing at the $corner corner written to $out/${step}_$corner.arcs"
