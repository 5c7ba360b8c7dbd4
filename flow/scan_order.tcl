# Scan chains restitched in clock order, once the tree is built
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc pair_class {first second} {
  if {[dict get $first leaf] eq [dict get $second leaf]} {
    return same_leaf
  }
  if {[dict get $first group] eq [dict get $second group]} {
    return same_group
  }
  return cross_group
}

# flops with their leaf and group
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  set leaf [net_driver [$clock getNet]]
  set group [tree_group $clock]
  if {$leaf eq "NULL" || $group eq ""} {
    error "scan: [$inst getName] has no clock leaf"
  }
  lassign [$inst getLocation] x y
  set key [expr {[$group getName] eq "clk_register_root" ? "leaf:[$leaf getName]" : "group:[$group getName]"}]
  dict set flops $inst [dict create x $x y $y leaf [$leaf getName] group [$group getName] block $key]
}
set count [dict size $flops]
if {$count < $chains} {
  error "scan: only $count scan flops for $chains chains"
}

# The chains as they stand, for the log: neighbouring pairs by clock relation
proc next_scan_pin {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth > 8} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        set found [next_scan_pin $out [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}
proc chain_order {block chain} {
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set pin [next_scan_pin $net 0]
    if {$pin eq ""} {
      break
    }
    set inst [$pin getInst]
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $order
}
proc pair_counts {block chains flops} {
  set counts [dict create same_leaf 0 same_group 0 cross_group 0]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set previous ""
    foreach inst [chain_order $block $chain] {
      if {$previous ne ""} {
        dict incr counts [pair_class [dict get $flops $previous] [dict get $flops $inst]]
      }
      set previous $inst
    }
  }
  return $counts
}
set before [pair_counts $block $chains $flops]

# Chain ends: the net behind each scan_in port buffer, and the scan_out port buffer
set starts {}
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $sinks 0] getInst]
    set net [[$buffer findITerm Y] getNet]
  }
  lappend starts $net
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "scan: scan_out\[$chain\] has no port buffer"
  }
  lappend ends [$driver findITerm A]
}

# Unstitch: every SI pin and every scan_out buffer input comes off its net, and buffers that then
# drive nothing go, so that no repair buffer of the old order is left
dict for {inst info} $flops {
  [$inst findITerm SI] disconnect
}
foreach iterm $ends {
  $iterm disconnect
}
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] || [string match clk* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      continue
    }
    if {[lsearch -exact $starts $net] >= 0} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    if {$input ne "NULL" && [llength [$input getITerms]] == 0 && [llength [$input getBTerms]] == 0} {
      odb::dbNet_destroy $input
    }
    incr removed
    set changed 1
  }
}

# Blocks and their positions
# Every gated group is one block, and every leaf of the ungated root is a block of its own, since the
# ungated leaves lie across the whole core. Within a block the flops follow leaf by leaf. Blocks are
# cut into as many bands as there are chains, north to south by flop count, and each chain runs east
# along the upper half of its band and back west along the lower half, so that both its ends stay
# near its pins on the west edge.
set blocks [dict create]
dict for {inst info} $flops {
  dict lappend blocks [dict get $info block] $inst
}
proc centre_of {flops insts} {
  set xs [lmap inst $insts {dict get $flops $inst x}]
  set ys [lmap inst $insts {dict get $flops $inst y}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]]
}
set entries {}
dict for {key insts} $blocks {
  lassign [centre_of $flops $insts] x y
  lappend entries [list $key $x $y $insts]
}
set entries [lsort -real -decreasing -index 2 $entries]

