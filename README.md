# Sandgrouse-IFU

Sandgrouse-IFU is the instruction fetch and descriptor pre-decode unit of one compute tile of a
wafer-scale AI processor, with the tile's 32 KB local memory. It fetches RV32 bundles for eight
hardware threads from a 4 KB two-way instruction cache, prefetches 128-bit tensor descriptors, checks
each against the streams in flight and issues it to the datapath, and serves the datapath's two load
ports and one store port from sixteen 256x64 SRAM banks. The block is built in ASAP7 as one flat level,
`ifu` (top module `sandgrouse_ifu`), for 880 MHz, and taken to 915 MHz by a timing ECO on the routed
database.

![Routed layout of route-7 (release 1.2): banks in four columns on the west, cache ways at the north, cells shaded by unit, the clock trunk in black](runs/layout.png)

Placement density of the same database is in `runs/density.png`.

**Status.** Release 1.2 is the signed-off release: run clean-5, one `make signoff SIGNOFF_ARGS=--record
NUM_CORES=10` from an empty build folder on a clean checkout of a3dfb07, built the 880 MHz database
route-7 and, from it, the two 915 MHz rounds eco915-4 (Vt swap and sizing) and eco915-5 (buffering), and
run release-5 passed sign-off's release bars on route-7 and eco915-5 (below). Against 1.1 the RTL, outline,
limits, testbench and the scan, hold and tree structure are the same. The 880 MHz database is now closed
at its own clock, 1.136 ns with 10 ps of setup margin, and the 915 MHz change is done by the rounds on
the routed, signed-off database, as the specification's late change has it. Round 1 found 143 endpoints
within its 10 ps at 1.092 ns (WNS -11.1 ps, TNS -231 ps on sign-off's extraction) and swapped Vt on 18
cells and resized 3; round 2 found 18 and added 2 buffers and swapped Vt on 3 cells. The round's setup
repair now rebuffers on a routed database (RSZ-0074 is fixed at its cause), and the tree stage trims
the balanced groups, which brought the registers on port paths back within the plan's 30 ps. Nothing is
open in `signoff/pending`.

**Release 1.2 has a fault in reset.** Its memory ports take a request presented in cycle t+2 of a reset
(t the first cycle with `rst_n` sampled low) and clear it at the end of that cycle, so a load taken then
gets no `rvalid` and a store is not written. The requirements forbid a port to accept a transfer while
the logic behind it is in reset. Release 1.3 mends it (below); a tile built on release 1.2 must not
present memory requests in the cycles from t+2 to r+2 of a reset.

**Release 1.3, in progress.** Its work has landed; its release run is half made, and until it ends the
figures below are release 1.2's. Against 1.2:

- RTL: memory port ready is cleared from the reset entry register, so it is low from cycle t+2 to r+2 and
  rises in r+3 for every reset length (`rtl/lm_port_queue.v`). The bench fails a run whose memory port
  ready is high in cycle t+2, and the reset case gained resets of 1, 2 and 5 cycles with a load and a
  store presented from cycle r+1 and taken in r+3; it fails on release 1.2's RTL.
- Sign-off: each 915 MHz round's database gets the whole sign-off at 1.092 ns against the same limits
  (`signoff/ifu_eco915_1.toml` now holds the same items as the last round's, without hand-off views),
  with the project's own checks.
- Flow: the repair stage on the routed database repairs hold again on its routed and extracted result
  while that misses hold, up to a third pass.
- Hand-off views checked against the databases and committed in `views/` (see Hand-off below): timing
  models with sign-off's derates and slew tables, a model check against each database at both corners,
  a scan view (SCANDEF) checked against the routed netlist, and `[[rebuilt]]` entries so that sign-off
  compares the committed views with the ones that `make signoff` builds before it. The scan enable tree
  names its nets apart from its buffers (no STA-1652 warning), and the resizer's setup repair is called
  with named arguments and a guard on the installed OpenROAD.
- Documents: the interface's reset table, waits, threads, packets, registers, retires, fills and idle
  conditions are settled in its words, and the integration notes' receiver rule after ready falls.

The release run is a new layout from the mended RTL in two parts in one build folder (runs/, *Release
1.3: memory port ready*). The first part builds the databases, sign-off's parasitics and the views of
both databases (`make handoff`, `signoff run signoff/ifu.toml --only parasitics --out
build/ifu/signoff`, `make handoff-eco915`); the views are committed; then `make signoff
SIGNOFF_ARGS=--record` at that commit rebuilds no database and signs off the 880 MHz database and both
rounds' databases, then `--release` and the tag `v1.3`. Run clean-6 (bbb6356) stopped at the repair
stage with hold at FF of -13.1 ps on the flow's extraction, which fc21700 mends; run clean-7 (fc21700, in
clean-6's folder) repaired it to +5.6 ps and built the 880 MHz views, which passed the model check and the
scan view check. Sign-off of that 880 MHz database (signoff-11, own scratch folder) passed 29 checks and
failed only `rebuilt`, since `views/` still holds release 1.2's views: setup +20.1 ps at SS, hold +5.6 ps
at FF, port register skew 50.4 ps against sign-off's 56.8 (release 1.2: 30.9). Both 915 MHz rounds of
clean-7 reported +10 ps at 1.092 ns on their repair's estimate and missed setup by 20.8 and 20.9 ps on
their routed extraction (`dec_bundle` paths through a 78-load net whose wires no round changed), so
neither round's database would pass the 915 MHz sign-off. Round 1 now reads the extraction again after
its setup repair and swaps Vt along the paths still short, judged on it (`eco/vt_swap.tcl`, 26f24bf); on
clean-7's 880 MHz database in a scratch session that took the extraction's WNS at 1.092 ns from -23.1 to
+10.2 ps with 22 swaps. The rounds have not been run with it. They run again before the second part, and
until then `views/` and the figures below stay release 1.2's.

What 1.2 changed against 1.1, on the signed-off databases: the 880 MHz database has 70 fewer cells
(44,388 against 44,458), 9.3 um2 less cell area (6,998.3 against 7,007.6) and 0.1 mW more power on the
workload (69.81 against 69.72 mW, estimate), since most paths had their slack at 1.092 ns without repair
and the trim uses larger pads; the rounds touched 26 (0.06%) instances to reach 1.092 ns, where release 1.1
carried the cost of 1.092 ns in its 880 MHz database.

| Release | Records at | Run built at | Run |
|---|---|---|---|
| 1.0 | 6bd8fdc (tag v1.0) | 622e63c | clean-2 |
| 1.1 | the commit tagged v1.1 | 6e93184 | clean-4 (clean-3 at ae4b4bb and c9fc82f was not released) |
| 1.2 | the commit tagged v1.2 | a3dfb07 | clean-5 |

## Targets and results

Figures are release 1.2's, on its RTL with the reset fault above, from run clean-5, a `make signoff SIGNOFF_ARGS=--record NUM_CORES=10` from an empty build
folder on a clean checkout of a3dfb07: route-7 and its sign-off signoff-10, round 1 eco915-4 with its
equivalence and frozen-cell checks, and round 2 eco915-5, whose database is `ifu_eco915`, with its
sign-off signoff915-5. The commit tagged `v1.2` differs from a3dfb07 only in the README, `runs/`, `doc/`
and the text of `signoff/pending`, none of which a stage reads. Power rests on the SRAMs' typical-only
model, so it is an estimate. On the mended RTL (bbb6356) the bench, coverage and mutant sign-off gave
bench 15 of 15 items, coverage 3 of 3 and mutants 27 of 30 and 19 of 20 in control, with the same
survivors (own scratch folder; runs/, *Release 1.3: memory port ready*); its layout is not yet signed off.

| Target | Specification | 880 MHz database (route-7) | 915 MHz database (eco915-5, after both rounds) |
|---|---|---|---|
| Fetch rate | at least 0.995 bundles a cycle | 1.000 (bench `test=workload`, signoff-10) | same RTL |
| Descriptor rate | at least 0.495 a cycle | 0.500, and 0.500 from one thread alone (signoff-10) | same RTL |
| Load rate | at least 1.99 a cycle | 2.000 (signoff-10) | same RTL |
| Store rate | at least 0.995 a cycle | 1.000 (signoff-10) | same RTL |
| Bench runs | all pass | 15 of 15 items (signoff-10) | same RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (signoff-10) | same RTL |
| Coverage | 90% of lines and branches | 100%, 100% (signoff-10) | same RTL |
| Size | about 50,000 cells (at most 100,000) | 37,705 logic cells, 44,388 placed with taps, tree and repair (signoff-10) | 44,390 placed, round 2's 2 buffers added (signoff915-5) |
| Setup | no negative slack | +32.9 ps at SS, +281.1 ps at FF, at 1.136 ns (signoff-10) | +8.4 ps at SS, +254.4 ps at FF, at 1.092 ns (signoff915-5) |
| Hold | no negative slack | +6.2 ps at FF, +11.0 ps at TT, +11.1 ps at SS (signoff-10) | +6.1 ps at FF, +10.8 ps at TT, +10.9 ps at SS (signoff915-5) |
| Hold buffers | at most 2,000 | 917 (881 HB4xp67, 36 BUFx2); chains end at SI 100, D 138, SRAM 4, repair or port buffer 267, other 396, mixed 12 (`make hold-census`) | 917: the rounds added no hold buffer (eco915 logs) |
| Routing, DRC, LVS | clean | 0 router markers, DRC on 88 of 437 windows, LVS (signoff-10) | 0 router markers, DRC on 88 of 437 windows, LVS (signoff915-5) |
| Slew and capacitance | within Liberty's and the SDC's limits | pass (signoff-10) | pass (signoff915-5) |
| Clock-pin slew | at most 60 ps at TT | 39.1 ps (signoff-10) | 39.1 ps (signoff915-5) |
| Port register skew | sign-off: 5% of the period; plan: 30 ps | 30.9 ps against 56.8 (signoff-10); -25.4 to +27.7 ps from their mean against the plan's 30 (scripts/clock_tree_report.py) | 30.6 ps against 54.6 (signoff915-5); -25.2 to +27.4 ps from their mean (scripts/clock_tree_report.py) |
| Clock insertion | plan: 450 ps at SS (first 300 ps) | 427.9 ps mean at SS, no derate (scripts/clock_tree_report.py); sign-off's mean 421 ps at SS and 250 ps at FF | the same tree |
| SLVT share | at most 25% (plan: 10% at 880 MHz) | 0.25%, 109 of 44,388 cells (scripts/slvt_share.py) | 0.29%, 128 of 44,390 cells (scripts/slvt_share.py); 0.28% after round 1 |
| Idle power | at most 15% of full load | 5.7% at 1.136 ns with a blocked descriptor in every slot (1.054 against 18.620 mW of standard-cell power; estimate, scripts/idle_power.py) | 5.7% at 1.092 ns (1.094 against 19.369 mW; estimate, scripts/idle_power.py) |
| Static IR drop | within 2% per rail, fed from the bumps | 1.78% on the worst rail (signoff-10) | 1.81% on the worst rail (signoff915-5) |
| Power on the workload | reported | 69.8 mW, 55.2 mW of it in the SRAMs (estimate, signoff-10) | 71.4 mW, 56.2 mW of it in the SRAMs (estimate, signoff915-5) |
| Scan shift | every chain | 8 chains of 1,055 and 1,056 flops (scripts/scan_shift.py) | 8 chains of 1,055 and 1,056 flops (scripts/scan_shift.py) |
| ECO extent | at most 4% of instances touched, in all rounds | | 26 of 44,406 instances touched over both rounds (0.06%): round 1 21 (18 Vt swaps, 3 resized), round 2 5 (2 buffers added, 3 Vt swaps); every flop, SRAM, clock gate and tree buffer in place after each round (eco/check_eco.py); each round proved equal to the frozen netlist (sign-off's equiv and frozen checks) |
| Utilization | 54% at 1.2 to 1 | 53.9% at the floorplan, core 215.838 x 179.820 um, die 40,540 um2; 55.4% placed (signoff-10) | same outline |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (signoff-10, clean-5 at a3dfb07) | SIGNOFF PASS, 29 checks (signoff915-5, clean-5 at a3dfb07) |

## Release

Release 1.2 is the tag `v1.2`, on the records of run clean-5 (above). With sign-off's release bars, on
the same databases, run release-5 in clean-5's checkout:

    SIGNOFF PASS ifu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu_eco915: 30 passed; not applicable: antenna, rebuilt, levels, faults

Closed: function, coverage and mutants, setup and hold at every corner at both clocks, slew and clock-pin
slew, IR drop from the bumps, DRC, LVS and routing, equivalence of each round, idle power at both clocks,
the ECO extent, the plan's 450 ps of clock insertion and 30 ps at the port registers, the hold buffers,
and the round's rebuffering on a routed database. DRC ran on 88 of the die's 437 windows, as sign-off
draws them. Weaknesses that stay: the port registers pass the plan's 30 ps by 2.3 ps; the first store
gate's group, 15.3 ps early at the tree stage, found no trim size; the route and repair stages' SPEF reads
warn STA-1652 for scan-enable nets named like their buffers (renamed only in the final stage; named apart where they are made from 1991ffd on); its memory ports take and lose a request presented in cycle t+2 of a reset (mended from bbb6356); and its first round's database was proved equal and frozen but not signed off whole at 1.092 ns. Releases
1.0 and 1.1 stay buildable from 622e63c and 6e93184.

## Hand-off

What a tile integration receives, for each database (`ifu` at 1.136 ns, `ifu_eco915` at 1.092 ns), is
listed with its size in *Integration notes*, Views. Committed in `views/ifu/` and `views/ifu_eco915/`: the
timing models (late and early, SS and FF), the abstract LEF, the SDC of both modes and the scan view;
`views/README.md` names each view's generator and the run that made it (rehearsal-1, the release 1.3
flow from an empty build folder, whose databases equal release 1.2's). GDS, netlist and SPEF are rebuilt by `make`,
never committed. `make signoff` builds each database's views before its sign-off, whose `rebuilt` check
compares the committed ones with them.

The model check (`make check-handoff`, run by `make signoff` for both databases) instantiates the models in
a wrapper, drives and loads it as the functional constraints say, and compares every port's setup and hold
constraint, clock to output and the clock tree with the database's own timing at SS and FF, each within a
tolerance derived from the models' construction. In handoff-2 all 2,878 figures of each database passed at
both corners; the worst was `dp_st_addr[0]`'s hold constraint, 4.24 ps under sign-off's at SS against a
tolerance of 8.15 ps (the inputs with the longest nets, which the lumped pin load simplifies), and the
rest within 3.2 ps; rehearsal-1's databases gave the same figures. Release 1.2's models, read the same way, were up to 46 ps optimistic on setup and hold
and put the earliest output valid 72 ps late. The check fails on a model with one arc moved, on a model
written at the other period, on the other corner's model and on a missing one (`make test-check-model`).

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
