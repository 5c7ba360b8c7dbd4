# Sandgrouse-IFU

Sandgrouse-IFU is the instruction fetch and descriptor pre-decode unit of one compute tile of a
wafer-scale AI processor, with the tile's 32 KB local memory. It fetches RV32 bundles for eight
hardware threads from a 4 KB two-way instruction cache, prefetches 128-bit tensor descriptors, checks
each against the streams in flight and issues it to the datapath, and serves the datapath's two load
ports and one store port from sixteen 256x64 SRAM banks. The block is built in ASAP7 as one flat level,
`ifu` (top module `sandgrouse_ifu`), for 880 MHz, with a timing ECO to 915 MHz to follow on the routed
database.

![Routed layout, run route-1: banks in four columns on the west, cache ways at the north, logic in the east half](runs/layout.png)

**Status: not signed off.** The RTL, testbench, model checks, constraints and the flow to a routed
GDS are in place. The first whole sign-off run passed 24 checks, timing at every corner, DRC and LVS
among them, and failed on 12 routing markers where stacked banks abut, clock-pin slew at the SRAM
leaves, two electrical items and the missing record. The clock tree misses the plan's structure. Idle
power was 22.5% of full load on that run's RTL against the 15% target. Activity gates added since then
bring it to 5.4% on a clock tree database, not yet routed. Each miss stands in `signoff/pending` with its
figure and cause. The fixes for the routing markers (a gap between stacked banks) and the port buffers
are in the flow and placed (run place-2, +76.7 ps at 1.136 ns), not yet routed. RTL freeze and the 915 MHz ECO are still to come. The runs and their records are in
`runs/`.

## Targets and results

Figures are from the runs named, on the commit named. Standard-cell power rests on the SRAMs'
typical-only model and on estimated parasitics, so it is an estimate.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Fetch rate | at least 0.995 bundles a cycle | 1.000 | bench `test=workload`, 4662647 |
| Descriptor rate | at least 0.495 a cycle | 0.500 | bench `test=workload`, 4662647 |
| Load rate | at least 1.99 a cycle | 2.000 | bench `test=workload`, 4662647 |
| Store rate | at least 0.995 a cycle | 1.000 | bench `test=workload`, 4662647 |
| Bench runs | all pass | 11 of 11 | `signoff --only bench`, f71be93 |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | `signoff --only mutants`, 72715e5 |
| Coverage | 90% of lines and branches | 100%, 100% | `signoff --only coverage`, 72715e5 |
| Size | about 50,000 cells (at most 150,000 synthesized) | 37,684 logic cells synthesized, 51,692 placed with taps, tree and repair | synth-20, cts-1 |
| Setup at 1.136 ns, SS, FF | no negative slack | +42.5 ps at SS, +266.7 ps at FF, extracted | signoff-1, 828497c |
| Setup at 1.092 ns, SS | reached by ECO | +20.7 ps at global route | grt-1, e5030f6 |
| Hold, SS and FF | no negative slack | +26.9 ps at SS, +7.7 ps at FF, extracted | signoff-1, 828497c |
| Routing | no violation | 12 M4 spacing markers where stacked banks abut | route-1, signoff-1 |
| SLVT share | at most 25% (plan: 10% at 880 MHz) | 0.37% | grt-1, scripts/slvt_share.py |
| Idle power | at most 15% of full load | 23.0% at both clocks on the routed run (route-1, extracted, TT); 5.4% at both clocks with the gates of c1916ff on a clock tree database (all estimates) | route-1, idle-2, scripts/idle_power.py |
| Clock insertion | plan: about 300 ps at SS | 417 ps mean, extracted | route-1, scripts/clock_tree_report.py |
| Port register skew | within 30 ps of the mean | -33.1 to +26.7 ps (sign-off's own port skew check passes at 39 ps) | route-1 |
| Utilization | 54% at 1.2 to 1 | 53.9%, core 212.60 x 177.12 um | place-1 |
| Static IR drop | within 2% | 0.50%, fed from all M9 pin shapes (optimistic) | signoff-1 |
| DRC, LVS | clean | pass (DRC on 84 of 418 windows) | signoff-1 |
| Power on the workload | reported | 71.6 mW, 55.6 mW of it in the SRAMs (estimate) | signoff-1 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed; routing, clocks, electrical open | signoff-1 |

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
| `make signoff` | rebuilds to GDS, runs the whole sign-off into `build/ifu/signoff`, then the own checks |
| `make checks`, `make test-checks` | own checks (scan shift, SLVT share, clock tree, idle power), and each against its bad inputs |
| `python3 scripts/reset_xcheck.py` | four-state reset check in Icarus |
| `bash scripts/bench_entries.sh` | the entry-dependent bench runs at 12 and 20 register file entries |
