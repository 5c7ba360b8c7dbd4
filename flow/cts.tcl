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
set banks_right 0
set ways_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram_256x64"} {
    set banks_right [expr {max($banks_right, [$box xMax])}]
  } elseif {$master eq "fakeram7_64x256"} {
    set ways_bottom [expr {min($ways_bottom, [$box yMin])}]
  }
}
set centre_y [expr {([[$block getDieArea] yMax]) / 2}]
set gate_x [expr {$banks_right + round($::env(UNIT_GATE_OFFSET) * $dbu)}]
set gate_y [expr {min($centre_y, $ways_bottom - round(2 * $::env(UNIT_GATE_OFFSET) * $dbu))}]
set moved {}
foreach name {u_gate_ic u_gate_dpf u_gate_cfg} {
  set gate [$block findInst "$name.u_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "no unit clock gate $name"
  }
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
detailed_placement
puts "cts: unit gates and enable registers placed east of the banks at mid-height: [join $moved {, }]"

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

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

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
report_periods cts
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)
report_corners cts
report_design_area
report_cell_usage -file $::env(BUILD_DIR)/reports/cts_cells.rpt
