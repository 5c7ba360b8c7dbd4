# Sandgrouse-IFU

Sandgrouse-IFU is the instruction fetch and descriptor pre-decode unit of one compute tile of a
wafer-scale AI processor, with the tile's 32 KB local memory. It fetches RV32 bundles for eight
hardware threads from a 4 KB two-way instruction cache, prefetches 128-bit tensor descriptors, checks
each against the streams in flight and issues it to the datapath, and serves the datapath's two load
ports and one store port from sixteen 256x64 SRAM banks. The block is built in ASAP7 as one flat level,
`ifu` (top module `sandgrouse_ifu`), for 880 MHz, and taken to 915 MHz by a timing ECO on the routed
database.

![Routed layout of route-5 (release 1.1 rebuild): banks in four columns on the west, cache ways at the north, cells shaded by unit, the clock trunk in black](runs/layout.png)

Placement density of the same database is in `runs/density.png`.

**Status.** Release 1.0 (commit 6bd8fdc, built at 622e63c by run clean-2) is the signed-off release, and
the targets table below is its own. Release 1.1 (same RTL, outline and limits; scan chains restitched in
clock order after the tree, hold margins by path class, the HB4xp67 delay cell for hold repair, a designed
scan enable tree) was rebuilt by run clean-3 from an empty build folder at ae4b4bb, with the final stage
and after rebuilt at c9fc82f. Its 880 MHz database route-5 passes sign-off (signoff-8: SIGNOFF PASS ifu,
28 passed) with 1,474 hold cells against 7,958, 45,178 placed cells against 51,936, and setup +44.9 ps and
hold +2.5 ps at FF. Its 915 MHz round failed in setup repair (RSZ-0074), so 1.1 is not released or tagged.
Open items, with figures, are in `signoff/pending` and in `runs/` (record *cts-9 to release-3*).

| Release | Records at | Run built at | Run |
|---|---|---|---|
| 1.0 | 6bd8fdc (tag v1.0) | 622e63c | clean-2 |
| 1.1 | not released | ae4b4bb (final stage on at c9fc82f) | clean-3 |

## Targets and results

Figures are from run clean-2, a `make signoff SIGNOFF_ARGS=--record NUM_CORES=8` from an empty build
folder on a clean checkout of 622e63c: route-4 and its sign-off signoff-7, and the 915 MHz round eco915-2
and its sign-off signoff915-3. The commit tagged `v1.0` differs from 622e63c only in the README, `runs/`,
`doc/` and the text of `signoff/pending`, none of which a stage reads, so its stage hashes are 622e63c's.
Power rests on the SRAMs' typical-only model, so it is an estimate.

| Target | Specification | 880 MHz database (route-4) | 915 MHz database (eco915-2) |
|---|---|---|---|
| Fetch rate | at least 0.995 bundles a cycle | 1.000 (bench `test=workload`, signoff-7) | same RTL |
| Descriptor rate | at least 0.495 a cycle | 0.500, and 0.500 from one thread alone (signoff-7) | same RTL |
| Load rate | at least 1.99 a cycle | 2.000 (signoff-7) | same RTL |
| Store rate | at least 0.995 a cycle | 1.000 (signoff-7) | same RTL |
| Bench runs | all pass | 15 of 15 items (signoff-7) | same RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (signoff-7) | same RTL |
| Coverage | 90% of lines and branches | 100%, 100% (signoff-7) | same RTL |
| Size | about 50,000 cells (at most 100,000) | 37,705 logic cells, 51,936 placed with taps, tree and repair (signoff-7) | the same cells |
| Setup | no negative slack | +45.1 ps at SS, +285.5 ps at FF, at 1.136 ns (signoff-7) | +18.7 ps at SS, +265.7 ps at FF, at 1.092 ns (signoff915-3) |
| Hold | no negative slack | +5.5 ps at FF, +8.9 ps at TT, +9.2 ps at SS (signoff-7) | +5.5 ps at FF, +8.9 ps at TT, +9.2 ps at SS (signoff915-3) |
| Routing, DRC, LVS | clean | 0 router markers, DRC on 88 of 437 windows, LVS (signoff-7) | 0 router markers, DRC on 88 of 437 windows, LVS (signoff915-3) |
| Slew and capacitance | within Liberty's and the SDC's limits | pass (signoff-7) | pass (signoff915-3) |
| Clock-pin slew | at most 60 ps at TT | 42.3 ps (signoff-7) | 42.3 ps (signoff915-3) |
| Port register skew | sign-off: 5% of the period; plan: 30 ps | 41.1 ps against 56.8 (signoff-7); -33.8 to +28.7 ps against the plan's 30, open (scripts/clock_tree_report.py) | 41.1 ps against 54.6 (signoff915-3); the same tree |
| Clock insertion | plan: 450 ps at SS (first 300 ps) | 441.9 ps mean at SS, no derate (scripts/clock_tree_report.py); sign-off's mean 434 ps at SS and 261 ps at FF | the same tree |
| SLVT share | at most 25% (plan: 10% at 880 MHz) | 0.39%, 200 of 51,936 cells (scripts/slvt_share.py) | 0.39% (scripts/slvt_share.py) |
| Idle power | at most 15% of full load | 5.7% at 1.136 ns with a blocked descriptor in every slot (1.082 against 19.100 mW of standard-cell power; macros 2.3 mW of leakage in idle; estimate, scripts/idle_power.py) | 5.7% at 1.092 ns with a blocked descriptor in every slot (1.123 against 19.868 mW; estimate, scripts/idle_power.py) |
| Static IR drop | within 2% per rail, fed from the bumps | 0.91% VDD, 1.78% VSS (signoff-7) | 0.93% VDD, 1.81% VSS (signoff915-3) |
| Power on the workload | reported | 70.2 mW, 55.2 mW of it in the SRAMs (estimate, signoff-7) | 71.8 mW, 56.2 mW of it in the SRAMs (estimate, signoff915-3) |
| Scan shift | every chain | 8 chains of 1,055 and 1,056 flops (scripts/scan_shift.py) | 8 chains of 1,055 and 1,056 flops (scripts/scan_shift.py) |
| ECO extent | at most 4% of instances touched | | 0 of 51,954 instances touched, every flop, SRAM and clock gate in place (eco/check_eco.py); sign-off's frozen logic, clock tree, pins, pin order and outline unchanged (signoff915-3) |
| Utilization | 54% at 1.2 to 1 | 53.9% at the floorplan, core 215.838 x 179.820 um, die 40,540 um2; 57.0% placed (signoff-7) | same outline |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (signoff-7, clean-2 at 622e63c) | SIGNOFF PASS, 29 checks (signoff915-3, clean-2 at 622e63c) |

