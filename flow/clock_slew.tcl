# Clock-pin slew at the typical corner, where sign-off limits it to 60 ps. The tree builder and the
# repair stages see only the slow and fast corners, so this report loads the typical libraries alone.
set_thread_count $::env(NUM_CORES)
define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
read_db $::env(SLEW_DB)
set ::clock_tree_built 1
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)

# extracted wires where the stage has them, else the same estimate as the flow
if {[info exists ::env(SLEW_SPEF)] && $::env(SLEW_SPEF) ne ""} {
  read_spef $::env(SLEW_SPEF)
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
  estimate_parasitics [expr {$::env(SLEW_STAGE) eq "cts" ? "-placement" : "-global_routing"}]
}

set stage $::env(SLEW_STAGE)
set limit $::env(CLOCK_SLEW_LIMIT_PS)
set worst 0.0
set worst_pin ""
set over {}
set drivers [dict create]
set count 0
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  incr count
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    lappend over [format "  %-50s %.1f ps" [get_full_name $pin] $slew]
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
}
if {$count == 0} {
  error "clock: no register clock pins found"
}

set line [format "%s clock-pin slew at TT: %d pins, worst %.1f ps at %s, %d over %s ps" \
  $stage $count $worst $worst_pin [llength $over] $limit]
puts "clock: $line"
set handle [open $::env(BUILD_DIR)/reports/${stage}_clock_slew_tt.rpt w]
puts $handle $line
if {[llength $over]} {
  puts $handle [join $over "\n"]
}
close $handle

# the clock drivers of those pins, for the repair stage
set handle [open $::env(BUILD_DIR)/reports/${stage}_clock_slew_drivers.txt w]
foreach name [dict keys $drivers] {
  puts $handle $name
}
close $handle
