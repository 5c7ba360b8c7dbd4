# Fetch unit clock gate held open, for the idle power check: its enable is tied high, so the fetch
# registers and both cache ways are clocked in idle.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set gate [$block findInst u_gate_ic.u_gate.u_icg]
if {$gate eq "NULL"} {
  error "no u_gate_ic.u_gate.u_icg"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R] power_gate_open_tie]
lassign [$gate getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block power_gate_open_enable]
[$gate findITerm ENA] disconnect
[$gate findITerm ENA] connect $net
[$tie findITerm H] connect $net
write_db $::env(BAD_DB)
