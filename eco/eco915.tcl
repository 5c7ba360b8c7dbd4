# 915 MHz timing round on the signed-off 880 MHz database, with sign-off's parasitics of that database.
# Repair may resize, swap Vt, buffer and move logic cells. Flops, SRAMs, clock gates and the clock
# tree stay as they are. The changed nets are routed by flow/eco_route.tcl.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
read_db $::env(ECO_START_DB)
set_repair_cells
set_parasitics
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set ::clock_tree_built 1
read_constraints
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
report_corners eco915_before_repair
report_periods eco915_before_repair
set ::period_ps $::env(REPAIR_PERIOD_PS)
read_constraints
set block [ord::get_db_block]

# Registers, macros and clock gates keep their masters, since every other scan flop and clock gate
# is barred from repair and the SRAMs have no other size, and their places, since every start cell
# is locked. They are not marked dont_touch, which would stop hold buffers in front of a register.

remove_fillers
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
repair_timing -setup -setup_margin $::env(ECO915_SETUP_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(ECO915_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(ECO915_HOLD_MARGIN_PS) -setup_margin 0 \
  -max_buffer_percent $::env(ECO915_BUFFER_PERCENT)
detailed_placement

# Nets that gained or lost a pin, or have a pin on a cell that moved or changed master, are routed again.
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
puts "eco915: $added_cells cells added, $changed_cells moved or resized, [dict size $reroute] nets to route again"
global_route -end_incremental

check_placement -verbose
global_connect
save_stage eco_placed
