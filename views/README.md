# Hand-off views

The views of the two signed-off databases that a tile integration reads, as the flow built them:
`ifu/` for the 880 MHz database (1.136 ns) and `ifu_eco915/` for the 915 MHz database (1.092 ns), with the
same file names in each. They are not edited by hand. `make signoff` builds each database's views into its
build folder (`build/ifu/handoff/`, `build/ifu_eco915/handoff/`) before that database's sign-off, whose
`rebuilt` check compares these committed files with the ones just built (`[[rebuilt]]` in
`signoff/ifu.toml` and `signoff/ifu_eco915.toml`). GDS, netlist and SPEF are not committed; `make` and
`make eco915` rebuild them. How each view is made, what it holds and how to read it is in *Integration
notes*, Views, Timing models and Scan.

| View | Generator |
|---|---|
| `sandgrouse_ifu_slow_max.lib`, `sandgrouse_ifu_slow_min.lib`, `sandgrouse_ifu_fast_max.lib`, `sandgrouse_ifu_fast_min.lib` | `flow/handoff.tcl` steps `slow` and `fast` measure the port timing with `flow/model_arcs.tcl`, one OpenROAD session a corner, and `scripts/timing_model.py` writes the late (`_max`) and early (`_min`) model of each corner |
| `sandgrouse_ifu.lef` | `flow/handoff.tcl` step `func`, OpenROAD's `write_abstract_lef -bloat_occupied_layers` |
| `sandgrouse_ifu_func.sdc` | `flow/handoff.tcl` step `func`, OpenROAD's `write_sdc` after reading `constraints/func.sdc` on the final database |
| `sandgrouse_ifu_shift.sdc` | `flow/handoff.tcl` step `shift`, the same for `constraints/shift.sdc` |
| `sandgrouse_ifu.scandef` | `flow/handoff.tcl` step `func`, `write_scan_view` in `flow/scan_view.tcl` |

The `make` target is `handoff` for `ifu/` and `handoff-eco915` for `ifu_eco915/`, or `make handoff-of
HANDOFF_DIR=folder HANDOFF_PERIOD=ps` on a database already built.

## Where these files come from

Run rehearsal-1: the release 1.3 flow from an empty build folder on a clean checkout of 1991ffd
(`make gds`, sign-off's parasitics, `make eco915`, NUM_CORES=10), then `make handoff-of` and
`make check-handoff` at 80e6caf on its final databases (the abstract and scan view written again once
they gained a first line naming their writer), the 880 MHz one for `ifu/` at 1136 ps and the
915 MHz one (after both rounds) for `ifu_eco915/` at 1092 ps. Both model checks passed at both corners and
both scan views matched their netlists (runs/, *Release 1.3: hand-off views*).

Those databases equal release 1.2's (run clean-5, built at a3dfb07): the final DEF of each, the 880 MHz
database and both rounds', matched clean-5's line for line. Views written from clean-5's databases in
other sessions (run handoff-2) were equal to these byte for byte, apart from the order of the SRAM cells'
derate lines in the two SDCs, which `write_sdc` changed from one session to the next and which
`flow/handoff.tcl` now writes in the order of the cells' names (80e6caf).
