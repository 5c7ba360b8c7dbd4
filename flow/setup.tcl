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

# Repair times both modes at once: scan_en is left free so that shift paths get hold repair.
proc read_constraints {} {
  set ::period_ps $::env(REPAIR_PERIOD_PS)
  read_sdc $::env(FUNC_SDC)
  unset_case_analysis [get_ports scan_en]
  # scan_en is 0 in functional timing and its setup paths exist only at the 10 ns shift clock, so
  # only its hold is repaired here. Freed, it reaches the unit gates at the trunk's end 370 ps before
  # the mean, and repair would buffer it in SLVT for nothing.
  set_false_path -setup -from [get_ports scan_en]
}

proc set_parasitics {} {
  source $::env(SET_RC_TCL)
  # the clock wires run on M5, not at the platform's average of all layers
  set_wire_rc -clock -layer M5
  # The platform gives the M8 and M9 straps no resistance, which stops the grid's drop analysis.
  # These are the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Setup repair on a routed database
# repair_timing takes a routed database's parasitics to be the detailed router's, and it then builds a
# rebuffered net's tree from the global router's route of that net. On a routed database the global
# router holds the detailed router's guides, which reach few of a net's pins, and the repair stops at
# the first such net (RSZ-0074). The resizer's setup repair is therefore called with the placement
# source: every net that it leaves alone keeps the parasitics read from SPEF, and each net that it
# changes is estimated from its Steiner tree, as in placement. MOVES is size (Vt swap and sizing) or
# buffer (buffering as well). Buffer removal, cloning and pin swaps are left out.
source flow/repair_setup.tcl

proc repair_setup_routed {margin_ps moves} {
  check_repair_setup_signature [ord::openroad_version] [info body repair_timing]
  est::set_parasitics_src placement
  est::check_parasitics
  set values [dict create \
    setup_margin [sta::time_ui_sta $margin_ps] \
    repair_tns_end_percent 1.0 \
    max_passes 10000 \
    max_iterations -1 \
    max_repairs_per_pass 1 \
    match_cell_footprint 0 \
    verbose 0 \
    sequence "" \
    phases "" \
    skip_pin_swap 1 \
    skip_gate_cloning 1 \
    skip_size_down 0 \
    skip_buffering [expr {$moves eq "size"}] \
    skip_buffer_removal 1 \
    skip_last_gasp 0 \
    skip_vt_swap 0 \
    skip_crit_vt_swap 0]
  rsz::repair_setup {*}[lmap name $::repair_setup_arguments {dict get $values $name}]
}

# A repair on a routed database locks every cell it starts from, so that legalisation moves only new
# cells. A cell that the repair resized keeps its place and can then overlap a neighbour, so it is
# freed before legalisation. A Vt swap keeps the cell's width and stays locked. CELLS_BEFORE maps each
# name to its location, orientation and master.
proc free_resized_cells {cells_before} {
  set freed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $cells_before $name]
        && [[[ord::get_db] findMaster [lindex [dict get $cells_before $name] 2]] getWidth]
           != [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  return $freed
}

proc save_stage {name} {
  write_db $::env(BUILD_DIR)/$name.odb
}

# Every supply pin must be on its net and every supply shape joined to the grid.
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "supply: [llength $open] unconnected supply pins, for example [lindex $open 0]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "supply: $net has shapes that do not reach the grid"
    }
  }
  puts "supply: every supply pin is connected"
}

# The signed-off functional constraints must leave no endpoint unconstrained, and must name
# nothing that the design lacks (read_sdc then warns, which the CI log check catches).
proc check_constraints {stage} {
  set ::period_ps 1136
  read_sdc $::env(FUNC_SDC)
  set report $::env(BUILD_DIR)/reports/${stage}_check_setup.rpt
  check_setup -verbose > $report
  if {[file size $report] > 0} {
    error "constraints: check_setup reports problems, see $report"
  }
  puts "constraints: check_setup is clean"
}
