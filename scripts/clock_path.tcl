# The clock path of a sink, walked back in the database: buffers and inverters of the tree, and
# clock gates, up to the clock port.
proc clock_path {iterm} {
  set buffers 0
  set gates 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [list $buffers $gates [[lindex [$net getBTerms] 0] getName]]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return [list $buffers $gates -]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
      incr buffers
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $buffers $gates $master]
    }
  }
  return [list $buffers $gates -]
}
