# Scan enable tree from the port buffer to every SE pin
set block [ord::get_db_block]
set core [$block getCoreArea]
set leaf_size $::env(SCAN_ENABLE_FANOUT)
lassign $::env(SCAN_ENABLE_REGIONS) columns rows

# net behind the port buffer
set port_net [[$block findBTerm scan_en] getNet]
set port_iterms [$port_net getITerms]
set port_buffer [[lindex $port_iterms 0] getInst]
if {[llength $port_iterms] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "scan_en reaches [llength $port_iterms] pins, not one port buffer"
}
foreach iterm [$port_buffer getITerms] {
  if {[$iterm isOutputSignal]} {
    set tree_net [$iterm getNet]
  }
}

# The port buffer drives the wire from the west edge to the root in the middle of the core, which
# at its default size is the slowest edge in the tree.
$port_buffer swapMaster [[ord::get_db] findMaster $::env(SCAN_ENABLE_ROOT_BUFFER)]

# Synthesis buffers scan_en for fanout into a chain over 60 deep, so every buffer already on the
# net goes and its sinks move to the port buffer's net before the tree is built.
set sinks {}
set old_buffers {}
set pending [list $tree_net]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match HB* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      set box [$inst getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
puts "scan: removed [llength $old_buffers] buffers from scan_en, [llength $sinks] pins to drive"

# mean location of {item x y} entries
proc centre {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  return [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
}

# Buffer centred at x y on input, driving a new net of its name with the suffix _net. A net named like
# an instance makes SPEF's node names (net:index) read as that instance's pins, so each stage's
# parasitics would miss it (STA-1652), and a Verilog netlist cannot declare both.
proc scan_enable_buffer {name cell x y input} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $net
}

# pins by region
set regions {}
foreach sink $sinks {
  lassign $sink - x y
  set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) * $columns / [$core dx]))}]
  set row [expr {min($rows - 1, max(0, ($y - [$core yMin]) * $rows / [$core dy]))}]
  dict lappend regions "${row}_$column" $sink
}

# Leaf clusters: a region's pins are cut into bands by height, and each band into runs of at most
# leaf_size pins from west to east.
set leaves {}
set leaf_count 0
dict for {region pins} $regions {
  set needed [expr {([llength $pins] + $leaf_size - 1) / $leaf_size}]
  set bands [expr {int(ceil(sqrt($needed)))}]
  set pins [lsort -integer -index 2 $pins]
  set clusters {}
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $pins] / $bands}]
    set last [expr {($band + 1) * [llength $pins] / $bands - 1}]
    set band_pins [lsort -integer -index 1 [lrange $pins $first $last]]
    set runs [expr {([llength $band_pins] + $leaf_size - 1) / $leaf_size}]
    for {set run 0} {$run < $runs} {incr run} {
      set cluster [lrange $band_pins [expr {$run * [llength $band_pins] / $runs}] \
        [expr {($run + 1) * [llength $band_pins] / $runs - 1}]]
      lappend clusters [list scan_en_leaf_$leaf_count {*}[centre $cluster] $cluster]
      incr leaf_count
    }
  }
  dict set leaves $region $clusters
}

# Root, columns, regions and leaves, each at the centre of what it drives. A net from the root to
# every region would span the core, and its wire resistance alone takes the slew past the limit, so
# the root drives one buffer per column of regions. The column buffers stand on an east-west trunk
# at the root's height, which keeps a column whose flops lie at one edge from stretching that net.
set region_centres {}
dict for {region clusters} $leaves {
  lassign [split $region _] row column
  dict lappend region_centres $column [list $region {*}[centre $clusters]]
}
set column_centres {}
dict for {column regions_in_column} $region_centres {
  lappend column_centres [list $column {*}[centre $regions_in_column]]
}
lassign [centre $column_centres] root_x trunk_y
set root_net [scan_enable_buffer scan_en_root $::env(SCAN_ENABLE_ROOT_BUFFER) $root_x $trunk_y $tree_net]
foreach entry $column_centres {
  lassign $entry column x -
  set column_net [scan_enable_buffer scan_en_column_$column $::env(SCAN_ENABLE_ROOT_BUFFER) $x $trunk_y $root_net]
  foreach region_entry [dict get $region_centres $column] {
    lassign $region_entry region region_x region_y
    set region_net [scan_enable_buffer scan_en_region_$region $::env(SCAN_ENABLE_REGION_BUFFER) $region_x $region_y $column_net]
    foreach cluster [dict get $leaves $region] {
      lassign $cluster name leaf_x leaf_y pins
      set leaf_net [scan_enable_buffer $name $::env(SCAN_ENABLE_LEAF_BUFFER) $leaf_x $leaf_y $region_net]
      foreach pin $pins {
        [lindex $pin 0] connect $leaf_net
      }
    }
  }
}
puts "scan: scan_en tree of 1 root, [llength $column_centres] column, [llength [dict keys $leaves]] region and $leaf_count leaf buffers"
