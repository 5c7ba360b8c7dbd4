# Bad inputs for the pin check. The database copy has dec_bundle[4] and dec_bundle[10] trading places,
# scan_en moved to the south edge on M5 and dp_retire_valid renamed dp_retire_strobe. The copy of the
# integration notes, from the good database, has one position of dec_bundle[4] changed by a track.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {double([$box yMin] + [$box yMax]) / 2 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# stale notes
set handle [open $::env(GOOD_DOC)]
set notes [read $handle]
close $handle
set position [format %.3f [centre_y {dec_bundle[4]}]]
set stale [format %.3f [expr {$position + 0.048}]]
set row "   * - ``dec_bundle\[4\]``\n     - M4\n     - "
if {[string first "$row$position\n" $notes] < 0} {
  error "the notes have no row for dec_bundle\[4\] at $position"
}
set notes [string map [list "$row$position\n" "$row$stale\n"] $notes]
set handle [open $::env(BAD_DOC) w]
puts -nonewline $handle $notes
close $handle

# two east pins on M4 swapped
set first_y [centre_y {dec_bundle[4]}]
set second_y [centre_y {dec_bundle[10]}]
set die_right [expr {double([[$block getDieArea] xMax]) / $dbu}]
set width [expr {double([[[ord::get_db_tech] findLayer M4] getWidth]) / $dbu}]
place_pin -pin_name {dec_bundle[4]} -layer M4 -location [list $die_right $second_y] \
  -pin_size [list 0.2 $width] -force_to_die_boundary
place_pin -pin_name {dec_bundle[10]} -layer M4 -location [list $die_right $first_y] \
  -pin_size [list 0.2 $width] -force_to_die_boundary

# west pin moved to the south edge
set width [expr {double([[[ord::get_db_tech] findLayer M5] getWidth]) / $dbu}]
place_pin -pin_name scan_en -layer M5 -location {150 0} -pin_size [list $width 0.2] -force_to_die_boundary

# renamed port
[$block findBTerm dp_retire_valid] rename dp_retire_strobe

write_db $::env(BAD_DB)
