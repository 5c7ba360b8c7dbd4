# Clock insertion at the slow corner by stage of the clock path, as a mean over the register clock
# pins: the port (its driving cell and wire to the first trunk buffer), the trunk (to the roots'
# outputs), the parent trees from the roots to the gates, the
# gates' pads, the gates, the group trees from the gates to the leaf buffers, split and leaf buffers,
# and the wire of every stage. Reads CLOCK_DB, and CLOCK_SPEF (sign-off's slow corner parasitics) or,
# without it, the placement estimate. Prints "stages: ..." lines; fails if a register's clock path
# does not reach the clock port or a stage is unknown.
source flow/setup.tcl
read_db $::env(CLOCK_DB)
read_constraints
set_parasitics
set ::clock_tree_built 1
read_constraints
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef -corner slow $::env(CLOCK_SPEF)
  set source "extraction"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set block [ord::get_db_block]

proc arrival {iterm} {
  global arrivals
  if {![dict exists $arrivals $iterm]} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict set arrivals $iterm [get_property $pin arrival_max_rise]
  }
  return [dict get $arrivals $iterm]
}
set arrivals [dict create]

# the kind of a clock path cell, by the names that the flow gives them
proc kind {inst below_gate} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return gate
  }
  foreach {pattern kind} {clk_trunk_* trunk clk_gate_root trunk clk_register_root trunk clk_pad_* pad
                          clkbuf_split_* split clkbuf_sram_* leaf clkbuf_leaf_* leaf wire* repair} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match clkbuf* $name]} {
    return [expr {$below_gate ? "group_tree" : "parent_tree"}]
  }
  error "stages: no stage for clock cell $name ($master)"
}

set kinds {trunk parent_tree pad gate group_tree split leaf repair}
set totals [dict create]
foreach k $kinds {
  dict set totals "$k cell" 0.0
  dict set totals "$k wire" 0.0
}
set total 0.0
set port_total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set sink [sta::sta_to_db_pin $pin]
  if {[[[$sink getInst] getMaster] isBlock]} {
    continue
  }
  # walk up to the port: each step is a cell (input to output) and the wire after it
  set steps {}
  set current $sink
  while {1} {
    set driver NULL
    foreach other [[$current getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      if {[llength [[$current getNet] getBTerms]] == 0} {
        error "stages: the clock path of [[$sink getInst] getName] ends at [[$current getInst] getName]"
      }
      set port_wire [arrival $current]
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    lappend steps [list $inst [expr {[arrival $driver] - [arrival $input]}] [expr {[arrival $current] - [arrival $driver]}]]
    set current $input
  }
  # the clock port's driver and wire, up to the first trunk buffer
  set port_total [expr {$port_total + $port_wire}]
  set below_gate 0
  foreach step [lreverse $steps] {
    lassign $step inst cell wire
    set k [kind $inst $below_gate]
    if {$k eq "gate"} {
      set below_gate 1
    }
    dict set totals "$k cell" [expr {[dict get $totals "$k cell"] + $cell}]
    dict set totals "$k wire" [expr {[dict get $totals "$k wire"] + $wire}]
  }
  set total [expr {$total + [arrival $sink]}]
  incr count
}
set parts [list [format "port %.1f" [expr {$port_total / $count}]]]
set sum [expr {$port_total / $count}]
foreach k $kinds {
  set cell [expr {[dict get $totals "$k cell"] / $count}]
  set wire [expr {[dict get $totals "$k wire"] / $count}]
  set sum [expr {$sum + $cell + $wire}]
  lappend parts [format "%s %.1f + %.1f" $k $cell $wire]
}
puts [format "stages: %s, %s, slow corner: %d register clock pins, mean insertion %.1f ps (stages sum to %.1f)" \
  [file tail $::env(CLOCK_DB)] $source $count [expr {$total / $count}] $sum]
puts "stages: mean by stage, cell + wire, ps: [join $parts {; }]"
