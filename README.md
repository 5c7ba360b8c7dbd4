# Sandgrouse-IFU

Sandgrouse-IFU is the instruction fetch and descriptor pre-decode unit of one compute tile of a
wafer-scale AI processor, with the tile's 32 KB local memory. It fetches RV32 bundles for eight
hardware threads from a 4 KB two-way instruction cache, prefetches 128-bit tensor descriptors, checks
each against the streams in flight and issues it to the datapath, and serves the datapath's two load
ports and one store port from sixteen 256x64 SRAM banks. The block is built in ASAP7 as one flat level,
`ifu` (top module `sandgrouse_ifu`), for 880 MHz, and taken to 915 MHz by a timing ECO on the routed
database.

![Routed layout of the 915 MHz database of run clean-11 (eco915-11): banks in four columns on the west, cache ways at the north, cells shaded by unit, the clock trunk in black](runs/layout.png)

Placement density of the same database is in `runs/density.png`.

**Status.** Release 1.3 is the signed-off release (tag `v1.3`). Its release run clean-11, one `make
signoff SIGNOFF_ARGS=--record NUM_CORES=12` from an empty build folder on a clean checkout at 4313397,
gave SIGNOFF PASS on the 880 MHz database (route-10, signoff-15) and on each 915 MHz round's database
(eco915-10, signoff915-10; eco915-11, which is `ifu_eco915`, signoff915-11), and every other part of
the target passed: the project's own checks, the four-state reset check, the bench at 12 and 20
entries, pins, the hold census, the ECO extent, and the views' checks with their bad-input tests. Its
`rebuilt` checks found the committed views of both databases equal to the ones that it built. Run
release-7 (`signoff run --release` on the three databases) passed the release bars.

- The 880 MHz database: setup +25.9 ps at SS and hold +5.5 ps at FF at 1.136 ns; the registers on port
  paths lie -22.0 to +16.1 ps from their mean at SS, against the plan's 30 ps
  (`scripts/clock_tree_report.py`).
- Round 1 took setup at 1.092 ns from -18.1 to +10.9 ps, touching 24 instances (0.05%: 22 Vt swaps, 2
  resized); round 2 found nothing within its 10 ps and changed nothing. The 915 MHz database: setup
  +10.9 ps at SS and hold +5.7 ps at FF at 1.092 ns.

Release 1.3's RTL mends release 1.2's reset fault (below). Its layout is made with the clock tree stage
of d0b30b3, which splits each net inside a clock group whose clock inputs exceed the leaf slew
(*Sandgrouse-IFU plan*, Clocking; design review R24). Release 1.3's first layout, without it, had its
port registers up to 50.1 ps from their mean (runs/, *Port register spread*).

**Release 1.2 has a fault in reset.** Its memory ports take a request presented in cycle t+2 of a reset
(t the first cycle with `rst_n` sampled low) and clear it at the end of that cycle. A load taken then
gets no `rvalid`, and a store taken then is not written. The requirements forbid a port to accept a
transfer while the logic behind it is in reset. Release 1.3 mends it. A tile built on release 1.2 must not
present memory requests in the cycles from t+2 to r+2 of a reset.

What 1.3 changed against 1.2:

- RTL: memory port ready in reset, as above. The bench fails a run whose memory port ready is high in
  cycle t+2. The reset case gained resets of 1, 2 and 5 cycles, each with a load and a store presented
  from cycle r+1 and taken in r+3, and it fails on release 1.2's RTL.
- Sign-off: each 915 MHz round's database gets the whole sign-off at 1.092 ns against the same limits
  (`signoff/ifu_eco915_1.toml`, `signoff/ifu_eco915.toml`), with the project's own checks.
- Flow:
  - the repair stage on the routed database repairs hold again on its routed and extracted result
    while that misses hold, up to a third pass;
  - the rounds judge setup on extracted parasitics, with Vt swaps that keep the extraction true
    (`eco/vt_swap.tcl`, `eco/eco915_vt.tcl`);
  - the clock tree stage splits each net inside a group whose clock inputs exceed the leaf slew, as it
    splits leaves (d0b30b3).
