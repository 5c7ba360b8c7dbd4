# Repair on the routed database, with the extracted parasitics: the clock leaves that break the
# typical-corner clock-pin slew, nets over the slew limit, and hold at every corner. Only the changed
# cells move, and only the nets whose pins changed or moved are routed again (flow/eco_route.tcl).
# A moved leaf changes its sinks' clock, which the old parasitics don't show, so hold is then
# repaired in a second pass on the routed and extracted result of the first. A pass whose routed and
# extracted result misses hold is followed by another on that result (flow/eco.sh), up to the third.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
set pass $::env(ECO_PASS)
set start [expr {$pass eq "first" ? "route" : "eco"}]
read_db $::env(BUILD_DIR)/$start.odb
set_repair_cells
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/$start.spef
}
report_corners eco_${pass}_before_repair
set block [ord::get_db_block]

# pins, places and masters before the repair
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# Leaves whose far sinks see too slow a clock edge at TT are long nets from a driver that the tree
# builder left beside its parent. Such a driver moves to the middle of its sinks.
set moved 0
set drivers [expr {$pass eq "first" ? [read [open $::env(BUILD_DIR)/reports/eco_before_clock_slew_drivers.txt]] : ""}]
foreach name [split [string trim $drivers] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells $name]]
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set box [[$iterm getInst] getBBox]
      if {[$iterm getInst] ne $inst} {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  incr moved
  puts [format "eco: clock leaf %s moved to the middle of its %d sinks at %.1f, %.1f um" $name [llength $xs] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# slew with a margin for the extraction, then hold
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
file delete $::env(BUILD_DIR)/reports/eco_second_pass
if {$moved > 0} {
  close [open $::env(BUILD_DIR)/reports/eco_second_pass w]
  puts "eco: hold is left to the second pass"
} else {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin 0 \
    -max_buffer_percent $::env(ECO_BUFFER_PERCENT)
}
puts "eco: [free_resized_cells $cells_before] resized cells freed for legalisation"
detailed_placement

# Nets that gained or lost a pin, or have a pin on a cell that moved or changed master, lose their
# wires so that the router builds them again.
set changed_cells 0
set added_cells 0
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    if {[dict get $cells_before $name] eq [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      continue
    }
    incr changed_cells
  } else {
    incr added_cells
  }
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set reroute $name 1
  }
}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $added_cells cells added, $changed_cells moved or resized ($moved clock leaves), [dict size $reroute] nets to route again"
global_route -end_incremental

check_placement -verbose
global_connect
save_stage eco_placed
