# The clock group of a pin on the tree: the first driver above it that is not a tree, split, load or
# pad buffer, which is a clock gate or one of the trunk's roots.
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

# Hold margins by path class
# Estimated parasitics misjudge clock arrivals between leaves and between groups more than within
# one leaf, so repair gives each hold endpoint the margin of the worst class among its near-critical
# paths. The margin goes on as hold uncertainty at the capture clock pin, which replaces the clock's
# own, and comes off again once repair is done.
proc hold_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port] || [get_property $end is_port]} {
    return port
  }
  set capture [sta::sta_to_db_pin $end]
  if {[[[$capture getInst] getMaster] isBlock]} {
    return sram_input
  }
  set launch [sta::sta_to_db_pin $start]
  set clock [get_property $path endpoint_clock_pin]
  if {$clock eq "" || $clock eq "NULL"} {
    return cross_group
  }
  set clock [sta::sta_to_db_pin $clock]
  if {[$launch getNet] eq [$clock getNet]} {
    return same_leaf
  }
  if {[tree_group $launch] eq [tree_group $clock]} {
    return same_group
  }
  return cross_group
}
proc set_hold_margins {stage} {
  set margins [dict create {*}$::env(HOLD_MARGINS_PS)]
  set widest [tcl::mathfunc::max {*}[dict values $margins]]
  set pins [dict create]
  set classes [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 4 \
                  -slack_max $widest] {
    set class [hold_class $path]
    dict incr classes $class
    set clock [get_property $path endpoint_clock_pin]
    if {$clock eq "" || $clock eq "NULL"} {
      continue
    }
    set margin [dict get $margins $class]
    set name [get_full_name $clock]
    if {![dict exists $pins $name] || [dict get $pins $name] < $margin} {
      dict set pins $name $margin
    }
  }
  set ::hold_margin_pins {}
  set given [dict create]
  dict for {name margin} $pins {
    if {$margin > 0} {
      set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY_PS) + $margin}] [get_pins $name]
      lappend ::hold_margin_pins $name
      dict incr given $margin
    }
  }
  puts "timing: $stage hold paths within [format %g $widest] ps by class: [join [lmap {c n} $classes {list $c $n}] {, }]"
  puts "timing: $stage hold margins on capture clock pins: [join [lmap {m n} $given {format {%d at %g ps} $n $m}] {, }]"
}
proc clear_hold_margins {} {
  foreach name $::hold_margin_pins {
    unset_clock_uncertainty -hold [get_pins $name]
  }
  set ::hold_margin_pins {}
}

# Hold repair with the delay cell
# HOLD_CELL is a delay cell that the platform's pattern for fractional drives bars. It is freed for a
# first hold pass alone, so that no other repair buffers a net with it. Its delay at the slow corner
# (75 to 110 ps) is more than the setup guard of hold repair allows for, so that pass keeps
# HOLD_CELL_SETUP_PS more setup slack, and the second pass mends the rest with the plain buffer.
proc repair_hold {stage} {
  set_hold_margins $stage
  unset_dont_use [get_lib_cells */$::env(HOLD_CELL)]
  repair_timing -hold -hold_margin 0 -setup_margin [expr {$::env(SETUP_MARGIN_PS) + $::env(HOLD_CELL_SETUP_PS)}] \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  set_dont_use [get_lib_cells */$::env(HOLD_CELL)]
  repair_timing -hold -hold_margin 0 -setup_margin $::env(SETUP_MARGIN_PS) \
    -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
  clear_hold_margins
}
