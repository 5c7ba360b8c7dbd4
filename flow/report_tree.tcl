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
  close $handle
  report_clock_skew -setup -digits 1 >> $file
  report_clock_skew -hold -digits 1 >> $file
  report_clock_latency -digits 1 >> $file
}

# Clock-pin slew at the typical corner, from an OpenROAD process of its own with only the typical libraries,
# on the database that the stage saved.
proc report_typical_clock_slew {stage} {
  set output [exec env STAGE=$stage openroad -no_init -no_splash -exit -threads 1 flow/clock_slew.tcl 2>@1]
  set lines [lsearch -all -inline -regexp [split $output "\n"] {^clock: }]
  if {![llength $lines]} {
    error "clock: the typical-corner slew report of $stage gave no result:\n[string range $output end-2000 end]"
  }
  puts [join $lines "\n"]
}
