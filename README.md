# Sandgrouse-IFU

Sandgrouse-IFU is the instruction fetch and descriptor pre-decode unit of one compute tile of a
wafer-scale AI processor, with the tile's 32 KB local memory. It fetches RV32 bundles for eight
hardware threads from a 4 KB two-way instruction cache, prefetches 128-bit tensor descriptors, checks
each against the streams in flight and issues it to the datapath, and serves the datapath's two load
ports and one store port from sixteen 256x64 SRAM banks. The block is built in ASAP7 as one flat level,
`ifu` (top module `sandgrouse_ifu`), for 880 MHz, with a timing ECO to 915 MHz to follow on the routed
database.

![Routed layout, run route-2: banks in four columns on the west, cache ways at the north, logic in the east half](runs/layout.png)

**Status: not signed off.** The RTL is frozen at a428fc4, and the outline is fixed at a core of
215.838 x 179.820 um (die 220.158 x 184.140 um). The frozen RTL was taken through the flow to a routed,
filled GDS with no routing violation (route-2), and the whole sign-off run on it (signoff-3) passed 24
checks, setup in both modes at every corner, DRC, LVS, IR drop, equivalence and gate simulation among them.
It failed on hold at FF by 7.3 ps on 12 scan-in endpoints, on 14 nets over the slew limit, on clock-pin slew
at TT (79.6 ps against 60) and on the record. A second run with `--record` (signoff-4) wrote
`runs/signoff.csv` and ended SIGNOFF FAIL only on the record's pending row, which is now removed, so the
open items are hold, slew and clock-pin slew. A repair stage on
the routed database for the hold and slew misses is the next step and not yet in the flow.
The clock tree has the plan's trunk, but its mean insertion is 503 ps against the plan's 300 ps. The
915 MHz ECO has not been started. Each miss stands in `signoff/pending` with its figure and cause. The runs
and their records are in `runs/`.

## Targets and results

Figures are from the runs named, on the commit named. Power rests on the SRAMs' typical-only model, so it
is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Fetch rate | at least 0.995 bundles a cycle | 1.000 | bench `test=workload`, f840c68 |
| Descriptor rate | at least 0.495 a cycle | 0.500, and 0.500 from one thread alone | bench `test=workload` and `test=single`, f840c68 |
| Load rate | at least 1.99 a cycle | 2.000 | bench `test=workload`, f840c68 |
| Store rate | at least 0.995 a cycle | 1.000 | bench `test=workload`, f840c68 |
| Bench runs | all pass | 15 of 15 items | signoff-3, 5a59ce2 |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | signoff-3, 5a59ce2 |
| Coverage | 90% of lines and branches | 100%, 100% | signoff-3, 5a59ce2 |
| Size | about 50,000 cells (at most 100,000) | 38,630 logic cells synthesized, 54,640 placed with taps, tree and repair | signoff-3, 5a59ce2 |
| Setup at 1.136 ns | no negative slack | +68.4 ps at SS, +298.1 ps at FF, extracted | signoff-3, 5a59ce2 |
| Setup at 1.092 ns | reached by ECO | +20.6 ps at global route (the flow repairs at 1.092 ns) | grt-3, 5a59ce2 |
| Hold | no negative slack | -0.6 ps at SS, -7.3 ps at FF on 12 scan-in endpoints | signoff-3, 5a59ce2 |
| Routing | no violation | 0 | route-2, signoff-3 |
| SLVT share | at most 25% (plan: 10% at 880 MHz) | 0.38% | signoff-3, scripts/slvt_share.py |
| Idle power | at most 15% of full load | 6.0% at both clocks with a blocked descriptor in every slot (1.285 against 21.540 mW at 1.136 ns, 1.334 against 22.406 mW at 1.092 ns; macros 2.32 mW in idle, all leakage; estimate) | signoff-3, scripts/idle_power.py |
| Clock insertion | plan: about 300 ps at SS | 503 ps mean, extracted; unit gates at 140 ps | signoff-3, scripts/clock_tree_report.py |
| Port register skew | within 30 ps of the mean (sign-off: 5% of the period) | -42.4 to +37.2 ps; sign-off's check passes at 52.4 ps | signoff-3 |
| Clock-pin slew | at most 60 ps at TT | 79.6 ps on 27 pins | signoff-3 |
| Utilization | 54% at 1.2 to 1 | 54.0%, core 215.838 x 179.820 um | floorplan of route-2, 6f5c0aa |
| Static IR drop | within 2% | 0.49%, fed from all M9 pin shapes (optimistic) | signoff-3 |
| DRC, LVS | clean | pass (DRC on 88 of 437 windows) | signoff-3 |
| Power on the workload | reported | 72.2 mW, 55.2 mW of it in the SRAMs (estimate) | signoff-3 |
| 915 MHz ECO | signed off at 1.092 ns | not started | |
| Sign-off | SIGNOFF PASS | 25 checks pass; slack, electrical and clocks open (listed in `signoff/pending`) | signoff-4, 808cd70 |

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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock tree, global and detailed route, fill and GDS |
| `make signoff` | rebuilds to GDS, runs the whole sign-off into `build/ifu/signoff`, then the own checks and the hand-off views |
| `make handoff` | hand-off views in `build/ifu/handoff`: GDS, abstract LEF, netlist, SDC, and SPEF and Liberty for the slow and fast corners |
| `$PYTHON_EXE scripts/layout_picture.py GDS PNG` | the layout picture in `runs/layout.png` |
| `bash tb/run_probes.sh` | the idle run with probes on the prefetch gate and the issue candidate |
| `make checks`, `make test-checks` | own checks (scan shift, SLVT share, clock tree, idle power), and each against its bad inputs |
| `python3 scripts/reset_xcheck.py` | four-state reset check in Icarus |
| `bash scripts/bench_entries.sh` | the entry-dependent bench runs at 12 and 20 register file entries |