- Hand-off views, checked against the databases and committed in `views/` (see Hand-off below):
  - timing models with sign-off's derates and slew tables, and a model check against each database at
    both corners;
  - a scan view (SCANDEF) checked against the routed netlist;
  - `[[rebuilt]]` entries, so that sign-off compares the committed views with the ones that `make
    signoff` builds before it.
- Documents: the interface's reset table, waits, threads, packets, registers, retires, fills and idle
  conditions are settled in its words. The integration notes gained the receiver rule after ready falls.

On clean-11's databases, against release 1.2's signed-off ones:

- The 880 MHz database has 856 more placed cells (45,244 against 44,388) and 77.7 um2 more cell area
  (7,076.0 against 6,998.3). Synthesis of the mended RTL gave 38,194 logic cells against 37,705.
- The rounds touched 24 instances (0.05%) against 26.
- Power on the workload: 69.9 and 71.4 mW, within 0.1 mW of release 1.2's (estimates).

| Release | Records at | Run built at | Run |
|---|---|---|---|
| 1.0 | 6bd8fdc (tag v1.0) | 622e63c | clean-2 |
| 1.1 | the commit tagged v1.1 | 6e93184 | clean-4 (clean-3 at ae4b4bb and c9fc82f was not released) |
| 1.2 | the commit tagged v1.2 | a3dfb07 | clean-5 |
| 1.3 | the commit tagged v1.3 | 4313397 | clean-11 (clean-9 at 46b3f1f failed the own clock tree check; clean-10 made the layout again in stages) |

## Targets and results

Figures are run clean-11's, release 1.3's release run (Status, above): the 880 MHz database route-10
with its sign-off signoff-15, round 1's database eco915-10 with its sign-off signoff915-10, and round 2's
database eco915-11, which is `ifu_eco915`, with its sign-off signoff915-11. Power rests on the SRAMs'
typical-only model, so it is an estimate.

