# Port timing of the block at one corner, as a table for the timing model's writer
# (scripts/timing_model.py) and for the model check (scripts/check_timing_model.py). Sourced after the
# corner's libraries and the design are read: the database with the view's parasitics, or a wrapper
# that instantiates the model.
#
# Every figure counts from the clock's ideal edge at its source, and an input's from its arrival at
# the input pin:
#   setup constraint S = T - U(setup) - input arrival - worst setup slack from the input
#                      = late data + setup time - early capture clock
#   hold constraint  H = input arrival - U(hold) - worst hold slack from the input
#                      = late capture clock + hold time - early data
#   clock to output  the latest and the earliest arrival at the output pin
#   clock tree       the earliest and the latest arrival at the registers' clock pins
# In the model's conditions (read_model_constraints) the clock edge is at the clk pin at 0 ps and the
# pins' transitions are set one value at a time, so S and H are the model's constraints and the
# arrivals its delays, for each transition and load of the tables.

proc update_port_timing {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
}

# worst arrival at PIN in ps for a transition and min or max, or "" if no path reaches it
proc pin_arrival {pin rf min_max} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf $min_max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  set arrival [$path arrival]
  if {abs($arrival) > 1e-6} {
    return ""
  }
  return [expr {$arrival * 1e12}]
}

# worst slack in ps of the paths that start at PORT with a RISE or FALL, for MIN or MAX, or "" if no
# timed path starts there
proc port_slack {port rf min_max} {
  set path_ends [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path_ends]} {
    return ""
  }
  return [expr {[[lindex $path_ends 0] slack] * 1e12}]
}

proc format_value {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.4f $value]
}

# signal port bits as {name direction}; the supply pins are left out
proc model_ports {} {
  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni {VDD VSS}} {
      lappend ports [list $name [get_property $port direction]]
    }
  }
  return $ports
}

# the earliest and latest arrival of each clock edge at the registers' clock pins, then the mean of
# the earliest and of the latest rising arrivals
proc clock_tree_arrivals {} {
  set result {}
  set pins [all_registers -clock_pins]
  foreach rf {rise fall} {
    set early ""
    set late ""
    set early_sum 0.0
    set late_sum 0.0
    set count 0
    foreach pin $pins {
      set min [pin_arrival $pin $rf min]
      set max [pin_arrival $pin $rf max]
      if {$min eq "" || $max eq ""} {
        continue
      }
      if {$early eq "" || $min < $early} {
        set early $min
      }
      if {$late eq "" || $max > $late} {
        set late $max
      }
      set early_sum [expr {$early_sum + $min}]
      set late_sum [expr {$late_sum + $max}]
      incr count
    }
    lappend result [format_value $early] [format_value $late]
    if {$rf eq "rise"} {
      set means [list [format_value [expr {$early_sum / $count}]] [format_value [expr {$late_sum / $count}]]]
    }
  }
  return [concat $result $means]
}

# the setup and hold constraints of each timed input in ps, in the order setup rise, setup fall, hold
# rise, hold fall, from the slack properties of the ports (a dict by name)
proc input_constraints {timed period_ps uncertainty_setup uncertainty_hold} {
  update_port_timing
  set result [dict create]
  foreach name $timed {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    set values {}
    foreach min_max {max min} {
      foreach rf {rise fall} {
        set slack [get_property $port slack_${min_max}_$rf]
        set arrival [pin_arrival $pin $rf $min_max]
        if {$arrival eq ""} {
          error "model_arcs: no $min_max $rf arrival at $name"
        }
        lappend values [expr {$min_max eq "max" ? $period_ps - $uncertainty_setup - $arrival - $slack
                                                : $arrival - $uncertainty_hold - $slack}]
      }
    }
    dict set result $name $values
  }
  return $result
}

# latest rise, latest fall, earliest rise, earliest fall at each output, then the transitions at the
# pin in the same order (a dict by name; an output that no path reaches is left out)
proc output_arrivals {outputs} {
  update_port_timing
  set result [dict create]
  foreach name $outputs {
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    set values [lmap {rf min_max} {rise max fall max rise min fall min} {pin_arrival $pin $rf $min_max}]
    if {[lsearch -exact $values ""] >= 0} {
      continue
    }
    foreach {rf min_max} {rise max fall max rise min fall min} {
      lappend values [get_property $port slew_${min_max}_$rf]
    }
    dict set result $name $values
  }
  return $result
}