# Bands of equal flop count, north to south. A block on a band's edge is split by latitude.
set bands {}
set band {}
set filled 0
set chain 0
set size [expr {($count + $chains - 1 - $chain) / ($chains - $chain)}]
set left $count
foreach entry $entries {
  lassign $entry key x y insts
  set insts [lsort -command [list apply {{flops a b} {
    expr {[dict get $flops $b y] - [dict get $flops $a y]}}} $flops] $insts]
  while {[llength $insts]} {
    set take [expr {min([llength $insts], $size - $filled)}]
    set part [lrange $insts 0 [expr {$take - 1}]]
    set insts [lrange $insts $take end]
    lassign [centre_of $flops $part] part_x part_y
    lappend band [list $key $part_x $part_y $part]
    incr filled $take
    if {$filled == $size} {
      lappend bands $band
      set band {}
      set left [expr {$left - $filled}]
      set filled 0
      incr chain
      if {$chain < $chains} {
        set size [expr {($left + $chains - 1 - $chain) / ($chains - $chain)}]
      }
    }
  }
}
if {[llength $bands] != $chains || [llength $band]} {
  error "scan: [llength $bands] bands for $chains chains"
}

# Order within a block: leaves by nearest neighbour from where the chain stands, flops likewise
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item - x y
  }
  return $order
}
set lengths {}
set wire 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lindex $bands $chain]
  set ys [lmap entry $band {lindex $entry 2}]
  set middle [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
  set upper {}
  set lower {}
  foreach entry $band {
    if {[lindex $entry 2] >= $middle} {
      lappend upper $entry
    } else {
      lappend lower $entry
    }
  }
  set route [concat [lsort -real -increasing -index 1 $upper] [lsort -real -decreasing -index 1 $lower]]

  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set order {}
  foreach entry $route {
    set leaves [dict create]
    foreach inst [lindex $entry 3] {
      dict lappend leaves [dict get $flops $inst leaf] $inst
    }
    set items {}
    dict for {leaf insts} $leaves {
      lassign [centre_of $flops $insts] leaf_x leaf_y
      lappend items [list $insts $leaf_x $leaf_y]
    }
    foreach item [nearest_order $items $x $y] {
      set members [lmap inst [lindex $item 0] {list $inst [dict get $flops $inst x] [dict get $flops $inst y]}]
      foreach member [nearest_order $members $x $y] {
        lassign $member inst new_x new_y
        set wire [expr {$wire + abs($new_x - $x) + abs($new_y - $y)}]
        set x $new_x
        set y $new_y
        lappend order $inst
      }
    }
  }

  # stitch
  set net [lindex $starts $chain]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
  }
  [lindex $ends $chain] connect $net
  lappend lengths [llength $order]
}

for {set chain 0} {$chain < $chains} {incr chain} {
  if {[llength [chain_order $block $chain]] != [lindex $lengths $chain]} {
    error "scan: chain $chain breaks after restitching"
  }
}
set after [pair_counts $block $chains $flops]

# Skew at the crossings, capture against launch: a later capture clock eats the shift path's hold
set skews {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous ""
  foreach inst [chain_order $block $chain] {
    if {$previous ne "" && [pair_class [dict get $flops $previous] [dict get $flops $inst]] ne "same_leaf"} {
      set launch [get_property [get_pins [$previous getName]/CLK] arrival_max_rise]
      set capture [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      lappend skews [expr {$capture - $launch}]
    }
    set previous $inst
  }
}
if {[llength $skews]} {
  set late [llength [lmap skew $skews {expr {$skew > 10.0 ? 1 : [continue]}}]]
  puts [format "scan: %d crossings between leaves, capture clock from %.1f to %.1f ps after launch, %d over 10 ps" \
    [llength $skews] [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] $late]
}
puts "scan: chains restitched in clock order, [join $lengths {, }] flops, $removed buffers of the old order removed"
puts [format "scan: %d blocks (gated groups and ungated leaves), %.0f um from flop to flop along the chains" \
  [dict size $blocks] [expr {$wire / double([$block getDbUnitsPerMicron])}]]
foreach class {same_leaf same_group cross_group} {
  puts [format "scan: neighbours %s %d before, %d after" $class [dict get $before $class] [dict get $after $class]]
}
