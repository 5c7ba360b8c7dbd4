# Detailed routing of the repaired nets. The router can find no access to a pin beside a changed cell
# while that pin's old wires stand (DRT-1231); flow/eco.sh then lists those pins in ECO_RETRY_PINS, and
# their nets and their neighbours' nets are routed again too, on their old guides.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
read_db $::env(BUILD_DIR)/eco_placed.odb
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]

# each named pin's net and the nets of the cells within a micron of its cell
set retry [dict create]
if {[file exists $::env(ECO_RETRY_PINS)]} {
  set near 1000
  foreach pin [split [string trim [read [open $::env(ECO_RETRY_PINS)]]] "\n"] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$iterm eq "NULL"} {
      error "eco: no pin $pin"
    }
    set box [[$iterm getInst] getBBox]
    foreach inst [$block getInsts] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $near || [$other xMin] > [$box xMax] + $near
          || [$other yMax] < [$box yMin] - $near || [$other yMin] > [$box yMax] + $near} {
        continue
      }
      foreach neighbour [$inst getITerms] {
        set net [$neighbour getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set retry [$net getName] 1
        }
      }
    }
  }
}
set retried 0
foreach name [dict keys $retry] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr retried
  }
}
puts "eco: $retried nets beside changed cells routed again"

detailed_route -output_drc $::env(BUILD_DIR)/reports/eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -save_guide_updates -verbose 1
save_stage eco

set_parasitics
set ::clock_tree_built 1
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(BUILD_DIR)/eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corners eco
report_periods eco
