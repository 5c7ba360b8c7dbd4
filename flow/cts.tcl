# Clock tree: unit gates at the block centre, one tree from the west clock pin, the SRAM clock pins
# on the register tree, then setup and hold repair at both corners against the built tree.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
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
estimate_parasitics -placement
set radius [expr {round($::env(CTS_CLUSTER_DIAMETER) * $dbu / 2)}]
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set slow_leaves 0
set leaves_moved 0
set leaves_split 0
set split_count 0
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
  if {[llength $groups] == 1} {
    $driver setLocation {*}[centre [lindex $groups 0]]
    $driver setPlacementStatus PLACED
    incr leaves_moved
    continue
  }
  foreach group $groups {
    set buffer [odb::dbInst_create $block $leaf_master clkbuf_split_$split_count]
    set group_net [odb::dbNet_create $block clknet_split_$split_count]
    incr split_count
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $group_net
    }
    $buffer setLocation {*}[centre $group]
    $buffer setPlacementStatus PLACED
  }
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

# Balance the trees below the trunk
# Each tree was built alone, so the registers behind one gate or root can be clocked 150 ps before
# those behind another. Every group of registers that is early against the latest group gets
# buffers between its gate (or root) and its tree, in two rounds, the second with the delay of a
# buffer as measured in the first.
estimate_parasitics -placement
proc tree_group {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]] \
          && ![string match clk_pad* [$inst getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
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
set pad_master [[ord::get_db] findMaster $::env(CTS_PAD_BUFFER)]
set pad_delay 25.0
set pad_count 0
set means [group_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
dict for {root mean} $means {
  if {$mean == $target} {
    puts [format "cts: the latest group before padding is %s at %.1f ps" [$root getName] $mean]
  }
}
foreach round {1 2} {
  set padded {}
  dict for {root mean} $means {
    # the first round rounds down, so that no group passes the target
    set stages [expr {int(($target - $mean) / $pad_delay + ($round == 1 ? 0.3 : 0.5))}]
    if {$stages < 1} {
      continue
    }
    if {$stages > 16} {
      error "[$root getName] is [format %.0f [expr {$target - $mean}]] ps early, more than buffers should pad"
    }
    # An activity gate is padded at its clock input, so that the gate opens with its registers and
    # its enable, decoded from registers and ports, gets the same time as their data. A unit gate
    # stays at the trunk and, like the ungated root, is padded at its output.
    if {[string match ICG* [[$root getMaster] getName]] && $root ni $unit_gates} {
      set iterm [$root findITerm CLK]
      set far_net [$iterm getNet]
      set near_net [odb::dbNet_create $block clk_pad_${pad_count}_net]
      set from_net $far_net
      set to_net $near_net
    } else {
      foreach iterm [$root getITerms] {
        if {[$iterm isOutputSignal]} {
          break
        }
      }
      set far_net [$iterm getNet]
      set near_net [odb::dbNet_create $block clk_pad_${pad_count}_net]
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
    lappend padded [list $root $mean $stages]
  }
  detailed_placement
  estimate_parasitics -placement
  set after [group_means]
  set moved_total 0.0
  set moved_stages 0
  foreach entry $padded {
    lassign $entry root mean stages
    set moved_total [expr {$moved_total + [dict get $after $root] - $mean}]
    incr moved_stages $stages
  }
  if {$moved_stages} {
    set pad_delay [expr {$moved_total / $moved_stages}]
  }
  set values [dict values $after]
  puts [format "cts: round %d padded %d groups with %d buffers of %.1f ps towards %.1f ps, groups now %.1f to %.1f ps" \
    $round [llength $padded] $moved_stages $pad_delay $target [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
  set means $after
}

# Early leaves
# Within a group, the leaves that the tree builder hung higher up its tree, and the groups split
# off a branch above, reach their registers up to 50 ps before the group's mean. A leaf that is
# early by more than three quarters of a pad buffer gets pad buffers at its driver's input, which
# brings the early registers, many of them on port paths, back to the others.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set group_arrivals [dict create]
set leaf_arrivals [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set root [tree_group $iterm]
  if {$root eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  dict lappend group_arrivals $root $arrival
  set driver [leaf_driver [$iterm getNet]]
  if {$driver ne ""} {
    dict lappend leaf_arrivals $driver [list $root $arrival]
  }
}
set leaf_pads 0
set leaves_padded 0
dict for {driver entries} $leaf_arrivals {
  set root [lindex $entries 0 0]
  set early [expr {[mean [dict get $group_arrivals $root]] - [mean [lmap entry $entries {lindex $entry 1}]]}]
  set stages [expr {int($early / $pad_delay + 0.25)}]
  if {$stages < 1} {
    continue
  }
  set input [$driver findITerm A]
  set net [$input getNet]
  lassign [$input getAvgXY] - x y
  $input disconnect
  for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $pad_master clk_pad_leaf_$leaf_pads]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clk_pad_leaf_${leaf_pads}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr leaf_pads
  }
  $input connect $net
  incr leaves_padded
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d early leaves padded with %d buffers of %.1f ps" $leaves_padded $leaf_pads $pad_delay]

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

estimate_parasitics -placement
repair_clock_nets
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
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose
global_connect
check_supplies

save_stage cts

estimate_parasitics -placement
report_clock_tree cts
report_typical_clock_slew cts
report_periods cts
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)
report_corners cts
report_design_area
report_cell_usage -file $::env(BUILD_DIR)/reports/cts_cells.rpt