| Target | Specification | 880 MHz database (route-10) | 915 MHz database (eco915-11, after both rounds) |
|---|---|---|---|
| Fetch rate | at least 0.995 bundles a cycle | 1.000 (bench `test=workload`, signoff-15) | same RTL |
| Descriptor rate | at least 0.495 a cycle | 0.500, and 0.500 from one thread alone (signoff-15) | same RTL |
| Load rate | at least 1.99 a cycle | 2.000 (signoff-15) | same RTL |
| Store rate | at least 0.995 a cycle | 1.000 (signoff-15) | same RTL |
| Bench runs | all pass | 15 of 15 items (signoff-15) | same RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (signoff-15) | same RTL |
| Coverage | 90% of lines and branches | 100%, 100% (signoff-15) | same RTL |
| Size | about 50,000 cells (at most 100,000) | 38,194 logic cells, 45,244 placed with taps, tree and repair (signoff-15) | 45,244 placed; the rounds added no cell (signoff915-11) |
| Setup | no negative slack | +25.9 ps at SS, +192.2 ps at TT, +269.9 ps at FF, at 1.136 ns (signoff-15) | +10.9 ps at SS, +169.8 ps at TT, +249.5 ps at FF, at 1.092 ns (signoff915-11; round 1's database the same, signoff915-10) |
| Hold | no negative slack | +5.5 ps at FF, +13.6 ps at TT, +17.1 ps at SS (signoff-15) | +5.7 ps at FF, +13.6 ps at TT, +17.2 ps at SS (signoff915-11) |
| Hold buffers | at most 2,000 | 1,034 (1,005 HB4xp67, 29 BUFx2); chains end at SI 90, D 110, SRAM 31, repair or port buffer 278, other 511, mixed 14 (`make hold-census`) | 1,034: the rounds added no hold buffer (eco915 logs) |
| Routing, DRC, LVS | clean | 0 router markers, DRC on 88 of 437 windows, LVS (signoff-15) | 0 router markers, DRC on 88 of 437 windows, LVS (signoff915-11) |
| Slew and capacitance | within Liberty's and the SDC's limits | pass (signoff-15) | pass (signoff915-11) |
| Clock-pin slew | at most 60 ps at TT | 38.4 ps (signoff-15) | 38.4 ps (signoff915-11) |
| Port register skew | sign-off: 5% of the period; plan: 30 ps | 24.0 ps against 56.8 (signoff-15); -22.0 to +16.1 ps from their mean (`scripts/clock_tree_report.py`) | 24.1 ps against 54.6 (signoff915-11); -22.2 to +16.2 ps from their mean |
| Clock insertion | plan: 450 ps at SS (first 300 ps) | 441.5 ps mean at SS, no derate (`scripts/clock_tree_report.py`); sign-off's mean 434 ps at SS and 258 ps at FF | 441.4 ps, the same tree |
| SLVT share | at most 25% (plan: 10% at 880 MHz) | 0.22%, 100 of 45,244 cells (`scripts/slvt_share.py`) | 0.27%, 121 of 45,244 cells (`scripts/slvt_share.py`) |
| Idle power | at most 15% of full load | 5.6% at 1.136 ns with a blocked descriptor in every slot (1.054 against 18.712 mW of standard-cell power; estimate, `scripts/idle_power.py`) | 5.6% at 1.092 ns (1.095 against 19.466 mW; estimate, `scripts/idle_power.py`) |
| Static IR drop | within 2% per rail, fed from the bumps | 1.78% on the worst rail (signoff-15) | 1.81% on the worst rail (signoff915-11) |
| Power on the workload | reported | 69.9 mW, 55.2 mW of it in the SRAMs (estimate, signoff-15) | 71.4 mW, 56.2 mW of it in the SRAMs (estimate, signoff915-11) |
| Scan shift | every chain | 8 chains of 1,055 and 1,056 flops (`scripts/scan_shift.py`) | 8 chains of 1,055 and 1,056 flops (`scripts/scan_shift.py`) |
| ECO extent | at most 4% of instances touched, in all rounds | | 24 of 45,262 instances touched over both rounds (0.05%): round 1 24 (22 Vt swaps, 2 resized), round 2 none; every flop, SRAM, clock gate and tree buffer in place after each round (`eco/check_eco.py`); each round proved equal to the frozen netlist (sign-off's equiv and frozen checks) |
| Utilization | 54% at 1.2 to 1 | 53.9% at the floorplan, core 215.838 x 179.820 um, die 40,540 um2; 55.6% placed (signoff-15) | same outline |
| Sign-off | SIGNOFF PASS from one `make signoff` run | SIGNOFF PASS, 29 checks and the record written (signoff-15 in clean-11); release bars passed (release-7) | SIGNOFF PASS, 30 checks and the record written (signoff915-11 in clean-11); round 1's database SIGNOFF PASS, 29 checks (signoff915-10); release bars passed on both (release-7) |

## Release

Release 1.3 is signed off by run clean-11 at 4313397 (Status) and tagged `v1.3` on the commit that
holds its records. Run release-7, `signoff run --release` on its three databases, each into its own
output folder, passed the release bars:

    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ifu_eco915_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu_eco915: 31 passed; not applicable: antenna, levels, faults

Passed in clean-11, by sign-off and the own checks that `make signoff` runs:

- function, coverage and mutants, the four-state reset check and the bench at 12 and 20 entries;
- setup and hold at every corner at both clocks, for each round's database;
- slew and clock-pin slew, IR drop from the bumps, DRC, LVS and routing;
- the registers on port paths within the plan's 30 ps, and the plan's 450 ps of clock insertion;
- equivalence of each round, the ECO extent, idle power at both clocks and the hold buffers;
- the hand-off views, rebuilt and compared with the committed ones, the model check, the scan view, and
  both checks against their bad inputs.

DRC ran on 88 of the die's 437 windows, as sign-off draws them.

Open and weak:

- The model check's tolerance is wide on the inputs with the longest nets: 26.0 ps for `dp_ld1_addr[3]`,
  whose hold the model gives 6.1 ps under sign-off's at SS (signoff-15).

Releases 1.0 to 1.2 stay buildable from 622e63c, 6e93184 and a3dfb07.

## Hand-off

What a tile integration receives, for each database (`ifu` at 1.136 ns, `ifu_eco915` at 1.092 ns), is
listed with its size in *Integration notes*, Views.

- Committed in `views/ifu/` and `views/ifu_eco915/`: the timing models (late and early, SS and FF), the
  abstract LEF, the SDC of both modes and the scan view. `views/README.md` names each view's generator and
  the run that made it.
- Rebuilt by `make` and never committed: GDS, netlist and SPEF.

`make signoff` builds each database's views before its sign-off, whose `rebuilt` check compares the
committed ones with them. In release run clean-11 both databases' views were rebuilt from an empty build
folder and passed that comparison.

The model check (`make check-handoff`, run by `make signoff` for both databases) works as follows:

- It instantiates the models in a wrapper, and drives and loads the wrapper as the functional
  constraints say.
- It compares every port's setup and hold constraint, clock to output and the clock tree with the
  database's own timing at SS and FF.
- Each figure must lie within a tolerance derived from the models' construction.

In signoff-15 all 2,878 figures of the 880 MHz database passed at both corners, and so did the 915 MHz database's in its own model check; the worst figures were the same. The worst was
`dp_ld1_addr[3]`'s hold constraint, 6.05 ps under sign-off's at SS against a tolerance of 26.02 ps. The
same input's setup constraint was 5.18 ps over at FF, against 24.63 ps. It has one of the longest input
nets, which the lumped pin load simplifies. In every other port group the worst figure was within 1.7 ps.

The check fails on each of these bad inputs (`make test-check-model`):

- a model with one arc moved;
- a model written at the other period;
- the other corner's model;
- a missing model.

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
| `views/` | the committed hand-off views of both databases, rebuilt and compared at sign-off |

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
| `make signoff` | rebuilds to GDS, builds the hand-off views, runs the whole sign-off into `build/ifu/signoff` (its `rebuilt` check compares `views/ifu/`), the own checks and the views' checks, then the two 915 MHz rounds with the whole sign-off and own checks of each round's database and the views and their checks of the last, and last the views' checks against their bad inputs (`SIGNOFF_ARGS=--record` records both) |
| `make eco915`, `make signoff-eco915` | the 915 MHz rounds, Vt swap and sizing into `build/ifu_eco915_1/` and buffering into `build/ifu_eco915/`; then for each round's database the whole sign-off at 1.092 ns (`signoff/ifu_eco915_1.toml`, `signoff/ifu_eco915.toml`), touched instances, own checks and pins, and the views of the last |
| `make handoff`, `make handoff-eco915` | hand-off views of each database in its `handoff/` folder: GDS, abstract LEF, netlist, SDC of both modes, SPEF and late and early timing models for the slow and fast corners, scan view; `make handoff-of HANDOFF_DIR=... HANDOFF_PERIOD=...` for a database already built |
| `make check-handoff` | the model check at both corners and the scan view against the routed netlist (`HANDOFF_DIR`, `HANDOFF_PERIOD` for the 915 MHz database); `make test-check-model` and `make test-scan-view` show each failing on its bad inputs |
| `python3 scripts/notes_tables.py --run ... --commit ... --log ... --ifu ... --eco915 ...` | the integration notes' generated tables from a release run |
| `make test-repair-signature` | the guard on the resizer's setup repair arguments, against three bad inputs (in CI) |
| `make check-pins`, `make pin-tables` | the routed pins against `flow/pins/ifu.pins`, and the integration notes' pin tables |
| `make check-bumps` | the bump feed points in both sign-off configurations against the M9 straps |
| `make test-routed-checks` | every own check of a routed database against its bad inputs |
| `make hold-error`, `make setup-error` | global route's estimate against sign-off's extraction, for hold by path class at FF and for setup at SS (`SETUP_PERIOD_PS`, 1136 by default) |
| `$PYTHON_EXE scripts/layout_picture.py --odb DB --out PNG` | the layout picture in `runs/layout.png`; `scripts/density_picture.py` the density picture |
| `bash tb/run_probes.sh` | the idle and reset runs with probes on the prefetch gate, the issue candidate and internal returns; `tb/run_probes_bad.sh` and `tb/run_case_bad.sh` show them failing on mutated copies |
| `make checks`, `make test-checks` | own checks (scan shift, SLVT share, clock tree, idle power), and each against its bad inputs |
| `python3 scripts/reset_xcheck.py` | four-state reset check in Icarus |
| `bash scripts/bench_entries.sh` | the entry-dependent bench runs at 12 and 20 register file entries |
