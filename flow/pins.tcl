# Pins from the committed pin order. Each edge's pins are spread evenly, in the file's order, over
# the span that their logic faces: north pins over the bank columns and the fabric strip, east and
# west pins over the whole core height.
set tech [ord::get_db_tech]
set pins [dict create north {} east {} west {}]
set handle [open $::env(PIN_FILE)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line edge layer name
  if {[$block findBTerm $name] eq "NULL"} {
    error "pin file names $name, which is no port of the design"
  }
  dict lappend pins $edge [list $layer $name]
}
close $handle

set listed [concat {*}[lmap {edge list} $pins {lmap pin $list {lindex $pin 1}}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from the pin file"
  }
}

set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set spans [dict create \
  north [list $core_left $banks_right] \
  east [list $core_top $core_bottom] \
  west [list $core_top $core_bottom]]

dict for {edge list} $pins {
  lassign [dict get $spans $edge] start end
  set count [llength $list]
  set step [expr {($end - $start) / $count}]
  set layers [lsort -unique [lmap pin $list {lindex $pin 0}]]
  set pitch [expr {$step * [llength $layers]}]
  foreach layer $layers {
    set track [expr {double([[$tech findLayer $layer] getPitch]) / $dbu}]
    puts [format "pins: %s edge, %d pins, %.3f um apart on %s (%.1f tracks)" $edge $count [expr {abs($pitch)}] $layer \
      [expr {abs($pitch) / $track}]]
    if {abs($pitch) < 4 * $track} {
      error "the $edge pins are closer than four $layer tracks"
    }
  }
  set position [expr {$start + $step / 2}]
  foreach pin $list {
    lassign $pin layer name
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    if {$edge eq "north"} {
      place_pin -pin_name $name -layer $layer -location [list $position $die_top] \
        -pin_size [list $width 0.2] -force_to_die_boundary
    } elseif {$edge eq "east"} {
      place_pin -pin_name $name -layer $layer -location [list $die_right $position] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list 0 $position] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}
