# Clock tree: unit gates at the block centre, one tree from the west clock pin, the SRAM clock pins
# on the register tree, then setup and hold repair at both corners against the built tree.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
source flow/hold_margins.tcl
read_db $::env(BUILD_DIR)/place.odb
read_constraints
set_repair_cells
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one tie cell for each constant pin
# Synthesis maps every constant to one tie cell of each kind, and its buffered net breaks the
# slew limit. Each pin gets a tie cell beside it.
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  lassign $tie cell port
  repair_tie_fanout -separation 1 [lindex [get_lib_pins */$cell/$port] 0]
}

# unit gates beside the trunk's end
# The trunk ends east of bank column 3 at mid-height, below the cache ways. Each unit gate goes
# there with the enable register that drives it, so that the enable path starts and ends early in
# the tree.
set bank_lefts {}
set bank_rights {}
set ways_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64"} {
    lappend bank_lefts [$box xMin]
    lappend bank_rights [$box xMax]
  } elseif {$master eq "fakeram7_64x256"} {
    set ways_bottom [expr {min($ways_bottom, [$box yMin])}]
  }
}
set bank_lefts [lsort -integer -unique $bank_lefts]
set bank_rights [lsort -integer -unique $bank_rights]
set banks_right [lindex $bank_rights end]
set centre_y [expr {([[$block getDieArea] yMax]) / 2}]
set gate_x [expr {$banks_right + round($::env(UNIT_GATE_OFFSET) * $dbu)}]
set gate_y [expr {min($centre_y, $ways_bottom - round(2 * $::env(UNIT_GATE_OFFSET) * $dbu))}]
set trunk_y $gate_y
set unit_gates {}
set moved {}
foreach name {u_gate_ic u_gate_dpf u_gate_cfg} {
  set gate [$block findInst "$name.u_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "no unit clock gate $name"
  }
  lappend unit_gates $gate
  # walk back through buffers and inverters to the enable register
  set chain [list $gate]
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "the enable of $name has no driver"
    }
    lappend chain $driver
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "the enable of $name comes from $master, not from a register"
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach inst $chain {
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
  }
  set gate_y [expr {$gate_y - 2 * [[$gate getMaster] getHeight]}]
}
puts "cts: unit gates and enable registers placed east of the banks at mid-height: [join $moved {, }]"

# Clock trunk
# The clock pin faces bank column 0 at mid-height. The trunk crosses the banks on the upper layers
# with a buffer in each of the two bank channels and one at its end beside the unit gates. The end
# drives the unit gates directly, and two roots for the tree builder: one for the activity gates and
# one for every register on the ungated clock. The enable registers stay beside their gates but are
# clocked with the other registers, since their input is a full stage of logic from registers that
# the tree clocks 400 ps after the trunk's end. The short path from them to the gate has that time
# to spare.
# The bank column gates take their clock from the trunk buffer in the nearest bank channel. From the
# activity root at the trunk's end their clock ran back west across the banks, and their trees
# were the latest of all, so every other group was padded up to them.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_y [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2}]
set channels {}
foreach right $bank_rights {
  foreach left $bank_lefts {
    if {$left >= $right} {
      if {$left > $right + 5 * $dbu} {
        lappend channels [expr {($right + $left) / 2}]
      }
      break
    }
  }
}
set channels [lsort -integer -unique $channels]
if {[llength $channels] != 2} {
  error "expected two bank channels for the clock trunk, found [llength $channels]"
}
proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set net $clock_net
set index 0
set channel_nets {}
foreach {x y} [list [lindex $channels 0] $pin_y [lindex $channels 1] $pin_y $gate_x $trunk_y] {
  set net [clock_buffer clk_trunk_$index $x $y $net]
  if {$index < [llength $channels]} {
    lappend channel_nets $x $net
  }
  incr index
}
set trunk_end $net
set gate_root [clock_buffer clk_gate_root $gate_x $trunk_y $trunk_end]
set register_root [clock_buffer clk_register_root $gate_x $trunk_y $trunk_end]

# the mean x of the banks that a gate clocks directly, or "" for a gate without banks
proc bank_column_x {gate} {
  set xs {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lassign [$inst getLocation] x
      lappend xs [expr {$x + [[$inst getMaster] getWidth] / 2}]
    }
  }
  if {![llength $xs]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}
