# Scan chains as stitched, in SCANDEF form, traced through the database's own connectivity
set scan_view_flop {^SDF\w+_ASAP7_75t_\w+$}
set scan_view_buffer {^(BUF|HB)\w*_ASAP7_75t_\w+$}
set scan_view_inverter {^INV\w*_ASAP7_75t_\w+$}

# next elements from a net: the SI pins of scan flops and scan_out ports, through buffers and
# inverters, each with the inversions on its way
proc scan_view_next {net seen_name} {
  upvar $seen_name seen
  set found {}
  set frontier [list [list $net 0]]
  while {[llength $frontier]} {
    lassign [lindex $frontier end] current parity
    set frontier [lrange $frontier 0 end-1]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] - bit]} {
        lappend found [list port $bit {} $parity]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp $::scan_view_flop $master]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $pin $parity]
        }
        continue
      }
      set inverts [regexp $::scan_view_inverter $master]
      if {!$inverts && ![regexp $::scan_view_buffer $master]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![info exists seen($next)]} {
          set seen($next) 1
          lappend frontier [list $next [expr {$parity + $inverts}]]
        }
      }
    }
  }
  return $found
}

proc scan_view_trace {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "scan_view: chain_$chain has no connected scan_in\[$chain\]"
  }
  set net [$port getNet]
  set entries {}
  set last ""
  set inversions 0
  array set seen {}
  array set on_chain {}
  while {1} {
    set found [scan_view_next $net seen]
    set where "after [llength $entries] flops"
    if {$last ne ""} {
      append where ", last $last"
    }
    if {[llength $found] != 1} {
      set reached [lmap element [lrange $found 0 2] {
        lassign $element kind object
        expr {$kind eq "port" ? "scan_out\[$object\]" : "flop [$object getName]"}
      }]
      set reached [expr {[llength $reached] ? [join $reached {, }] : "nothing"}]
      set what [expr {[llength $found] ? "forks" : "breaks"}]
      error "scan_view: chain_$chain $what $where: it reaches $reached"
    }
    lassign [lindex $found 0] kind object in_pin parity
    incr inversions $parity
    if {$kind eq "port"} {
      if {$object != $chain} {
        error "scan_view: chain_$chain ends at scan_out\[$object\] $where"
      }
      return [list $entries $inversions]
    }

    set name [$object getName]
    if {[info exists on_chain($name)]} {
      error "scan_view: chain_$chain loops back to $name $where"
    }
    set enable [$object findITerm SE]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
      error "scan_view: chain_$chain reaches $name $where, whose SE is open"
    }

    # the kit's scan flops have only QN, so each one inverts
    set out_pin ""
    foreach candidate {QN Q} {
      set output [$object findITerm $candidate]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set out_pin $candidate
        break
      }
    }
    if {$out_pin eq ""} {
      error "scan_view: chain_$chain breaks at $name $where, whose output is open"
    }
    if {$out_pin eq "QN"} {
      incr inversions
    }
    set on_chain($name) 1
    set last $name
    lappend entries [list $name $in_pin $out_pin]
    set net [[$object findITerm $out_pin] getNet]
  }
}

proc write_scan_view {path} {
  set block [ord::get_db_block]
  set chains 0
  while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
  }
  if {$chains == 0} {
    error "scan_view: the design has no scan_in ports"
  }

  # A failed trace must leave no view behind, so the old one goes first and the new one is
  # written only once every chain has been traced.
  file delete -force $path
  set lines [list "# Scan chains of [$block getName] as stitched in its routed database, written by flow/scan_view.tcl" \
    "VERSION 5.8 ;" "DIVIDERCHAR \"/\" ;" "BUSBITCHARS \"\[\]\" ;" \
    "DESIGN [$block getName] ;" "" "SCANCHAINS $chains ;" ""]
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [scan_view_trace $block $chain] entries inversions
    set count [llength $entries]
    puts "scan_view: chain_$chain scan_in\[$chain\] -> scan_out\[$chain\], $count flops, $inversions inversions"
    lappend lines "# chain_$chain: $count flops, $inversions inversions from scan_in\[$chain\] to scan_out\[$chain\]"
    # OpenROAD's DEF reader stops on a chain without a partition, and a partition of its own
    # also keeps other tools from moving flops between chains
    lappend lines "- chain_$chain"
    lappend lines "  + PARTITION chain_$chain"
    lappend lines "  + START PIN scan_in\[$chain\]"
    lappend lines "  + ORDERED"
    foreach entry $entries {
      lassign $entry name in_pin out_pin
      lappend lines "    $name ( IN $in_pin ) ( OUT $out_pin )"
    }
    lappend lines "  + STOP PIN scan_out\[$chain\] ;" ""
  }
  lappend lines "END SCANCHAINS" "" "END DESIGN"

  set partial $path.partial
  set file [open $partial w]
  fconfigure $file -translation lf -encoding utf-8
  puts $file [join $lines "\n"]
  close $file
  file rename -force $partial $path
}
