# Deliberately bad floorplan for the floorplan check: it damages a copy of a placed database in
# five ways that the check must each report.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# bank 1 turned so that its pins face the west edge instead of channel A
set bank [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {bank\\?\[1\\?\]}] 0]
set bank [$block findInst $bank]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setPlacementStatus FIRM

# a decode pin moved to the north edge
set die [$block getDieArea]
place_pin -pin_name dec_ready -layer M5 -location [list 150 [expr {double([$die yMax]) / $dbu}]] \
  -pin_size {0.024 0.2} -force_to_die_boundary

# scan chain 3 cut after its first flop, past the input buffer where the port has one
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set inputs [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
if {[llength $inputs] == 0} {
  set net [[[[lindex [$net getITerms] 0] getInst] findITerm Y] getNet]
  set inputs [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}]
}
set first [[lindex $inputs 0] getInst]
set next [lindex [lmap iterm [[[$first findITerm QN] getNet] getITerms] \
  {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}] 0]
$next disconnect

# a buffer dropped into the halo of bank 5
set bank5 [lindex [lsearch -all -inline -regexp [lmap inst [$block getInsts] {$inst getName}] {bank\\?\[5\\?\]}] 0]
set box [[$block findInst $bank5] getBBox]
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMin] - $dbu / 2}] [$box yMin]
    break
  }
}

write_db $::env(BAD_DB)
