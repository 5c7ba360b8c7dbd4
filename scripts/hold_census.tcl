# Hold buffers, scan chains and size of the database in HOLD_DB.
source flow/hold_margins.tcl
set path $::env(HOLD_DB)
if {![file readable $path]} {
  error "census: cannot read $path"
}
read_db $path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "census: $path holds no design"
}
set dbu [$block getDbUnitsPerMicron]
puts "census: database $path"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# the class of a pin that a hold buffer drives
proc pin_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return SRAM
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    set pin [[$iterm getMTerm] getName]
    if {$pin in {SI SE D}} {
      return $pin
    }
  }
  if {[is_hold $inst]} {
    return hold
  }
  if {[is_buffer $inst]} {
    return buffer
  }
  return other
}

# Cells and area
set counts [dict create cells 0 macros 0 fillers 0 taps 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    dict incr counts fillers
  } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    dict incr counts taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
  } else {
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "census: %d instances without fillers and tap cells: %d standard cells and %d SRAM macros" \
  [expr {[dict get $counts cells] + [dict get $counts macros]}] [dict get $counts cells] [dict get $counts macros]]
puts [format "census: left out %d fillers and %d tap cells (row ends and taps, %.1f um2)" \
  [dict get $counts fillers] [dict get $counts taps] $tap_area]
puts [format "census: standard-cell area %.1f um2 without fillers and tap cells, SRAM area %.1f um2" \
  $cell_area $macro_area]

# Routed wire length
# The database's wire length is a 64-bit value that Tcl can't read, so the router's report of it
# goes to a file in HOLD_DIR and is added up here.
set routed 0
set guided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  } elseif {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$routed} {
  file mkdir $::env(HOLD_DIR)
  set report [file join $::env(HOLD_DIR) wire_length.txt]
  suppress_message GRT 239
  suppress_message GRT 240
  report_wire_length -net * -detailed_route -file $report
  set wire_length 0.0
  set reported 0
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if {[string match drt:* $line]} {
      set wire_length [expr {$wire_length + [lindex $line 2]}]
      incr reported
    }
  }
  close $channel
  puts [format "census: routed wire length %.0f um on %d signal and clock nets" $wire_length $reported]
} else {
  puts "census: routed wire length not available, no net has detailed routing ($guided nets have global-route guides)"
}

# Hold buffers and their chains
# A chain starts at a hold buffer that no hold buffer drives and follows hold buffers forward. Its
# ends are the other pins that its buffers drive.
set holds {}
set hold_masters [dict create]
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
    dict incr hold_masters [[$inst getMaster] getName]
  }
}
puts "census: [llength $holds] hold buffers ([join [lmap {master count} $hold_masters {list $master $count}] {, }])"

set classes {SI D SRAM SE buffer other port}
set ends [dict create]
foreach class $classes {
  dict set ends $class 0
}
set next_holds [dict create]
set own_classes [dict create]
set chained 0
set to_buffers 0
set buffer_pins 0
foreach inst $holds {
  set net [[$inst findITerm Y] getNet]
  set found {}
  set next {}
  set buffers 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set class [pin_class $iterm]
      if {$class eq "hold"} {
        lappend next [$iterm getInst]
        continue
      }
      if {$class eq "buffer"} {
        incr buffers
      }
      dict incr ends $class
      lappend found $class
    }
    foreach bterm [$net getBTerms] {
      dict incr ends port
      lappend found port
    }
  }
  dict set next_holds $inst $next
  dict set own_classes $inst $found
  if {[llength $next]} {
    incr chained
  }
  if {$buffers} {
    incr to_buffers
    incr buffer_pins $buffers
  }
}
set heads 0
set longest 0
foreach inst $holds {
  set driver [driver_of [[$inst findITerm A] getNet]]
  if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
    continue
  }
  incr heads
  set length 0
  set pending [list $inst]
  while {[llength $pending]} {
    incr length
    set pending [concat [lrange $pending 1 end] [dict get $next_holds [lindex $pending 0]]]
  }
  set longest [expr {max($longest, $length)}]
}
puts "census: $chained hold buffers drive another hold buffer, $to_buffers drive a repair or port buffer ($buffer_pins pins)"
puts "census: $heads hold-buffer chains, the longest $longest buffers"
puts "census: chain ends by pin: [join [lmap class $classes {list $class [dict get $ends $class]}] {, }]"

# Each buffer goes to the class of every pin at the end of its chain below it. One whose pins
# there are of several classes is counted once, under mixed.
set attributed [dict create]
foreach class [concat $classes mixed] {
  dict set attributed $class 0
}
set mixes [dict create]
foreach inst $holds {
  set found {}
  set pending [list $inst]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    lappend found {*}[dict get $own_classes $current]
    set pending [concat [lrange $pending 1 end] [dict get $next_holds $current]]
  }
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    dict incr attributed [lindex $found 0]
  } elseif {[llength $found] > 1} {
    dict incr attributed mixed
    dict incr mixes [join $found +]
  } else {
    puts "census: [$inst getName] drives nothing"
  }
}
puts "census: hold buffers by the pins that their chains end at: [join [lmap class [concat $classes mixed] \
  {list $class [dict get $attributed $class]}] {, }]"
