# Floorplan of the ifu level: scan flops, core size, macros, pins, taps and the power grid.
source flow/setup.tcl
read_physical
read_verilog $::env(BUILD_DIR)/synth.v
link_design $::env(DESIGN_TOP)
read_constraints
set_repair_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# core size fixed at RTL freeze, and the utilization it gives
proc cell_area {which} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] == ($which eq "macro")} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}
set synth_area [cell_area logic]
source flow/scan_swap.tcl
set logic_area [cell_area logic]
set macro_area [cell_area macro]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
if {abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6
    || abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6} {
  error "the core of $core_width x $core_height um is not whole rows and sites"
}
set margin $::env(CORE_MARGIN)

puts [format "floorplan: synthesized cells %.1f um2, with scan flops %.1f um2, macros %.1f um2" \
  $synth_area $logic_area $macro_area]
puts [format "floorplan: core %.3f x %.3f um (%.1f um2) at %.1f%% utilization" $core_width $core_height \
  [expr {$core_width * $core_height}] [expr {100 * ($logic_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(MAKE_TRACKS)

source flow/macros.tcl
source flow/pins.tcl

tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

source flow/pdn.tcl
check_supplies

report_design_area
save_stage floorplan
