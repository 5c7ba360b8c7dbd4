# Clock arrival at every register and SRAM clock pin at the slow corner, for clock_tree_report.py.
# Reads CLOCK_DB (and CLOCK_SPEF when set) and writes one line for each clock sink to CLOCK_OUT.
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $library_dir/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $library_dir/$macro.lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# functional constraints at 880 MHz, with the tree's own arrival as the port reference
set ::clock_tree_built 1
set period_ps 1136
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# insertion is measured at the nominal slow corner, without the on-chip variation derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0

# parasitics: the given SPEF, else extraction of a routed database, else placement estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "CLOCK parasitics from $::env(CLOCK_SPEF)"
} elseif {$routed} {
  # read back as SPEF, as for idle power, where the extractor's own loads came out low
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  set spef [file rootname $::env(CLOCK_OUT)].spef
  write_spef $spef
  read_spef $spef
  puts "CLOCK parasitics extracted from the routed wires"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "CLOCK parasitics estimated from placement"
}

# registers on port paths: reached from a functional input, or reaching a functional output
set scan_ports [get_ports {clk scan_en scan_in[*] scan_out[*]}]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [get_ports -filter "direction == output"] {
  if {[lsearch -exact $scan_ports $port] < 0} {
    lappend outputs $port
  }
}
set port_instances [dict create]
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[$pin instance] ne "NULL"} {
    dict set port_instances [get_full_name [$pin instance]] 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled] {
  if {[$pin instance] ne "NULL"} {
    dict set port_instances [get_full_name [$pin instance]] 1
  }
}

source [file join [file dirname [info script]] clock_path.tcl]

set handle [open $::env(CLOCK_OUT) w]
set sinks [dict create]
foreach pin [concat [all_registers -edge_triggered -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "is_clock"]] {
  dict set sinks [get_full_name $pin] $pin
}
dict for {name pin} $sinks {
  set instance [get_full_name [$pin instance]]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "no database pin $name"
  }
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
  set arrival [get_property $pin arrival_max_rise]
  set on_port [dict exists $port_instances $instance]
  puts $handle "SINK $kind $on_port $arrival [join [clock_path $iterm] { }] $name"
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "is_clock && direction == input"] {
  puts $handle "GATE [get_property $pin arrival_max_rise] [get_full_name $pin]"
}
close $handle
puts "CLOCK DONE [dict size $sinks] sinks"
