# Power of one simulated window at the typical corner, for idle_power.py.
# Reads POWER_DB (or POWER_NETLIST with POWER_SPEF), POWER_PERIOD_PS, POWER_VCD and POWER_SCOPE,
# prints the report lines that idle_power.py reads and writes each instance's power to POWER_INSTANCES.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

if {$::env(POWER_DB) ne ""} {
  read_db $::env(POWER_DB)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
  }
  foreach macro {fakeram_256x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(POWER_NETLIST)
  link_design sandgrouse_ifu
}

# functional constraints at the period of the simulation
set ::clock_tree_built $::env(POWER_TREE)
set period_ps $::env(POWER_PERIOD_PS)
read_sdc constraints/func.sdc
if {$::env(POWER_TREE)} {
  set_propagated_clock [all_clocks]
}

# parasitics: the given SPEF, else extraction of a routed database, else placement estimates
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  puts "POWER parasitics from [file tail $::env(POWER_SPEF)]"
} elseif {$routed} {
  # The extraction is written and read back as SPEF. Used straight from the extractor, it gave
  # half the switching power of its own SPEF on the routed database, which is what sign-off reads.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(POWER_INSTANCES)].spef
  write_spef $spef
  read_spef $spef
  puts "POWER parasitics extracted from the routed wires"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "POWER parasitics estimated from placement"
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation

# Register clock pins that the window clocks. A pin on the ungated clock takes the clock's own
# activity, and a pin behind a clock gate must take the dump's, or the timer would clock it at the
# full rate.
source [file join [file dirname [info script]] clock_path.tcl]
set registers 0
set ungated 0
set gated_clocked 0
set gated_unannotated 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  lassign [get_property $pin activity] density duty origin
  lassign [clock_path [sta::sta_to_db_pin $pin]] buffers gates source
  if {$gates == 0} {
    incr ungated
  } elseif {$origin ne "vcd"} {
    if {[incr gated_unannotated] <= 5} {
      puts "POWER gated register without activity [get_full_name $pin] $origin"
    }
  } elseif {$density > 0} {
    incr gated_clocked
  }
}
# clock tree buffers behind a gate, likewise
foreach cell [get_cells -filter "ref_name =~ BUF* || ref_name =~ INV*"] {
  set pin [get_pins -of_objects $cell -filter "direction == input"]
  lassign [clock_path [sta::sta_to_db_pin $pin]] buffers gates source
  if {$source eq "clk" && $gates > 0} {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "vcd" && [incr gated_unannotated] <= 5} {
      puts "POWER gated clock buffer without activity [get_full_name $pin] $origin"
    }
  }
}
puts "POWER registers $registers ungated $ungated gated_clocked $gated_clocked gated_unannotated $gated_unannotated"
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"] {
  lassign [get_property $pin activity] density duty origin
  puts "POWER gate [get_full_name [$pin instance]] $density $origin"
}

set macros [get_cells -filter "ref_name =~ fakeram*"]
puts "POWER macros [llength $macros]"
report_power -digits 6
report_power -instances $macros -digits 6
report_power -instances [get_cells -filter "ref_name !~ fakeram*"] -digits 6 > $::env(POWER_INSTANCES)
puts "POWER DONE"
