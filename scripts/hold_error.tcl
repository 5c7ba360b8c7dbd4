# Hold slack of every endpoint at the fast corner on the global-route estimate and on sign-off's
# extraction, and their difference by path class. HOLD_STEP is estimate, extraction or compare.
set step $::env(HOLD_STEP)
set folder $::env(HOLD_DIR)
file mkdir $folder
source flow/hold_margins.tcl

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# leaf and group of a clock pin, as the clock tree script finds them
proc clock_leaf {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# the kind of a hold endpoint, or "" for a check that is not one (clock gate enables)
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return output
  }
  set iterm [sta::sta_to_db_pin $pin]
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return sram
  }
  set name [[$iterm getMTerm] getName]
  if {[string match SDF* [$master getName]] && $name in {D SI SE}} {
    return $name
  }
  return ""
}

# the clock pin of the register or SRAM that a pin belongs to
proc register_clock {pin} {
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other is_register_clock]} {
      return $other
    }
  }
  return ""
}

# early arrival of the rising clock at a clock pin at the fast corner
proc launch_arrival {pin} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S+ clk \^ \(clock prop\)} [$path tag]]} {
      if {$arrival eq "" || [$path arrival] < $arrival} {
        set arrival [$path arrival]
      }
    }
  }
  $paths finish
  return $arrival
}

proc timing_session {} {
  global step folder
  source flow/setup.tcl
  read_db $::env(HOLD_DB)
  set ::clock_tree_built 1
  read_constraints
  set_parasitics
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  set block [ord::get_db_block]

  if {$step eq "estimate"} {
    # The guides are saved with the database. Without them the routing is made again with the
    # flow's settings.
    set guided 0
    foreach net [$block getNets] {
      if {[llength [$net getGuides]]} {
        incr guided
      }
    }
    if {$guided == 0} {
      puts "error: no global-route guides in $::env(HOLD_DB), routing again with the flow's settings"
      foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -congestion_iterations $::env(CONGESTION_ITERATIONS)
    } else {
      puts "error: estimate from the global-route guides of $guided nets in $::env(HOLD_DB)"
    }
    estimate_parasitics -global_routing

    set channel [open [file join $folder instances.txt] w]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ni {CORE_SPACER}} {
        puts $channel [$inst getName]
      }
    }
    close $channel
  } else {
    read_spef -corner fast [file join $::env(HOLD_SPEF_DIR) FF.spef]
    read_spef -corner slow [file join $::env(HOLD_SPEF_DIR) SS.spef]
  }

  # Endpoints whose fan-in changed after global route: every endpoint reached from a net that
  # an added instance sits on. Estimate and extraction differ there for another reason.
  set changed [dict create]
  if {$step eq "extraction"} {
    set before [dict create]
    set channel [open [file join $folder instances.txt]]
    foreach name [split [read $channel] "\n"] {
      dict set before $name 1
    }
    close $channel
    set added {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE_SPACER" && ![dict exists $before [$inst getName]]} {
        lappend added $inst
      }
    }
    # forward through combinational cells to register, SRAM and output pins
    set pending {}
    foreach inst $added {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend pending $net
        }
      }
    }
    set visited [dict create]
    while {[llength $pending]} {
      set net [lindex $pending end]
      set pending [lrange $pending 0 end-1]
      if {[dict exists $visited $net]} {
        continue
      }
      dict set visited $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set changed [$bterm getName] 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match SDF* [$master getName]] || [string match ICG* [$master getName]]} {
          # the timer's names drop the database's escapes
          dict set changed [string map {\\ ""} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    puts "error: [llength $added] instances added after global route ([join [lmap inst $added {$inst getName}] {, }])"
    puts "error: [dict size $changed] endpoints lie behind them"
  }

  set start [clock seconds]
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e30]
  set rows {}
  set skipped 0
  foreach end $ends {
    set pin [$end pin]
    set kind [endpoint_kind $pin]
    if {$kind eq ""} {
      incr skipped
      continue
    }
    set name [get_full_name $pin]
    set start_pin [[[$end path] start_path] pin]
    if {[$start_pin is_top_level_port]} {
      set launch_pin $start_pin
      set launch_time [[[$end path] start_path] arrival]
    } else {
      set launch_pin [register_clock $start_pin]
      if {$launch_pin eq ""} {
        error "error: no clock pin for the startpoint [get_full_name $start_pin] of $name"
      }
      set launch_time [launch_arrival $launch_pin]
    }
    set capture [$end target_clk_path]
    set capture_arrival [expr {$capture eq "NULL" ? "" : [ps [$capture arrival]]}]

    # path class
    if {$kind eq "output" || [$launch_pin is_top_level_port]} {
      set class port
    } elseif {$kind eq "sram"} {
      set class sram_input
    } else {
      set launch_clock [sta::sta_to_db_pin $launch_pin]
      set capture_clock [sta::sta_to_db_pin [register_clock $pin]]
      set leaf [clock_leaf $launch_clock]
      if {$leaf ne "" && $leaf eq [clock_leaf $capture_clock]} {
        set class same_leaf
      } elseif {[tree_group $launch_clock] eq [tree_group $capture_clock]} {
        set class same_group
      } else {
        set class cross_group
      }
    }
    lappend rows [list $name $kind [ps [$end slack]] [get_full_name $launch_pin] [ps $launch_time] $capture_arrival \
      $class [dict exists $changed $name]]
  }
  puts "error: $step: [llength $rows] hold endpoints at the fast corner in [expr {[clock seconds] - $start}] s,\
    $skipped other checks left out"

  set channel [open [file join $folder hold_$step.csv] w]
  puts $channel "endpoint,kind,slack_ps,launch_pin,launch_arrival_ps,capture_arrival_ps,class,changed"
  foreach row $rows {
    puts $channel [join $row ,]
  }
  close $channel
}

