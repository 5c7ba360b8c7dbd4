# Libraries, corners and parasitics shared by every OpenROAD stage of the ifu level.
set_thread_count $::env(NUM_CORES)

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Repair may use any listed Vt, but never fractional drives, scan flops or clock gates.
proc set_repair_cells {} {
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells -quiet */$pattern]
  }
}

# The flow repairs at the 915 MHz period, so that the 880 MHz database leaves little to its ECO.
# It times both modes at once: scan_en is left free so that shift paths get hold repair.
proc read_constraints {} {
  set ::period_ps $::env(REPAIR_PERIOD_PS)
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
}

proc set_parasitics {} {
  source $::env(SET_RC_TCL)
  # the clock wires run on M5, not at the platform's average of all layers
  set_wire_rc -clock -layer M5
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}
