# Register clock-pin slew at the typical corner, which sign-off limits and the flow's two corners
# don't show. Reads STAGE.odb with the typical libraries alone and writes reports/STAGE_clock_slew.rpt.
set stage $::env(STAGE)
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/$stage.odb
set ::clock_tree_built 1
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
if {$stage eq "cts"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
if {![llength $slews]} {
  error "clock: no register clock pins in $stage.odb"
}
set slews [lsort -real -decreasing -index 0 $slews]
set over 0
foreach entry $slews {
  if {[lindex $entry 0] > $::env(CLOCK_SLEW_TT_PS)} {
    incr over
  }
}
lassign [lindex $slews 0] worst worst_pin
set line [format "%s clock-pin slew at the typical corner: worst %.1f ps at %s, %d of %d pins over %s ps" \
  $stage $worst $worst_pin $over [llength $slews] $::env(CLOCK_SLEW_TT_PS)]
set handle [open $::env(BUILD_DIR)/reports/${stage}_clock_slew.rpt w]
puts $handle $line
foreach entry [lrange $slews 0 49] {
  puts $handle [format "  %-60s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
}
close $handle
puts "clock: $line"