set column_gates {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {$inst in $unit_gates} {
    $iterm connect $trunk_end
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    set column_x [bank_column_x $inst]
    if {$column_x eq ""} {
      $iterm connect $gate_root
      continue
    }
    set best ""
    foreach {x net} $channel_nets {
      if {$best eq "" || abs($x - $column_x) < $best_distance} {
        set best $net
        set best_distance [expr {abs($x - $column_x)}]
      }
    }
    $iterm connect $best
    lappend column_gates "[$inst getName] on [$best getName]"
  } else {
    $iterm connect $register_root
  }
}
if {![llength $column_gates]} {
  error "no clock gate drives a bank"
}
puts "cts: bank column gates on the channel buffers: [join $column_gates {, }]"
detailed_placement

# The tree builder moves each clock gate and root that it starts from to the middle of its sinks.
# The trunk's end, the unit gates and their enable registers are held in place while it runs, since
# the plan puts them together at the trunk's end.
set held {}
foreach name [concat $moved clk_trunk_0 clk_trunk_1 clk_trunk_2 clk_gate_root clk_register_root] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts [format "cts: clock trunk through the bank channels at x = %s um to the unit gates" \
  [join [lmap x $channels {format %.1f [expr {double($x) / $dbu}]}] " and "]]

# SRAM clock pins off the tree builder's macro tree
# The tree builder would give the macros a tree of their own with its own insertion delay. Their
# clock pins are taken off here and joined to the register tree's leaves after it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "macro [$inst getName] has no clock"
    }
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# Clock gates in the tree's Vt and drive
# The RTL's wrapper names an RVT gate of drive 2. Behind it the gate drives the root of a tree of
# up to 280 sinks, and in LVT at drive 4 it takes about 30 ps less at SS.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# the tree builder below the trunk: the two roots and every gated clock
set tree_nets [list [$gate_root getName] [$register_root getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -clk_nets [join $tree_nets " "]
set_propagated_clock [all_clocks]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Leaf slew
# Sign-off holds register clock-pin slew at the typical corner to 60 ps, while the tree builder
# sizes its buffers at the slow corner with no such limit. CLOCK_SLEW_PS is the slow-corner slew that
# keeps a leaf under 60 ps at the typical corner. The tree builder also hangs a few registers straight
# on its branch buffers, up to 100 um apart. A leaf over the limit is split into groups of sinks
# within the cluster diameter, each behind a leaf buffer of its own among them. A leaf that is one
# group already has its driver moved among its sinks, and one still over the limit after that gets
# the next larger clock buffer.
proc leaf_slews {} {
  set worst [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set slew [get_property $pin slew_max]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
      dict set worst $net $slew
    }
  }
  return $worst
}
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match clkbuf* [$inst getName]]} {
        return $inst
      }
    }
  }
  return ""
}
proc centre {sinks} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
# The loads of a net in groups by position: each group holds the loads within radius (in database
# units) of its first load in x and in y. Each load is a list of its pin and the pin's x and y.
proc position_groups {net radius} {
  set pending {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend pending [list $iterm $x $y]
    }
  }
  set groups {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] - seed_x seed_y
    set group {}
    set rest {}
    foreach sink $pending {
      lassign $sink - x y
      if {abs($x - $seed_x) <= $radius && abs($y - $seed_y) <= $radius} {
        lappend group $sink
      } else {
        lappend rest $sink
      }
    }
    lappend groups $group
    set pending $rest
  }
  return $groups
}
# A buffer of the given master among a group of loads, on the input net of the driver that it
# stands in for, driving the group on a net of its own.
proc group_buffer {driver group master name net_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set group_net [odb::dbNet_create $block $net_name]
  $group_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $group_net
  foreach sink $group {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $group_net
  }
  $buffer setLocation {*}[centre $group]
  $buffer setPlacementStatus PLACED
  return $buffer
}
# A driver whose loads have all gone to group buffers, with its net.
proc remove_driver {driver net} {
  if {[llength [$net getITerms]] != 1} {
    error "[$net getName] keeps [expr {[llength [$net getITerms]] - 1}] loads after its split"
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}
estimate_parasitics -placement
set radius [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu / 2)}]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set slow_leaves 0
set leaves_moved 0
set leaves_split 0
set split_count 0
set split_buffers {}
foreach {net slew} [leaf_slews] {
  if {$slew <= $::env(CLOCK_SLEW_PS)} {
    continue
  }
  incr slow_leaves
  set box [$net getTermBBox]
  puts [format "cts: leaf %s at %.1f ps from the tree builder, %d pins over %.1f x %.1f um" [$net getName] $slew \
    [llength [$net getITerms]] [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    continue
  }
  set groups [position_groups $net $radius]
  if {[llength $groups] == 1} {
    $driver setLocation {*}[centre [lindex $groups 0]]
    $driver setPlacementStatus PLACED
    incr leaves_moved
    continue
  }
  # Each group's buffer takes the input of the leaf driver that it replaces, so that every register
  # keeps its depth in the tree, and the old driver and its net go.
  foreach group $groups {
    lappend split_buffers [group_buffer $driver $group $leaf_master clkbuf_split_$split_count \
      clknet_split_$split_count]
    incr split_count
  }
  remove_driver $driver $net
  incr leaves_split
}
detailed_placement
estimate_parasitics -placement
set leaves_upsized 0
foreach {net slew} [leaf_slews] {
  if {$slew <= $::env(CLOCK_SLEW_PS)} {
    continue
  }
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    continue
  }
  set index [lsearch -exact $::env(CTS_BUFFERS) [[$driver getMaster] getName]]
  if {$index >= 0 && $index < [llength $::env(CTS_BUFFERS)] - 1} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) [expr {$index + 1}]]]
    incr leaves_upsized
  }
}
detailed_placement
estimate_parasitics -placement
set worst_leaf 0.0
foreach {net slew} [leaf_slews] {
  set worst_leaf [expr {max($worst_leaf, $slew)}]
  if {$slew > $::env(CLOCK_SLEW_PS)} {
    set driver NULL
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr sinks
      }
    }
    set box [$net getTermBBox]
    puts [format "cts: leaf %s over the limit at %.1f ps: %s (%s), %d sinks over %.1f x %.1f um" [$net getName] $slew \
      [$driver getName] [[$driver getMaster] getName] $sinks [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
  }
}
puts [format "cts: %d leaves over %s ps at the slow corner, %d split with %d leaf buffers, %d drivers moved to their sinks, %d upsized, worst now %.1f ps" \
  $slow_leaves $::env(CLOCK_SLEW_PS) $leaves_split $split_count $leaves_moved $leaves_upsized $worst_leaf]