## Release

Release 1.0 is the tag `v1.0`, on the records of run clean-2 (above). With sign-off's release bars, on
the same databases and nothing pending in sign-off's terms (the one row of `signoff/pending` is an own
check, which sign-off does not read), run release-2:

    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu_eco915: 30 passed; not applicable: antenna, rebuilt, levels, faults

Closed: function, coverage and mutants, setup, hold, slew and clock-pin slew, IR drop from the bumps, DRC,
LVS and routing, equivalence, idle power at both clocks, the ECO extent, and the plan's 450 ps of clock
insertion. Open: the plan's 30 ps spread of clock arrival at the port registers, -33.8 to +28.7 ps on
route-4 after three trees (route-2 -42.4 to +37.2 ps, route-3 -23.5 to +52.6 ps); the earliest are the
register file's issue and retire registers on the ungated root, which the extraction puts about 16 ps
earlier against the mean than the estimate that the tree stage balances on (see *Runs*, route-4). Also
open: a scan enable that placement's slew repair strings through a chain of 65 buffers to the farthest
flops (shift timing passes with 4.36 ns of setup slack at SS, but the tree is poor). DRC ran on 88 of the
die's 437 windows, as sign-off draws them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the block, one module per file |
| `tb/` | self-checking testbench (`ifu_tb`) |
| `model/` | Python reference model, test case generator, Murphi models |
| `tests/cases/` | test inputs and expected results made by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | flow settings and Tcl by stage, pin order (`flow/pins/ifu.pins`) |
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `scripts/` | own checks that sign-off does not make |
| `doc/` | plan, interface, design review, verification, model checking |
| `runs/` | table of runs, run records, layout picture and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and OpenROAD-flow-scripts with its asap7
platform in `$FLOW_HOME`. The Murphi models need Debian's `rumur`.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | what CI runs: lock, design and bench sign-off, mutants, flow through global placement, early sign-off, floorplan check |
| `signoff run signoff/ifu.toml --only lock,design,bench` | the testbench on the RTL |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow by stage, into `build/ifu/` |
| `make cells` | synthesized cell count |
| `make model` | the Murphi models (outside CI) |
| `make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds` | clock tree, global and detailed route, repair on the routed database, fill and GDS |
| `make signoff` | rebuilds to GDS, runs the whole sign-off into `build/ifu/signoff`, the own checks and the hand-off views, then the 915 MHz round and the same for its database (`SIGNOFF_ARGS=--record` records both) |
| `make eco915`, `make signoff-eco915` | the 915 MHz round into `build/ifu_eco915/`, and its sign-off (`signoff/ifu_eco915.toml`), own checks and views |
| `make handoff`, `make handoff-eco915` | hand-off views of each database in its `handoff/` folder: GDS, abstract LEF, netlist, SDC of both modes, and SPEF and Liberty for the slow and fast corners |
| `make check-pins`, `make pin-tables` | the routed pins against `flow/pins/ifu.pins`, and the integration notes' pin tables |
| `make check-bumps` | the bump feed points in both sign-off configurations against the M9 straps |
| `make test-routed-checks` | every own check of a routed database against its bad inputs |
| `$PYTHON_EXE scripts/layout_picture.py --odb DB --out PNG` | the layout picture in `runs/layout.png`; `scripts/density_picture.py` the density picture |
| `bash tb/run_probes.sh` | the idle and reset runs with probes on the prefetch gate, the issue candidate and internal returns; `tb/run_probes_bad.sh` and `tb/run_case_bad.sh` show them failing on mutated copies |
| `make checks`, `make test-checks` | own checks (scan shift, SLVT share, clock tree, idle power), and each against its bad inputs |
| `python3 scripts/reset_xcheck.py` | four-state reset check in Icarus |
| `bash scripts/bench_entries.sh` | the entry-dependent bench runs at 12 and 20 register file entries |
