# Vt swaps on the routed round, judged on its own extraction. The round's repair judges the nets it
# touched on their Steiner trees, which for long nets is shorter than the routed wires, so its routed
# extraction can still miss setup at 1.092 ns. While it does, eco/vt_swap.tcl swaps the slowest
# combinational cell of the worst path to SLVT; a swap keeps the cell's footprint, pins and wires, so
# the extraction stays true and no net is routed again. A swap that takes the worst hold slack under
# the round's hold margin (ECO915_HOLD_MARGIN_PS) is undone. The database is saved again only if a cell was swapped.
source flow/setup.tcl
source flow/report.tcl
source flow/report_tree.tcl
source flow/hold_margins.tcl
source eco/vt_swap.tcl
read_db $::env(BUILD_DIR)/eco.odb
set_parasitics
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/eco.spef
}
read_constraints
report_endpoints eco915_routed $::env(ECO915_SETUP_MARGIN_PS)
set swaps [swap_vt_on_extraction $::env(ECO915_SETUP_MARGIN_PS) 400 $::env(ECO915_HOLD_MARGIN_PS)]
puts "eco915: $swaps Vt swaps on the routed extraction"
if {$swaps > 0} {
  save_stage eco
  report_endpoints eco915_routed_swapped $::env(ECO915_SETUP_MARGIN_PS)
}
set ::period_ps 1136
read_sdc $::env(FUNC_SDC)
report_corners eco_vt
report_periods eco_vt
