# Hand-off views of one database. Each corner's Liberty is written in a session of its own, since with
# both corners loaded the fast view would get the slow corner's clock to output. The shift mode's SDC
# is written in a third session, because constraints read after others add to them.
set step $::env(HANDOFF_STEP)
set corner [dict get {slow slow fast fast shift slow} $step]
set out $::env(BUILD_DIR)/handoff
file mkdir $out
set_thread_count $::env(NUM_CORES)
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb

# parasitics of the final wires, one set of extraction rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/ifu_$corner.spef
read_spef $out/ifu_$corner.spef
set ::clock_tree_built 1
set ::period_ps $::env(HANDOFF_PERIOD_PS)

if {$step eq "shift"} {
  read_sdc $::env(SHIFT_SDC)
  write_sdc -no_timestamp $out/sandgrouse_ifu_shift.sdc
  puts "handoff: shift mode constraints written to $out"
  exit
}

# The timing model is written with no driving cell on the ports, because one on the clock port would
# count into every arc of the model.
rename set_driving_cell real_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename real_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
write_timing_model -library_name sandgrouse_ifu_$corner $out/sandgrouse_ifu_$corner.lib

# the functional constraints as signed off, drivers included
if {$corner eq "slow"} {
  read_sdc $::env(FUNC_SDC)
  write_sdc -no_timestamp $out/sandgrouse_ifu_func.sdc
  write_abstract_lef -bloat_occupied_layers $out/sandgrouse_ifu.lef
  write_verilog $out/sandgrouse_ifu.v
}
puts "handoff: $corner views written to $out"
