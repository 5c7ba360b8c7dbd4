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
source flow/hold_margins.tcl

# What the round has to do, and what it did: WNS and TNS at the slow corner at the repair period, and
# the endpoints within the round's setup margin by clock group (the gate or trunk root that clocks the
# capture register, or "port") and by unit (the first level of the endpoint's name), in
# reports/STAGE_endpoints.rpt.
proc report_round_endpoints {stage} {
  set scene [sta::find_scene slow]
  set wns [expr {[sta::worst_slack_scene $scene max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]
  set margin $::env(ECO915_SETUP_MARGIN_PS)
  set groups [dict create]
  set units [dict create]
  set lines {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    set end [get_property $path endpoint]
    set clock [get_property $path endpoint_clock_pin]
    if {[get_property $end is_port] || $clock eq "" || $clock eq "NULL"} {
      set group port
    } else {
      set root [tree_group [sta::sta_to_db_pin $clock]]
      set group [expr {$root eq "" ? "none" : [$root getName]}]
    }
    set name [get_full_name $end]
    regexp {^[^./]+} $name unit
    dict incr groups $group
    dict incr units $unit
    lappend lines [format "  %8.1f ps  %-28s %s" [get_property $path slack] $group $name]
  }
  set count [llength $lines]
  set summary [format "%s at %d ps, slow corner: WNS %.1f ps, TNS %.1f ps, %d endpoints within %s ps" \
    $stage $::period_ps $wns $tns $count $margin]
  set by_group [join [lmap {g n} [lsort -stride 2 -index 1 -integer -decreasing $groups] {list $g $n}] {, }]
  set by_unit [join [lmap {u n} [lsort -stride 2 -index 1 -integer -decreasing $units] {list $u $n}] {, }]
  set handle [open $::env(BUILD_DIR)/reports/${stage}_endpoints.rpt w]
  puts $handle $summary
  puts $handle "by clock group: $by_group"
  puts $handle "by unit: $by_unit"
  puts $handle [join $lines "\n"]
  close $handle
  puts "eco915: $summary"
  puts "eco915: $stage by clock group: $by_group"
  puts "eco915: $stage by unit: $by_unit"
}
report_round_endpoints eco915_before_repair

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

start_routed_repair
repair_timing -setup -setup_margin $::env(ECO915_SETUP_MARGIN_PS) -repair_tns 100 \
  -max_buffer_percent $::env(ECO915_BUFFER_PERCENT)
repair_timing -hold -hold_margin $::env(ECO915_HOLD_MARGIN_PS) -setup_margin 0 \
  -max_buffer_percent $::env(ECO915_BUFFER_PERCENT)
report_round_endpoints eco915_after_repair
puts "eco915: [free_resized_cells $cells_before] resized cells freed for legalisation"
detailed_placement

# Nets that gained or lost a pin, or have a pin on a cell that moved or changed master, are routed again.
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
    } elseif {[regsub {_[A-Z]+$} $master {}] eq [regsub {_[A-Z]+$} $now {}]} {
      dict incr kinds vt_swapped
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
puts "eco915: changes by kind: [join [lmap {k n} [lsort -stride 2 -index 0 $kinds] {list $k $n}] {, }]"
global_route -end_incremental

check_placement -verbose
global_connect
save_stage eco_placed
