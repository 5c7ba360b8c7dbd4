# Whether the route guides that a database carries give the global router a connected route for each
# net. An incremental global route on a loaded database (the repair stage, the 915 MHz round) takes
# its routes from the guides: each guide box becomes segments between the centres of the routing cells
# that it covers fully, and a repair that rebuffers a net walks those segments from the driver to each
# pin (RSZ-0074 where it cannot reach one). This script converts the guides the same way, then counts
# the nets whose segments do not join every pin's routing cell to the driver's.
#
# GUIDE_DB: the database; GUIDE_NETS: nets to print in full (optional); GUIDE_REPORT: the report file.
# Prints "guides: ..." lines; fails on a database without a routing cell grid or without guides.

read_db $::env(GUIDE_DB)
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "guides: $::env(GUIDE_DB) has no routing cell grid"
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set tile [expr {[lindex $xs 1] - [lindex $xs 0]}]
if {$tile <= 0 || $tile != [lindex $ys 1] - [lindex $ys 0]} {
  error "guides: routing cells are not square ($xs / $ys)"
}
set x_max [lindex $xs end]
set y_max [lindex $ys end]

# The segments of one guide box, as boxToGlobalRouting makes them: from the centre of the first fully
# covered cell to the centre of the last, in cells; a box that covers one cell gives a via to its
# via layer, and a box that covers no whole cell gives nothing.
proc box_segments {box layer via_layer} {
  global tile
  set x0 [expr {[$box xMin] / $tile}]
  set y0 [expr {[$box yMin] / $tile}]
  set x1 [expr {[$box xMax] / $tile - 1}]
  set y1 [expr {[$box yMax] / $tile - 1}]
  set segments {}
  if {$x0 == $x1 && $y0 == $y1} {
    lappend segments [list $x0 $x0 $y0 $y0 [expr {min($layer, $via_layer)}] [expr {max($layer, $via_layer)}]]
  } elseif {$y0 == $y1 && $x1 > $x0} {
    lappend segments [list $x0 $x1 $y0 $y0 $layer $layer]
  } elseif {$x0 == $x1 && $y1 > $y0} {
    lappend segments [list $x0 $x0 $y0 $y1 $layer $layer]
  }
  return $segments
}

proc touches {a b} {
  lassign $a ax0 ax1 ay0 ay1 al0 al1
  lassign $b bx0 bx1 by0 by1 bl0 bl1
  return [expr {$ax1 >= $bx0 && $ax0 <= $bx1 && $ay1 >= $by0 && $ay0 <= $by1 && $al1 >= $bl0 && $al0 <= $bl1}]
}

# Each pin's routing cells: those that its box overlaps. The layer is left open, since the router
# reaches a pin from any layer at its cell through the pin's access stack.
proc box_cells {box} {
  global tile
  return [list [expr {[$box xMin] / $tile}] [expr {([$box xMax] - 1) / $tile}] \
            [expr {[$box yMin] / $tile}] [expr {([$box yMax] - 1) / $tile}]]
}
proc pin_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    lappend cells [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm isOutputSignal] \
                     {*}[box_cells [$iterm getBBox]]]
  }
  foreach bterm [$net getBTerms] {
    lappend cells [list [$bterm getName] [expr {[$bterm getIoType] eq "INPUT"}] {*}[box_cells [$bterm getBBox]]]
  }
  return $cells
}

# Pins of the net that the segments do not join to the driver's cells. Pins that share a cell with
# the driver count as joined, as for a net local to one cell.
proc unreached {net} {
  set segments {}
  foreach guide [$net getGuides] {
    lappend segments {*}[box_segments [$guide getBox] [[$guide getLayer] getRoutingLevel] \
                           [[$guide getViaLayer] getRoutingLevel]]
  }
  set pins [pin_cells $net]
  set driver ""
  foreach pin $pins {
    if {[lindex $pin 1]} {
      set driver $pin
    }
  }
  if {$driver eq ""} {
    return {}
  }
  lassign $driver - - dx0 dx1 dy0 dy1
  # segments reached from the driver's cells
  set reached {}
  set open {}
  for {set i 0} {$i < [llength $segments]} {incr i} {
    lassign [lindex $segments $i] x0 x1 y0 y1
    if {$dx1 >= $x0 && $dx0 <= $x1 && $dy1 >= $y0 && $dy0 <= $y1} {
      lappend open $i
      dict set reached $i 1
    }
  }
  while {[llength $open]} {
    set open [lassign $open i]
    set a [lindex $segments $i]
    for {set j 0} {$j < [llength $segments]} {incr j} {
      if {![dict exists $reached $j] && [touches $a [lindex $segments $j]]} {
        dict set reached $j 1
        lappend open $j
      }
    }
  }
  set missed {}
  foreach pin $pins {
    lassign $pin name - px0 px1 py0 py1
    if {$px1 >= $dx0 && $px0 <= $dx1 && $py1 >= $dy0 && $py0 <= $dy1} {
      continue
    }
    set hit 0
    foreach i [dict keys $reached] {
      lassign [lindex $segments $i] x0 x1 y0 y1
      if {$px1 >= $x0 && $px0 <= $x1 && $py1 >= $y0 && $py0 <= $y1} {
        set hit 1
        break
      }
    }
    if {!$hit} {
      lappend missed $name
    }
  }
  return $missed
}

set report [open $::env(GUIDE_REPORT) w]
set nets 0
set without 0
set broken 0
set unaligned 0
set guides 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getTermCount] < 2} {
    continue
  }
  incr nets
  set net_guides [$net getGuides]
  if {[llength $net_guides] == 0} {
    incr without
    puts $report "no guides: [$net getName]"
    continue
  }
  foreach guide $net_guides {
    incr guides
    set box [$guide getBox]
    if {[$box xMin] % $tile || [$box yMin] % $tile || ([$box xMax] % $tile && [$box xMax] != $x_max)
        || ([$box yMax] % $tile && [$box yMax] != $y_max)} {
      incr unaligned
    }
  }
  set missed [unreached $net]
  if {[llength $missed]} {
    incr broken
    puts $report "unreached: [$net getName] ([$net getTermCount] pins): [join $missed { }]"
  }
}
foreach name [split [expr {[info exists ::env(GUIDE_NETS)] ? $::env(GUIDE_NETS) : ""}] " "] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "guides: no net $name"
    continue
  }
  puts "guides: net $name, pins (name, output, columns, rows): [pin_cells $net]"
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts "guides:   [[$guide getLayer] getName] to [[$guide getViaLayer] getName]: [$box xMin] [$box yMin] [$box xMax] [$box yMax]\
      -> [box_segments $box [[$guide getLayer] getRoutingLevel] [[$guide getViaLayer] getRoutingLevel]]"
  }
  puts "guides:   unreached: [unreached $net]"
}
close $report
if {$guides == 0} {
  error "guides: $::env(GUIDE_DB) carries no route guides"
}
puts [format "guides: %s: %d routable nets, %d without guides, %d whose guides leave a pin unreached; %d of %d guide boxes off the %d dbu cell grid" \
  [file tail $::env(GUIDE_DB)] $nets $without $broken $unaligned $guides $tile]
