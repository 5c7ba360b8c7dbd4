# Clock tree with one port register clocked late, for the clock tree report: eight buffers are put
# between dec_bundle[0]_reg and its leaf of the tree.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set flop [$block findInst {dec_bundle\[0\]_reg}]
if {$flop eq "NULL"} {
  error "no dec_bundle[0]_reg"
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
lassign [$flop getLocation] x y
set clock [$flop findITerm CLK]
set net [$clock getNet]
$clock disconnect
for {set stage 0} {$stage < 8} {incr stage} {
  set buffer [odb::dbInst_create $block $master "clock_skew_buffer_$stage"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clock_skew_net_$stage"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$clock connect $net
write_db $::env(BAD_DB)
