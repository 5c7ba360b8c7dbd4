# Final database: filler cells in every row, supplies connected, database and DEF for the GDS.
source flow/setup.tcl
read_db $::env(BUILD_DIR)/eco.odb

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "final: $fillers filler cells placed"

# Nets named like an instance
# A Verilog netlist cannot declare a net and an instance of one name. The scan enable tree names its
# nets apart from its buffers where it makes them (flow/scan_enable.tcl), so this finds none unless a
# repair made such a pair; each such net takes a suffix.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from instances of the same name"

save_stage final
write_def $::env(BUILD_DIR)/final.def
write_verilog $::env(BUILD_DIR)/final.v
