# Bank columns and cache ways.
# Column c holds banks 4c to 4c+3, south to north, flush with the south core edge. Columns 0 and 1
# face each other across channel A, columns 2 and 3 across channel B, and columns 1 and 2 stand back
# to back. The macros' pins are all on their west edge, so columns 0 and 2 are mirrored (MY) to
# face east. The two cache ways stack against the north edge just east of column 3, mirrored so
# that their pins face east towards fetch and the decode pins.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set channel $::env(CHANNEL_WIDTH)

set banks [dict create]
set ways [dict create]
# instance names escape their brackets in the database
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {bank\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram7_64x256" && [regexp {way\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    dict set ways $index $inst
  } elseif {[[$inst getMaster] isBlock]} {
    error "macro [$inst getName] ($master) has no place in the floorplan"
  }
}
if {[dict size $banks] != 16 || [dict size $ways] != 2} {
  error "expected 16 banks and 2 ways, found [dict size $banks] and [dict size $ways]"
}

set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

# column x positions, west to east: column, channel A, column, column, channel B, column
set column_x [list $core_left \
  [expr {$core_left + $bank_width + $channel}] \
  [expr {$core_left + 2 * $bank_width + $channel}] \
  [expr {$core_left + 3 * $bank_width + 2 * $channel}]]
set column_orient {MY R0 MY R0}

# Stacked banks stand apart by six M4 pitches. Abutted, the upper bank's lowest pin (rdata[0], 0.048 um
# above its edge) breaks M4 spacing to the lower bank's obstruction, which no routing can mend.
set bank_gap [expr {6 * double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]

dict for {index inst} $banks {
  set column [expr {$index / 4}]
  set y [expr {$core_bottom + ($index % 4) * ($bank_height + $bank_gap)}]
  place_macro -macro_name [$inst getName] -location [list [lindex $column_x $column] $y] \
    -orientation [lindex $column_orient $column]
}

set banks_right [expr {[lindex $column_x 3] + $bank_width}]
set banks_top [expr {$core_bottom + 4 * $bank_height + 3 * $bank_gap}]
puts [format "floorplan: bank columns %.2f um wide, fabric strip above them %.2f um" \
  [expr {$banks_right - $core_left}] [expr {$core_top - $banks_top}]]
if {$core_top < $banks_top} {
  error "the core is too low for the bank columns"
}

set way_master [[dict get $ways 0] getMaster]
set way_height [expr {double([$way_master getHeight]) / $dbu}]
# place_macro puts the macro's pins on tracks, which may lift it by up to an M4 pitch, so each way
# is asked for one pitch low: way 0 then stays inside the north core edge and way 1 below way 0
set step [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set top $core_top
foreach index {0 1} {
  set inst [dict get $ways $index]
  place_macro -macro_name [$inst getName] -location [list $banks_right [expr {$top - $way_height - $step}]] \
    -orientation MY
  set top [expr {double([[$inst getBBox] yMin]) / $dbu}]
}

foreach inst [concat [dict values $banks] [dict values $ways]] {
  $inst setPlacementStatus FIRM
}
