# Per-corner slack and clock tree reports for the stages from the clock tree on.
# Worst setup and hold slack at each corner, with the worst paths of each, in reports/STAGE_corners.rpt.
proc report_corners {stage} {
  set file $::env(BUILD_DIR)/reports/${stage}_corners.rpt
  set handle [open $file w]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side check} {max setup min hold} {
      set line [format "%s %s at %s: WNS %.1f ps, TNS %.1f ps" $stage $check $corner \
        [expr {[sta::worst_slack_scene $scene $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]]
      puts $handle $line
      puts "timing: $line"
    }
  }
  close $handle
  foreach corner {slow fast} {
    foreach side {max min} {
      report_checks -path_delay $side -scenes $corner -group_path_count 5 -fields {slew cap fanout} \
        -digits 1 >> $file
    }
  }
}

# Clock insertion delay at the register and SRAM clock pins at each corner, and the tree's skew,
# in reports/STAGE_clock.rpt.
proc report_clock_tree {stage} {
  set file $::env(BUILD_DIR)/reports/${stage}_clock.rpt
  set macros [::clock_arrival::macros]
  set times [dict create]
  dict for {clock pins} [::clock_arrival::latencies {}] {
    dict for {pin corners} $pins {
      set kind [expr {[[[$pin instance] cell] name] in $macros ? "sram" : "register"}]
      dict for {corner seconds} $corners {
        dict lappend times "$corner $kind" [expr {$seconds * 1e12}]
        if {$kind eq "sram" && $corner eq "slow"} {
          lappend srams [format "  %-40s %.1f ps" [sta::get_full_name $pin] [expr {$seconds * 1e12}]]
        }
      }
    }
  }
  set handle [open $file w]
  foreach key [lsort [dict keys $times]] {
    set values [dict get $times $key]
    set line [format "%s clock arrival at %s pins (%s corner): %d pins, min %.1f, mean %.1f, max %.1f ps" \
      $stage [lindex $key 1] [lindex $key 0] [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
    puts $handle $line
    puts "clock: $line"
  }
  if {[info exists srams]} {
    puts $handle "SRAM clock pins, slow corner:"
    puts $handle [join $srams "\n"]
  }
  set slews {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] worst worst_pin
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $::env(CLOCK_SLEW_PS)} {
      incr over
    }
  }
  set line [format "%s clock-pin slew at the slow corner: worst %.1f ps at %s, %d of %d pins over %s ps" \
    $stage $worst $worst_pin $over [llength $slews] $::env(CLOCK_SLEW_PS)]
  puts $handle $line
  puts "clock: $line"
  set line [port_register_spread $stage]
  puts $handle $line
  puts "clock: $line"
  close $handle
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
}

# The spread of clock arrival at the registers on port paths, those reached from a functional input
# or reaching a functional output, around their mean at the slow corner. The plan's target for them
# is 30 ps either side; the arrivals here carry the constraints' late derate.
proc port_register_spread {stage} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ne "clk" && $name ne "scan_en" && ![string match scan_in* $name]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set instances [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]] {
    if {[$pin instance] ne "NULL"} {
      dict set instances [get_full_name [$pin instance]] 1
    }
  }
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $instances [get_full_name [$pin instance]]]} {
      lappend arrivals [list [expr {[get_property $pin arrival_max_rise] * 1.0}] [get_full_name [$pin instance]]]
    }
  }
  if {![llength $arrivals]} {
    error "clock: no register on a port path in $stage"
  }
  set sorted [lsort -real -index 0 $arrivals]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
  lassign [lindex $sorted 0] first first_name
  lassign [lindex $sorted end] last last_name
  return [format "%s registers on port paths at the slow corner: %d, mean %.1f ps, from %+.1f ps (%s) to %+.1f ps (%s)" \
    $stage [llength $arrivals] $mean [expr {$first - $mean}] $first_name [expr {$last - $mean}] $last_name]
}

# Clock-pin slew at the typical corner, from a session of its own with only the typical libraries,
# on the database that the stage saved.
proc report_typical_clock_slew {stage} {
  set output [exec env SLEW_DB=$::env(BUILD_DIR)/$stage.odb SLEW_STAGE=$stage SLEW_SPEF= \
    CLOCK_SLEW_LIMIT_PS=$::env(CLOCK_SLEW_TT_PS) openroad -no_init -no_splash -exit -threads 1 flow/clock_slew.tcl 2>@1]
  set lines [lsearch -all -inline -regexp [split $output "\n"] {^clock: }]
  if {![llength $lines]} {
    error "clock: the typical-corner slew report of $stage gave no result:\n[string range $output end-2000 end]"
  }
  puts [join $lines "\n"]
}
