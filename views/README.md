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

The layout made with the tree stage of d0b30b3 from release 1.3's placement (runs/, *Port register
spread*, run clean-10, NUM_CORES=12). `ifu/`: `make handoff` on its 880 MHz database (route-9), written at
1136 ps, with 3 threads while round 1 ran. `ifu_eco915/`: `make handoff-eco915` on round 2's database of
the same run (eco915-9; round 2 changed nothing, so it equals round 1's eco915-8), written at 1092 ps.

Release 1.3's release run clean-11 (`make signoff` from an empty build folder at 4313397) built both
databases again, byte for byte equal to clean-10's. Its `rebuilt` checks passed on both, and each of
the sixteen committed views was equal byte for byte (`cmp`) to the one that it wrote.

`make signoff` writes every view again in its own sessions before the sign-off that compares them.
The writers are deterministic: views written from one database in different sessions were equal byte
for byte once `flow/handoff.tcl` wrote the SDCs' derate lines in the order of the cells' names (80e6caf,
run handoff-2).