# Statistics
# Percentiles are the nearest rank of the sorted values.
proc statistics {values} {
  set count [llength $values]
  if {$count == 0} {
    return [list 0 - - - -]
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
  set p99 [lindex $sorted [expr {max(0, int(ceil(0.99 * $count)) - 1)}]]
  set p999 [lindex $sorted [expr {max(0, int(ceil(0.999 * $count)) - 1)}]]
  return [list $count $mean $p99 $p999 [lindex $sorted end]]
}

proc read_table {path} {
  if {![file readable $path]} {
    error "error: cannot read $path"
  }
  set table [dict create]
  set channel [open $path]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    dict set table [lindex $fields 0] $fields
  }
  close $channel
  return $table
}

proc compare {} {
  global folder
  set estimate [read_table [file join $folder hold_estimate.csv]]
  set extraction [read_table [file join $folder hold_extraction.csv]]
  set classes {same_leaf same_group cross_group sram_input port}
  set slack_error [dict create]
  set skew_error [dict create]
  set small_error [dict create]
  set small_skew [dict create]
  set dropped 0
  set missing 0
  set other_launch 0
  set other_class 0
  dict for {name fields} $estimate {
    if {![dict exists $extraction $name]} {
      incr missing
      continue
    }
    lassign $fields - kind slack launch launch_arrival capture_arrival class
    lassign [dict get $extraction $name] - - final_slack final_launch final_launch_arrival final_capture_arrival \
      final_class changed
    if {$changed} {
      incr dropped
      continue
    }
    if {$class ne $final_class} {
      incr other_class
    }
    # the scan enable tree is most of the port class, so it is shown apart as well
    set keys [list $class]
    if {$class eq "port"} {
      lappend keys [expr {$kind eq "SE" ? "port_scan_en" : "port_data"}]
    }
    # d > 0: the estimate was optimistic
    set difference [expr {$slack - $final_slack}]
    foreach key $keys {
      dict lappend slack_error $key $difference
      if {$slack < 30} {
        dict lappend small_error $key $difference
      }
    }
    # Skew is compared only where both sessions found the same worst launch, and counted as slack:
    # the extraction's capture minus launch arrival less the estimate's.
    if {$launch ne $final_launch} {
      incr other_launch
      continue
    }
    if {$capture_arrival eq "" || $final_capture_arrival eq ""} {
      continue
    }
    set skew [expr {($final_capture_arrival - $final_launch_arrival) - ($capture_arrival - $launch_arrival)}]
    foreach key $keys {
      dict lappend skew_error $key $skew
      if {$slack < 30} {
        dict lappend small_skew $key $skew
      }
    }
  }
  puts "error: [dict size $estimate] endpoints on the estimate, [dict size $extraction] on the extraction"
  puts "error: $missing endpoints only on the estimate, $dropped left out behind instances added after global route"
  puts "error: $other_class endpoints change class and $other_launch change worst launch pin (their skew is left out)"
  puts "error: d = slack on the estimate - slack on the extraction, fast corner, ps; skew error in the same sense"
  puts [format "error: %-12s %-6s %6s %7s %7s %7s %7s   %6s %7s %7s %7s %7s" class set n "d mean" "d p99" "d p99.9" \
    "d max" n "s mean" "s p99" "s p99.9" "s max"]
  foreach class [concat $classes port_scan_en port_data] {
    foreach set {all small} {
      if {$set eq "all"} {
        set values [expr {[dict exists $slack_error $class] ? [dict get $slack_error $class] : {}}]
        set skews [expr {[dict exists $skew_error $class] ? [dict get $skew_error $class] : {}}]
      } else {
        set values [expr {[dict exists $small_error $class] ? [dict get $small_error $class] : {}}]
        set skews [expr {[dict exists $small_skew $class] ? [dict get $small_skew $class] : {}}]
      }
      set line [format "error: %-12s %-6s" $class [dict get {all all small <30ps} $set]]
      foreach stats [list [statistics $values] [statistics $skews]] {
        lassign $stats count mean p99 p999 max
        if {$count == 0} {
          append line [format " %6d %7s %7s %7s %7s  " 0 - - - -]
        } else {
          append line [format " %6d %7.1f %7.1f %7.1f %7.1f  " $count $mean $p99 $p999 $max]
        }
      }
      puts [string trimright $line]
    }
  }
  foreach {table label} [list $slack_error "all endpoints" $small_error "endpoints under 30 ps on the estimate"] {
    set margins {}
    foreach class $classes {
      set values [expr {[dict exists $table $class] ? [dict get $table $class] : {}}]
      lassign [statistics $values] count - - p999
      if {$count == 0} {
        lappend margins "$class -"
      } else {
        lappend margins "$class [expr {max(0, int(ceil($p999)))}]"
      }
    }
    puts "error: suggested hold margin, p99.9 of d over $label in whole ps: [join $margins {, }]"
  }
}

if {$step in {estimate extraction}} {
  timing_session
} elseif {$step eq "compare"} {
  compare
} else {
  error "error: HOLD_STEP is $step, not estimate, extraction or compare"
}