# Branch slew
# The split buffers of a leaf all hang on the net that drove the leaf's old driver, so that net can
# come to span a whole group. On release 1.3's first layout the first store gate's level-1 net drove
# 11 split buffers over 122 x 92 um. The far ones saw 135 ps of slew at SS once routed, and bank 0's
# write data and the store row registers behind them were clocked up to 50 ps after the mean of the
# registers on port paths, while the balancing below moves only the means of groups. No other step
# bounds the slew inside a group's tree. So each net inside a group whose clock inputs see more than
# CLOCK_SLEW_PS at the slow corner is split like a leaf, over a box of twice the cluster diameter:
# each part of its loads gets a copy of the driver among them, on the driver's input, so that every
# sink keeps its depth. A net that is one part has its driver moved to the centre of its loads. The
# rounds go on up the tree, since a split loads the net above. A group's first net, on its gate or
# root, is left whole, as are the nets above the gates: splitting them loads the gate or the root and
# delays the whole group, and the balancing then pads every other group up to it (tried on the same
# placement: the latest group went from 491.6 to 526.9 ps).
proc inside_group {net} {
  set driver [leaf_driver $net]
  if {$driver eq ""} {
    return 0
  }
  set root [tree_group [$driver findITerm A]]
  if {$root eq "" || !([string match ICG* [[$root getMaster] getName]] || [$root getName] eq "clk_register_root")} {
    return 0
  }
  foreach iterm [[[$driver findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getInst] eq $root} {
      return 0
    }
  }
  return 1
}
proc branch_slews {} {
  set worst [dict create]
  set pins [concat [get_pins -of_objects [get_cells clkbuf*] -filter "direction == input"] \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "is_clock && direction == input"]]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || ![inside_group $net]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {![dict exists $worst $net] || $slew > [dict get $worst $net]} {
      dict set worst $net $slew
    }
  }
  return $worst
}
set branch_radius [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu)}]
set branch_count 0
set branches_split 0
set branches_moved 0
for {set round 1} {$round <= 4} {incr round} {
  set slow {}
  foreach {net slew} [branch_slews] {
    if {$slew > $::env(CLOCK_SLEW_PS)} {
      lappend slow $net $slew
    }
  }
  if {![llength $slow]} {
    break
  }
  foreach {net slew} $slow {
    set driver [leaf_driver $net]
    set box [$net getTermBBox]
    set groups [position_groups $net $branch_radius]
    puts [format "cts: branch %s at %.1f ps, %d loads over %.1f x %.1f um, %d groups" [$net getName] $slew \
      [expr {[llength [$net getITerms]] - 1}] [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}] \
      [llength $groups]]
    if {[llength $groups] == 1} {
      $driver setLocation {*}[centre [lindex $groups 0]]
      $driver setPlacementStatus PLACED
      incr branches_moved
      continue
    }
    foreach group $groups {
      group_buffer $driver $group [$driver getMaster] clkbuf_branch_$branch_count clknet_branch_$branch_count
      incr branch_count
    }
    remove_driver $driver $net
    incr branches_split
  }
  detailed_placement
  # Without this the timer kept the old slews at the loads of the new buffers, and the next round
  # measured them again.
  sta::network_changed
  estimate_parasitics -placement
}
set worst_branch 0.0
foreach {net slew} [branch_slews] {
  set worst_branch [expr {max($worst_branch, $slew)}]
  if {$slew > $::env(CLOCK_SLEW_PS)} {
    puts [format "cts: branch %s over the limit at %.1f ps" [$net getName] $slew]
  }
}
puts [format "cts: %d branches split with %d buffers, %d drivers moved to their loads, worst branch slew now %.1f ps" \
  $branches_split $branch_count $branches_moved $worst_branch]