# Writes the table. CONDITIONS names them (model, signed_off or integrator). In the model's
# conditions the figures are measured for each transition at the clk pin (CLOCK_SLEWS), each
# transition at the input pins (DATA_SLEWS) and each output load (LOADS), in ps and fF; in the others
# at the constraints' own ("sdc").
proc write_port_arcs {path conditions period_ps uncertainty_setup uncertainty_hold clock_slews data_slews loads} {
  update_port_timing
  set out [open $path w]
  puts $out "# port timing of sandgrouse_ifu in the $conditions conditions, by flow/model_arcs.tcl"
  puts $out "period $period_ps"
  puts $out "conditions $conditions"
  puts $out "uncertainty $uncertainty_setup $uncertainty_hold"
  puts $out "clock_slews [join $clock_slews]"
  puts $out "data_slews [join $data_slews]"
  puts $out "loads [join $loads]"
  set block [ord::get_db_block]
  if {$block ne "NULL" && [llength [$block getInsts]] > 1} {
    set die [$block getDieArea]
    set micron [$block getDbUnitsPerMicron]
    puts $out "area [format %.3f [expr {double([$die dx]) * [$die dy] / $micron / $micron}]]"
  }
  # ports and which inputs are timed: a path from the input with each transition, for setup and hold
  set scene [sta::cmd_scene]
  set outputs {}
  set inputs {}
  set timed {}
  foreach entry [model_ports] {
    lassign $entry name direction
    set port [get_ports $name]
    set pin [sta::get_port_pin $port]
    set net [[$pin term] net]
    set cap [expr {$net eq "NULL" ? 0.0 : [$net capacitance $scene max] * 1e15}]
    if {$name eq "clk"} {
      puts $out "clock $name [format %.4f $cap]"
    } elseif {$direction eq "output"} {
      lappend outputs $name
      puts $out "output $name [format %.4f $cap]"
    } else {
      lappend inputs $name
      set slacks [lmap {rf min_max} {rise max fall max rise min fall min} {port_slack $port $rf $min_max}]
      set found [llength [lsearch -all -not -exact $slacks ""]]
      if {$found == 4} {
        lappend timed $name
        # the port's slack property must give the same worst slack as the paths found from it
        foreach {rf min_max} {rise max fall max rise min fall min} slack $slacks {
          set property [get_property $port slack_${min_max}_$rf]
          if {abs($property - $slack) > 0.01} {
            error "model_arcs: $name slack_${min_max}_$rf is $property ps, the worst path from it $slack ps"
          }
        }
      } elseif {$found != 0} {
        error "model_arcs: input $name has paths for only some transitions or checks"
      }
      puts $out "input $name [format %.4f $cap] [expr {$found ? "timed" : "untimed"}]"
    }
  }
  # in the constraints' own conditions, the transitions that the block's pins receive: rise and fall,
  # latest and earliest
  if {$clock_slews eq "sdc"} {
    update_port_timing
    foreach name [concat clk $timed] {
      set pin [get_pins -quiet u_ifu/$name]
      if {![llength $pin]} {
        set pin [sta::get_port_pin [get_ports $name]]
      }
      puts $out "pin_slew $name [join [lmap {min_max rf} {max rise max fall min rise min fall} {
        format_value [get_property $pin slew_${min_max}_$rf]}]]"
    }
  }
  set clock_port [get_ports clk]
  foreach clock_slew $clock_slews {
    if {$clock_slew ne "sdc"} {
      set_input_transition $clock_slew $clock_port
    }
    update_port_timing
    if {[llength [all_registers -clock_pins]]} {
      puts $out "clock_tree $clock_slew [join [clock_tree_arrivals]]"
    }
    set model_clock [get_pins -quiet u_ifu/clk]
    if {[llength $model_clock]} {
      puts $out "model_clock $clock_slew [join [lmap min_max {min max} {format_value [pin_arrival $model_clock rise $min_max]}]]\
        [format_value [get_property $model_clock slew_max_rise]]"
    }
    foreach data_slew $data_slews {
      if {$data_slew ne "sdc" && [llength $inputs]} {
        set_input_transition $data_slew [get_ports $inputs]
      }
      dict for {name values} [input_constraints $timed $period_ps $uncertainty_setup $uncertainty_hold] {
        puts $out "constraint $name $clock_slew $data_slew [join [lmap value $values {format_value $value}]]"
      }
    }
    foreach load $loads {
      if {$load ne "sdc"} {
        set_load $load [get_ports $outputs]
      }
      dict for {name values} [output_arrivals $outputs] {
        puts $out "delay $name $clock_slew $load [join [lmap value $values {format_value $value}]]"
      }
    }
  }
  close $out
}

# the setup and hold uncertainty of the functional constraints, read from the file
proc constraint_uncertainty {sdc} {
  set text [read [set file [open $sdc]]]
  close $file
  if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $text -> setup]
      || ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $text -> hold]} {
    error "model_arcs: $sdc sets no setup or no hold uncertainty"
  }
  return [list $setup $hold]
}

# the functional constraints without the port conditions that the integrator supplies: no driving
# cell or input transition, no input or output delay, no port load and no clock uncertainty
proc read_model_constraints {sdc} {
  set held {set_driving_cell set_input_transition set_load set_input_delay set_output_delay set_clock_uncertainty}
  foreach command $held {
    rename $command held_$command
    proc $command {args} {}
  }
  set failed [catch {read_sdc $sdc} message]
  foreach command $held {
    rename $command {}
    rename held_$command $command
  }
  if {$failed} {
    error $message
  }
  set_propagated_clock [all_clocks]
  set inputs [lmap entry [model_ports] {
    lassign $entry name direction
    if {$direction ne "input" || $name eq "clk"} continue
    set name
  }]
  set_input_delay 0 -clock clk [get_ports $inputs]
}
