# The resizer's internal setup repair, as repair_setup_routed in flow/setup.tcl calls it.
# rsz::repair_setup takes its 17 arguments by position. Their order was read from the body of
# repair_timing in OpenROAD 26Q2, which calls it with the variables named in repair_setup_arguments.
# Before each call the stage reads the installed repair_timing again, and stops when the version or
# the argument list differs.
set ::repair_setup_version 26Q2
set ::repair_setup_arguments {setup_margin repair_tns_end_percent max_passes max_iterations
  max_repairs_per_pass match_cell_footprint verbose sequence phases skip_pin_swap skip_gate_cloning
  skip_size_down skip_buffering skip_buffer_removal skip_last_gasp skip_vt_swap skip_crit_vt_swap}

# the argument names of rsz::repair_setup as repair_timing's BODY passes them, or an error
proc repair_setup_call_names {body} {
  if {![regexp {rsz::repair_setup\s+([^\]]*)\]} $body -> call]} {
    error "repair_setup_routed: repair_timing no longer calls rsz::repair_setup"
  }
  return [lmap argument $call {string trimleft $argument "\$"}]
}

proc check_repair_setup_signature {version body} {
  if {$version ne $::repair_setup_version} {
    error "repair_setup_routed: the argument order of rsz::repair_setup was read from OpenROAD\
      $::repair_setup_version, and this is $version; read repair_timing's body and update\
      repair_setup_arguments in flow/repair_setup.tcl"
  }
  set names [repair_setup_call_names $body]
  if {$names ne [lrange $::repair_setup_arguments 0 end]} {
    error "repair_setup_routed: repair_timing passes rsz::repair_setup ($names), not the\
      arguments that flow/repair_setup.tcl names ([lrange $::repair_setup_arguments 0 end])"
  }
}