# The leaf nets below one clock net: nets of the tree that drive register clock pins.
proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match {BUF*} [$master getName]] && [string match {clk*} [$inst getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {![$master isBlock]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $current
    }
  }
  return $leaves
}

# each SRAM clock pin on a buffer of its own at the leaf level
# The buffer copies the nearest leaf buffer of the SRAM's own gated clock and shares its input, so
# the SRAM is clocked with the registers around it, and it stands beside the pin for a sharp edge.
foreach entry $macro_clocks {
  lassign $entry iterm name
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $name]] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        lassign [$driver getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best [$driver getInst]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq "NULL"} {
    error "no register leaf under $name for [$macro getName]"
  }
  regsub -all {[^A-Za-z0-9_]+} [$macro getName] _ suffix
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_sram_$suffix]
  set net [odb::dbNet_create $block clknet_sram_$suffix]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from a copy of %s, %.1f um away" [$macro getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
}


# Balance the trees below the trunk
# Each tree was built alone, so the registers behind one gate or root can be clocked 150 ps before
# those behind another. Every group of registers that is early against the latest group gets
# buffers between its gate (or root) and its tree. The stage counts are taken from the delay of a
# pad in a chain as measured in the round before (26.4 to 26.9 ps at the slow corner in cts-4), a
# group that a round took past the target gives pads back, and the rounds end when every group lies
# within half a pad of the target. This runs after the SRAM clock buffers, whose load it then sees.
estimate_parasitics -placement
proc group_means {} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set root [tree_group [sta::sta_to_db_pin $pin]]
    if {$root eq ""} {
      continue
    }
    if {[string match ICG* [[$root getMaster] getName]] || [$root getName] eq "clk_register_root"} {
      dict lappend arrivals $root [get_property $pin arrival_max_rise]
    }
  }
  set means [dict create]
  dict for {root values} $arrivals {
    dict set means $root [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
# The pin of a group's root that its pads stand on: an activity gate is padded at its clock input,
# so that the gate opens with its registers and its enable, decoded from registers and ports, gets
# the same time as their data. A unit gate stays at the trunk and, like the ungated root, is padded
# at its output.
proc pad_pin {root} {
  if {[string match ICG* [[$root getMaster] getName]] && $root ni $::unit_gates} {
    return [list [$root findITerm CLK] input]
  }
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm output]
    }
  }
  error "[$root getName] has no output"
}
proc add_pads {root stages} {
  lassign [pad_pin $root] iterm side
  add_pads_at $iterm $side $stages
}
proc add_pads_at {iterm side stages} {
  global block pad_master pad_count
  set far_net [$iterm getNet]
  set near_net [odb::dbNet_create $block clk_pad_${pad_count}_net]
  if {$side eq "input"} {
    set from_net $far_net
    set to_net $near_net
  } else {
    set from_net $near_net
    set to_net $far_net
  }
  $near_net setSigType CLOCK
  lassign [$iterm getAvgXY] - x y
  $iterm disconnect
  $iterm connect $near_net
  set net $from_net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $pad_master clk_pad_$pad_count]
    incr pad_count
    [$buffer findITerm A] connect $net
    if {$stage == $stages - 1} {
      set net $to_net
    } else {
      set net [odb::dbNet_create $block clk_pad_${pad_count}_net]
      $net setSigType CLOCK
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
}
# The pad next to the root's pad pin, or NULL when there is none.
proc next_pad {root} {
  lassign [pad_pin $root] iterm side
  set net [$iterm getNet]
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq $root || ![string match clk_pad* [$inst getName]]} {
      continue
    }
    if {($side eq "input" && [$other isOutputSignal]) || ($side eq "output" && ![$other isOutputSignal])} {
      if {$side eq "output" && [llength [$net getITerms]] != 2} {
        return NULL
      }
      return $inst
    }
  }
  return NULL
}
# Take one pad out of a chain: the pins on its pad net move to the net on its other side.
proc remove_pad {pad} {
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm Y] getNet]
  if {[string match clk_pad* [$out_net getName]]} {
    set keep $in_net
    set drop $out_net
  } else {
    set keep $out_net
    set drop $in_net
  }
  [$pad findITerm A] disconnect
  [$pad findITerm Y] disconnect
  foreach iterm [$drop getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $drop
}
set pad_master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
set pad_delay 26.5
set pad_count 0
set pads [dict create]

