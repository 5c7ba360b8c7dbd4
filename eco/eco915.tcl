# One 915 MHz timing round on the database of the round before (or the signed-off 880 MHz database),
# with that database's extracted parasitics. ECO915_MOVES is size (Vt swap and sizing) or buffer
# (buffering as well), and every round repairs hold after setup. Flops, SRAMs, clock gates and the
# clock tree stay as they are. The changed nets are routed by flow/eco_route.tcl.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
source eco/vt_swap.tcl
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
read_constraints
set block [ord::get_db_block]
source flow/hold_margins.tcl

report_endpoints eco915_before_repair $::env(ECO915_SETUP_MARGIN_PS)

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
repair_setup_routed $::env(ECO915_SETUP_MARGIN_PS) $::env(ECO915_MOVES)
# The repair times each net that it touched from its Steiner tree, which for a long net whose wires
# stay as they were is far shorter than the extraction. In size mode no net gains or loses a pin, so
# the extraction read again is true of every net; the round is judged on it, and the paths still short
# get Vt swaps, which keep it true.
if {$::env(ECO915_MOVES) eq "size"} {
  read_spef -corner slow $::env(ECO_SLOW_SPEF)
  read_spef -corner fast $::env(ECO_FAST_SPEF)
  report_endpoints eco915_after_setup_repair $::env(ECO915_SETUP_MARGIN_PS)
  puts "eco915: [swap_vt_on_extraction $::env(ECO915_SETUP_MARGIN_PS) 400] Vt swaps judged on the extraction"
}
repair_timing -hold -hold_margin $::env(ECO915_HOLD_MARGIN_PS) -setup_margin 0 \
  -max_buffer_percent $::env(ECO915_BUFFER_PERCENT)
report_endpoints eco915_after_repair $::env(ECO915_SETUP_MARGIN_PS)
puts "eco915: [free_resized_cells $cells_before] resized cells freed for legalisation"
detailed_placement

# Nets that gained or lost a pin, or have a pin on a cell that moved or changed size, are routed again.
# A Vt swap keeps the cell's pins (the kit's LVT, RVT and SLVT views differ only in their implant
# layers), so its nets keep their wires.
set changed_cells 0
set added_cells 0
set kinds [dict create]
set reroute [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    lassign [dict get $cells_before $name] location orient master
    set now [[$inst getMaster] getName]
    if {[list $location $orient $master] eq [list [$inst getLocation] [$inst getOrient] $now]} {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
      continue
    }
    incr changed_cells
    # ASAP7 names a cell's threshold flavour in its last part (_R, _L, _SL)
    if {$master eq $now} {
      dict incr kinds moved
    } elseif {[regsub {_[A-Z]+$} $master {}] eq [regsub {_[A-Z]+$} $now {}]
              && [list $location $orient] eq [list [$inst getLocation] [$inst getOrient]]} {
      dict incr kinds vt_swapped
      $inst setPlacementStatus PLACED
      continue
    } else {
      dict incr kinds resized
    }
  } else {
    incr added_cells
    dict incr kinds "added [[$inst getMaster] getName]"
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
puts "eco915: [expr {$added_cells + $changed_cells}] instances touched by the round"
set changes {}
dict for {kind count} $kinds {
  lappend changes "$kind $count"
}
puts "eco915: changes by kind: [join [lsort $changes] {, }]"
global_route -end_incremental

check_placement -verbose
global_connect
save_stage eco_placed
