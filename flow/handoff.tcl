# Hand-off views of the ifu level from the final database, for one corner a session, since with
# both corners loaded the fast view would get the slow corner's clock to output.
set corner $::env(HANDOFF_CORNER)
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

# Functional constraints at 880 MHz with the built tree. The timing model is written with the ports
# driven ideally, because a driving cell on the clock port would count into every arc of the model.
set ::clock_tree_built 1
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set_input_transition 0 [all_inputs]
write_timing_model -library_name sandgrouse_ifu_$corner $out/sandgrouse_ifu_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/sandgrouse_ifu.lef
  write_verilog $out/sandgrouse_ifu.v
  write_sdc -no_timestamp $out/sandgrouse_ifu.sdc
}
puts "handoff: $corner views written to $out"