if {[dict size $mixes]} {
  puts "census: mixed ends: [join [lmap {mix count} $mixes {list $mix $count}] {, }]"
}

# Scan chains
proc clock_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [driver_of $net]
  return [expr {$driver eq "NULL" ? "" : [$driver getInst]}]
}

# The flop or scan input port behind a scan pin or output port's net, through buffers, and the
# hold buffers on the way. A break is an error.
proc scan_source {net what} {
  set hold_count 0
  while {1} {
    if {$net eq "NULL"} {
      error "census: scan chain breaks at $what, which is unconnected"
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
          return [list port [$bterm getName] $hold_count]
        }
      }
      error "census: scan chain breaks at $what, net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst $hold_count]
    }
    if {![is_buffer $inst]} {
      error "census: scan chain breaks at $what, [$inst getName] ($master) drives it"
    }
    if {[is_hold $inst]} {
      incr hold_count
    }
    set net [[$inst findITerm A] getNet]
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set next_flop [dict create]
set first_flop [dict create]
foreach flop $flops {
  lassign [scan_source [[$flop findITerm SI] getNet] "[$flop getName]/SI"] kind source hold_count
  if {$kind eq "port"} {
    if {[dict exists $first_flop $source]} {
      error "census: scan chain forks at $source"
    }
    dict set first_flop $source [list $flop $hold_count]
  } else {
    if {[dict exists $next_flop $source]} {
      error "census: scan chain forks at [$source getName]"
    }
    dict set next_flop $source [list $flop $hold_count]
  }
}

set pair_classes {same_leaf same_group cross_group}
set chain 0
set on_chains 0
set totals [dict create]
set selected [dict create]
foreach class [concat $pair_classes ports] {
  dict set totals $class [list 0 0]
}
while {1} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  if {$port_in eq "NULL"} {
    break
  }
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  if {$port_out eq "NULL"} {
    error "census: scan chain $chain has no scan_out\[$chain\]"
  }
  if {![dict exists $first_flop "scan_in\[$chain\]"]} {
    error "census: scan chain $chain breaks at scan_in\[$chain\], which reaches no scan input"
  }
  lassign [scan_source [$port_out getNet] "scan_out\[$chain\]"] kind last out_holds
  if {$kind ne "flop"} {
    error "census: scan chain $chain breaks, scan_out\[$chain\] comes from $last"
  }
  set pairs [dict create]
  foreach class $pair_classes {
    dict set pairs $class [list 0 0]
  }
  lassign [dict get $first_flop "scan_in\[$chain\]"] flop port_holds
  set length 1
  set seen [dict create $flop 1]
  while {$flop ne $last} {
    if {![dict exists $next_flop $flop]} {
      error "census: scan chain $chain breaks after $length flops, at [$flop getName]/QN"
    }
    lassign [dict get $next_flop $flop] next hold_count
    if {[dict exists $seen $next]} {
      error "census: scan chain $chain loops at [$next getName]"
    }
    set leaf [clock_leaf $flop]
    if {$leaf ne "" && $leaf eq [clock_leaf $next]} {
      set class same_leaf
    } elseif {[tree_group [$flop findITerm CLK]] eq [tree_group [$next findITerm CLK]]} {
      set class same_group
    } else {
      set class cross_group
    }
    lassign [dict get $pairs $class] count holds_on
    dict set pairs $class [list [incr count] [incr holds_on $hold_count]]
    dict set seen $next 1
    set flop $next
    incr length
  }
  incr on_chains $length
  set line "census: scan chain $chain: $length flops"
  foreach class $pair_classes {
    lassign [dict get $pairs $class] count holds_on
    append line ", $class $count pairs ($holds_on hold buffers)"
    lassign [dict get $totals $class] total_count total_holds
    dict set totals $class [list [expr {$total_count + $count}] [expr {$total_holds + $holds_on}]]
    if {$chain in {6 7}} {
      dict lappend selected $class $count
    }
  }
  append line ", [expr {$port_holds + $out_holds}] hold buffers at the ports"
  lassign [dict get $totals ports] total_count total_holds
  dict set totals ports [list [expr {$total_count + 2}] [expr {$total_holds + $port_holds + $out_holds}]]
  puts $line
  incr chain
}
if {$chain == 0} {
  error "census: the database has no scan_in\[0\]"
}
if {$on_chains != [llength $flops]} {
  error "census: [expr {[llength $flops] - $on_chains}] of [llength $flops] scan flops are on no chain"
}
set line "census: $chain scan chains, $on_chains flops"
foreach class $pair_classes {
  lassign [dict get $totals $class] count holds_on
  append line ", $class $count pairs ($holds_on hold buffers)"
}
lassign [dict get $totals ports] count holds_on
puts "$line, $holds_on hold buffers at the ports"
if {[dict size $selected]} {
  set all 0
  foreach class $pair_classes {
    incr all [tcl::mathop::+ {*}[dict get $selected $class]]
  }
  puts "census: chains 6 and 7: [tcl::mathop::+ {*}[dict get $selected cross_group]] of $all neighbouring pairs cross groups"
}
