# Hand-off views of one database, one session a step. Each corner's port timing for the timing
# models is measured in a session of its own (step slow or fast), since with both corners loaded the
# fast figures would get the slow corner's clock arrivals. The functional mode's constraints, the
# abstract, the netlist and the scan view are written in a third session (func) and the shift mode's
# constraints in a fourth (shift), because constraints read after others add to them.
set step $::env(HANDOFF_STEP)
set corner [dict get {slow slow fast fast func slow shift slow} $step]
set out $::env(BUILD_DIR)/handoff
file mkdir $out
set_thread_count $::env(NUM_CORES)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
set ::clock_tree_built 1
set ::period_ps $::env(HANDOFF_PERIOD_PS)

if {$step in {slow fast}} {
  # parasitics of the final wires, one set of extraction rules for every corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/ifu_$corner.spef
  read_spef $out/ifu_$corner.spef
  # The model's port timing: sign-off's constraints and derates with ideal edges at the pins and no
  # port delay or load (flow/model_arcs.tcl), at each point of the tables.
  source flow/model_arcs.tcl
  read_model_constraints $::env(FUNC_SDC)
  write_port_arcs $out/model_$corner.arcs model $::period_ps 0 0 $::env(MODEL_CLOCK_SLEWS) $::env(MODEL_DATA_SLEWS) \
    $::env(MODEL_LOADS)
  puts "handoff: $corner port timing written to $out/model_$corner.arcs"
  exit
}

# write_sdc lists the derates of library cells in an order that changes from one session to the next,
# so each run of such lines is put in the order of the cells' names; each cell keeps its own lines'
# order. Every other line stays as written.
proc write_sdc_ordered {path} {
  write_sdc -no_timestamp $path
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set ordered {}
  set run {}
  foreach line [concat $lines [list ""]] {
    if {[regexp {^set_timing_derate .*\[get_lib_cells \{([^\}]*)\}\]$} $line -> cell]} {
      lappend run [list $cell $line]
      continue
    }
    foreach entry [lsort -index 0 $run] {
      lappend ordered [lindex $entry 1]
    }
    set run {}
    lappend ordered $line
  }
  set file [open $path w]
  puts -nonewline $file [join [lrange $ordered 0 end-1] "\n"]
  puts $file ""
  close $file
}

read_spef $out/ifu_slow.spef
if {$step eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
  write_sdc_ordered $out/sandgrouse_ifu_shift.sdc
  puts "handoff: shift mode constraints written to $out"
  exit
}

# the functional constraints as signed off, drivers included
read_sdc $::env(FUNC_SDC)
write_sdc_ordered $out/sandgrouse_ifu_func.sdc
write_abstract_lef -bloat_occupied_layers $out/sandgrouse_ifu.lef
set file [open $out/sandgrouse_ifu.lef]
set abstract [read $file]
close $file
set file [open $out/sandgrouse_ifu.lef w]
puts -nonewline $file "# Abstract of sandgrouse_ifu, written by write_abstract_lef in flow/handoff.tcl\n$abstract"
close $file
write_verilog $out/sandgrouse_ifu.v
source flow/scan_view.tcl
write_scan_view $out/sandgrouse_ifu.scandef
puts "handoff: functional constraints, abstract, netlist and scan view written to $out"
