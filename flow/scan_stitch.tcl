# Scan chains stitched by location after global placement. The flops are cut into as many bands as
# there are chains, north to south, so that chain i serves the band beside scan_in[i] and
# scan_out[i] on the west edge. Each chain runs east along the upper half of its band and back west
# along the lower half. The scan flops have only QN, so every chain inverts.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# the RTL ties scan_out low: drop those drivers before the chains take the ports
proc release_output {block name} {
  set net [[$block findBTerm $name] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    set driven 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set driven 1
      }
    }
    if {!$driven} {
      foreach other [$inst getITerms] {
        set input [$other getNet]
        $other disconnect
        if {$input ne "NULL" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          set tie [[lindex [$input getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
      }
      odb::dbInst_destroy $inst
    }
  }
  return $net
}

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set band [lrange $flops $first $last]
  set middle [expr {[llength $band] / 2}]
  set order [concat \
    [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$middle - 1}]]] \
    [lsort -integer -decreasing -index 1 [lrange $band $middle end]]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }

  set old [release_output $block "scan_out\[$chain\]"]
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  lappend lengths [llength $order]
}
puts "scan: $chains chains of [join $lengths {, }] flops"