# A split buffer keeps the depth of the leaf driver that it replaced, but where the tree builder hung
# registers high in its tree, as on the ungated root's level-1 net, they come early once the slow
# leaf is gone. Each split buffer whose registers are clocked more than half a pad before their
# group's mean gets pads ahead of it.
proc split_means {} {
  set arrivals [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "NULL" || ![string match clk* [$driver getName]]} {
        break
      }
      if {[string match clkbuf_split_* [$driver getName]]} {
        dict lappend arrivals $driver [get_property $pin arrival_max_rise]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set means [dict create]
  dict for {buffer values} $arrivals {
    dict set means $buffer [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}
set means [group_means]
set leaf_pads 0
dict for {buffer mean} [split_means] {
  set root [tree_group [$buffer findITerm A]]
  if {$root eq "" || ![dict exists $means $root]} {
    continue
  }
  set stages [expr {int(floor(([dict get $means $root] - $mean) / $pad_delay + 0.5))}]
  puts [format "cts: split buffer %s clocks its registers at %.1f ps, %.1f ps from its group's mean, %d pads" \
    [$buffer getName] $mean [expr {$mean - [dict get $means $root]}] [expr {max($stages, 0)}]]
  if {$stages > 0} {
    add_pads_at [$buffer findITerm A] input $stages
    incr leaf_pads $stages
  }
}
if {$leaf_pads} {
  detailed_placement
  estimate_parasitics -placement
  set means [group_means]
}

# A gate hung on a far branch
# The tree builder clusters the gates below a root by position and by their own trees' delay, and it
# can hang a gate that stands beside its root on a branch that runs far away and back. On route-5 the
# return gate, 3 um from the activity root, was reached through a buffer 86 um to the north and came
# 64 ps after every other group, and the balancing below padded the other 46 groups up to it (244
# pads against route-4's 141, and 63 ps more mean insertion). While the latest group lies more than
# half a pad after the next, its gate is moved to whichever branch point of its own parent tree (the
# tree's root, or a tree buffer that drives gates or buffers) within LATE_GATE_RADIUS_UM makes the
# latest group earliest, if that gains more than half a pad. Unit gates and the register root stay at
# the trunk, where the balancing pads them at their outputs.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}
proc branch_points {gate} {
  set driver [clock_driver [[$gate findITerm CLK] getNet]]
  while {$driver ne "NULL" && [string match clkbuf* [[$driver getInst] getName]]} {
    set driver [clock_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    return {}
  }
  set points [list [$driver getInst]]
  set nets [list [$driver getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match clkbuf* [$inst getName]]} {
        continue
      }
      set out [[clock_output $inst] getNet]
      foreach sink [$out getITerms] {
        set name [[$sink getInst] getName]
        if {![$sink isOutputSignal] && ([string match clkbuf* $name]
            || [string match ICG* [[[$sink getInst] getMaster] getName]])} {
          lappend points $inst
          lappend nets $out
          break
        }
      }
    }
  }
  return $points
}
proc latest_two {means} {
  set sorted [lsort -real -decreasing -stride 2 -index 1 $means]
  return [list [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted 3]]
}
set late_radius [expr {round($::env(LATE_GATE_RADIUS_UM) * $dbu)}]
for {set round 1} {$round <= 5} {incr round} {
  lassign [latest_two $means] gate latest next
  if {$latest - $next <= $pad_delay / 2 || ![string match ICG* [[$gate getMaster] getName]]
      || $gate in $unit_gates} {
    break
  }
  set clock_pin [$gate findITerm CLK]
  set home [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] - gate_x gate_y
  set best $home
  set best_latest $latest
  foreach point [branch_points $gate] {
    set net [[clock_output $point] getNet]
    lassign [[clock_output $point] getAvgXY] - x y
    if {$net eq $home || abs($x - $gate_x) + abs($y - $gate_y) > $late_radius} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set trial [tcl::mathfunc::max {*}[dict values [group_means]]]
    if {$trial < $best_latest} {
      set best $net
      set best_latest $trial
    }
    $clock_pin disconnect
    $clock_pin connect $home
  }
  if {$best eq $home || $latest - $best_latest <= $pad_delay / 2} {
    puts [format "cts: latest group %s at %.1f ps, %.1f ps after the next; no branch point within %s um gains half a pad" \
      [$gate getName] $latest [expr {$latest - $next}] $::env(LATE_GATE_RADIUS_UM)]
    break
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  set means [group_means]
  puts [format "cts: latest group %s at %.1f ps, %.1f ps after the next, moved from %s to %s: latest group now %.1f ps" \
    [$gate getName] $latest [expr {$latest - $next}] [[[clock_driver $home] getInst] getName] \
    [[[clock_driver $best] getInst] getName] [tcl::mathfunc::max {*}[dict values $means]]]
}

set target [tcl::mathfunc::max {*}[dict values $means]]
set before [dict values $means]
puts [format "cts: before balancing %d groups lie from %.1f to %.1f ps, target %.1f ps" [dict size $means] \
  [tcl::mathfunc::min {*}$before] $target $target]
for {set round 1} {$round <= 5} {incr round} {
  set changed {}
  dict for {root mean} $means {
    set stages [expr {int(floor(($target - $mean) / $pad_delay + 0.5))}]
    set have [expr {[dict exists $pads $root] ? [dict get $pads $root] : 0}]
    if {$stages < -$have} {
      set stages [expr {-$have}]
    }
    if {$stages == 0} {
      continue
    }
    if {$have + $stages > 16} {
      error "[$root getName] is [format %.0f [expr {$target - $mean}]] ps early, more than buffers should pad"
    }
    if {$stages > 0} {
      add_pads $root $stages
    } else {
      for {set n 0} {$n < -$stages} {incr n} {
        set pad [next_pad $root]
        if {$pad eq "NULL"} {
          error "no pad to take from [$root getName]"
        }
        remove_pad $pad
      }
    }
    dict set pads $root [expr {$have + $stages}]
    lappend changed [list $root $mean $stages]
  }
  if {![llength $changed]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set after [group_means]
  set moved_total 0.0
  set moved_stages 0
  foreach entry $changed {
    lassign $entry root mean stages
    set moved_total [expr {$moved_total + abs([dict get $after $root] - $mean)}]
    incr moved_stages [expr {abs($stages)}]
  }
  set pad_delay [expr {$moved_total / $moved_stages}]
  set values [dict values $after]
  puts [format "cts: round %d changed %d groups by %d pads of %.1f ps towards %.1f ps, groups now %.1f to %.1f ps" \
    $round [llength $changed] $moved_stages $pad_delay $target [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
  set means $after
}

# Trim
# A pad moves a group by 20 to 33 ps, so the rounds leave a group up to half a pad from the target.
# On route-6 the two store gates ended 16.6 ps either side of it, and the first of them clocks 88
# registers on port paths, which then lay up to 44 ps after the port registers' mean. A group still
# more than a quarter pad from the target gets the drive strength of its gate, or of the pad beside
# it, that brings its mean nearest the target, out of the next three sizes either way.
proc trim_candidates {inst late} {
  set master [[$inst getMaster] getName]
  regexp {_ASAP7_75t_[A-Z]+$} $master suffix
  set sizes [expr {[string match ICG* $master] ? {ICGx2 ICGx3 ICGx4 ICGx5} : {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8}}]
  set index [lsearch $sizes [regsub {_ASAP7_75t_[A-Z]+$} $master {}]]
  if {$index < 0} {
    return {}
  }
  set others [expr {$late ? [lrange $sizes [expr {$index + 1}] end] : [lreverse [lrange $sizes 0 [expr {$index - 1}]]]}]
  return [lmap size $others {string cat $size $suffix}]
}
set trimmed {}
dict for {root mean} $means {
  if {abs($mean - $target) <= $pad_delay / 4} {
    continue
  }
  set late [expr {$mean > $target}]
  set choices [list $root]
  set pad [next_pad $root]
  if {$pad ne "NULL"} {
    lappend choices $pad
  }
  set best_error [expr {abs($mean - $target)}]
  set best {}
  foreach inst $choices {
    set original [$inst getMaster]
    foreach name [lrange [trim_candidates $inst $late] 0 2] {
      $inst swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      set error [expr {abs([dict get [group_means] $root] - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best [list $inst $name]
      }
    }
    $inst swapMaster $original
  }
  if {[llength $best]} {
    lassign $best inst name
    lappend trimmed [format "%s %s %s (%.1f to %.1f ps)" [$root getName] [$inst getName] $name \
      [expr {$mean - $target}] [expr {$best_error * ($late ? 1 : -1)}]]
    [lindex $best 0] swapMaster [[ord::get_db] findMaster $name]
  }
}
if {[llength $trimmed]} {
  detailed_placement
  estimate_parasitics -placement
  set means [group_means]
}
set values [dict values $means]
puts [format "cts: trimmed %d groups, groups now %.1f to %.1f ps: %s" [llength $trimmed] \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [join $trimmed {, }]]

set total_pads 0
set padded_groups 0
foreach count [dict values $pads] {
  incr total_pads $count
  if {$count} {
    incr padded_groups
  }
}
dict for {root mean} $means {
  if {abs($mean - $target) > 15.0} {
    puts [format "cts: group %s ends %.1f ps from the target" [$root getName] [expr {$mean - $target}]]
  }
}
puts [format "cts: %d pads in %d groups" $total_pads $padded_groups]

estimate_parasitics -placement
repair_clock_nets
detailed_placement

# Scan chains in clock order
# The chains from global placement follow position alone, so neighbours mostly sit behind different
# gates or roots, and hold repair would pad nearly every shift path.
source flow/scan_order.tcl
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which exists only now: the
# constraints are read again with the tree built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree cts_pretiming

# The gates and enable registers moved to the trunk, and the nets that reach them now run far.
# Extraction after routing gave long nets up to 30% more slew than the estimate, so repair keeps
# that margin below the limits.
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
repair_hold cts
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage cts

estimate_parasitics -placement
report_clock_tree cts
report_typical_clock_slew cts
report_periods cts
report_scan_enable cts
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)
report_corners cts
report_design_area
report_cell_usage -file $::env(BUILD_DIR)/reports/cts_cells.rpt
