# Sandgrouse-IFU

Sandgrouse-IFU is the instruction fetch and descriptor pre-decode unit of one compute tile of a
wafer-scale AI processor, with the tile's 32 KB local memory. It fetches RV32 bundles for eight
hardware threads from a 4 KB two-way instruction cache, prefetches 128-bit tensor descriptors, checks
each against the streams in flight and issues it to the datapath, and serves the datapath's two load
ports and one store port from sixteen 256x64 SRAM banks. The block is built in ASAP7 as one flat level,
`ifu` (top module `sandgrouse_ifu`), for 880 MHz, and taken to 915 MHz by a timing ECO on the routed
database.

![Routed layout of the 915 MHz database of release 1.3 (run clean-8): banks in four columns on the west, cache ways at the north, cells shaded by unit, the clock trunk in black](runs/layout.png)

Placement density of the same database is in `runs/density.png`.

**Status.** Release 1.3 is the signed-off release. Its RTL mends release 1.2's reset fault: memory port
ready is cleared from the reset entry register, so it is low from cycle t+2 to r+2 of a reset and rises in
r+3 for every reset length (`rtl/lm_port_queue.v`). The layout was made again from the mended RTL in one
build folder, in stages across three commits (runs/, *Release 1.3: memory port ready*):

- run clean-6 started from an empty folder at bbb6356 and built synthesis to detailed route;
- run clean-7 at fc21700 made the repair stage and everything after it again, through the 880 MHz
  database (route-8) and its views;
- run clean-8 at 5942e52 made both 915 MHz rounds again and the 915 MHz views.

Every stage before a rebuilt one was reused, since its inputs' content was unchanged. The views of both
databases were committed at 46b3f1f. Run clean-9, `make signoff SIGNOFF_ARGS=--record NUM_CORES=12` at
that commit, rebuilt no database and gave SIGNOFF PASS on the 880 MHz database (29 checks, `rebuilt`
passing on the committed views), on round 1's database at 1.092 ns (29 checks), and on round 2's
database, which is `ifu_eco915` (30 checks, `rebuilt` passing). With sign-off's release bars the same three
databases passed in run release-6 (Release, below).

One own check fails and is open in `signoff/pending`: the registers on port paths lie -31.3 to +50.1 ps
from their mean clock insertion at SS, against the plan's 30 ps (release 1.2: -25.4 to +27.7 ps).
Sign-off's port skew check passes (50.4 ps against 56.8 ps at 1.136 ns and 54.6 ps at 1.092 ns). The latest
are the local memory's bank 0 write data registers at 491.8 ps and its store row registers at 486.6 ps,
against a mean of 441.7 ps. The tree stage trims the means of
clock groups (478.6 to 497.5 ps on clean-6), not the leaves inside a group. Why the spread grew from
release 1.2's has not been traced. A trim of leaves inside a group needs the layout made again from the
tree stage, which has not been tried. `make signoff` therefore ends with `failed: checks eco915`, and
the clock tree check is the only part that failed.

The 915 MHz rounds now judge setup on extracted parasitics with Vt swaps, which keep the extraction true
(`eco/vt_swap.tcl`):

- round 1 makes a pass after its setup repair, on the extraction read again;
- every round makes a pass after routing, on its own extraction (`eco/eco915_vt.tcl`).

The rounds' repair times the nets that it touches from Steiner trees. In clean-7, before these passes,
both rounds met their estimate and missed setup by 21 ps once routed and extracted. In clean-8, round 1's
pass swapped 22 cells and its routed database kept +10.0 ps at 1.092 ns. The pass after routing had
nothing to do, and round 2 found nothing within its 10 ps and changed nothing.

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
  - the rounds make the Vt passes on extracted parasitics described above.
- Hand-off views, checked against the databases and committed in `views/` (see Hand-off below):
  - timing models with sign-off's derates and slew tables, and a model check against each database at
    both corners;
  - a scan view (SCANDEF) checked against the routed netlist;
  - `[[rebuilt]]` entries, so that sign-off compares the committed views with the ones that `make
    signoff` builds before it.
- Documents: the interface's reset table, waits, threads, packets, registers, retires, fills and idle
  conditions are settled in its words. The integration notes gained the receiver rule after ready falls.

On the signed-off databases, against release 1.2's:

- The 880 MHz database has 870 more placed cells (45,258 against 44,388) and 77.6 um2 more cell area
  (7,075.9 against 6,998.3). Synthesis of the mended RTL gave 38,194 logic cells against 37,705.
- The rounds touched 43 instances (0.09%) against 26.
- Power on the workload is within 0.1 mW of release 1.2's (69.9 and 71.4 mW, estimates).

| Release | Records at | Run built at | Run |
|---|---|---|---|
| 1.0 | 6bd8fdc (tag v1.0) | 622e63c | clean-2 |
| 1.1 | the commit tagged v1.1 | 6e93184 | clean-4 (clean-3 at ae4b4bb and c9fc82f was not released) |
| 1.2 | the commit tagged v1.2 | a3dfb07 | clean-5 |
| 1.3 | the commit tagged v1.3 | bbb6356 to fc21700 (880 MHz database), 5942e52 (rounds), 46b3f1f (views and sign-off) | clean-6 to clean-9 in one build folder |

## Targets and results

Figures are release 1.3's, from runs clean-6 to clean-9 in one build folder (Status, above): the 880 MHz
database route-8 and its sign-off signoff-13, round 1's database eco915-6 with its sign-off signoff915-6,
and round 2's database eco915-7, which is `ifu_eco915`, with its sign-off signoff915-7. Power rests on the
SRAMs' typical-only model, so it is an estimate.

| Target | Specification | 880 MHz database (route-8) | 915 MHz database (eco915-7, after both rounds) |
|---|---|---|---|
| Fetch rate | at least 0.995 bundles a cycle | 1.000 (bench `test=workload`, signoff-13) | same RTL |
| Descriptor rate | at least 0.495 a cycle | 0.500, and 0.500 from one thread alone (signoff-13) | same RTL |
| Load rate | at least 1.99 a cycle | 2.000 (signoff-13) | same RTL |
| Store rate | at least 0.995 a cycle | 1.000 (signoff-13) | same RTL |
| Bench runs | all pass | 15 of 15 items (signoff-13) | same RTL |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 (signoff-13) | same RTL |
| Coverage | 90% of lines and branches | 100%, 100% (signoff-13) | same RTL |
| Size | about 50,000 cells (at most 100,000) | 38,194 logic cells, 45,258 placed with taps, tree and repair (signoff-13) | 45,258 placed; the rounds added no cell (signoff915-7) |
| Setup | no negative slack | +20.1 ps at SS, +207.1 ps at TT, +287.6 ps at FF, at 1.136 ns (signoff-13) | +10.0 ps at SS, +201.0 ps at TT, +269.4 ps at FF, at 1.092 ns (signoff915-7; round 1's database the same, signoff915-6) |
| Hold | no negative slack | +5.6 ps at FF, +10.6 ps at TT, +12.9 ps at SS (signoff-13) | +5.3 ps at FF, +10.5 ps at TT, +12.9 ps at SS (signoff915-7) |
| Hold buffers | at most 2,000 | 1,074 (1,060 HB4xp67, 14 BUFx2); chains end at SI 109, D 103, SRAM 35, repair or port buffer 273, other 515, mixed 39 (`make hold-census`) | 1,074: the rounds added no hold buffer (eco915 logs) |
| Routing, DRC, LVS | clean | 0 router markers, DRC on 88 of 437 windows, LVS (signoff-13) | 0 router markers, DRC on 88 of 437 windows, LVS (signoff915-7) |
| Slew and capacitance | within Liberty's and the SDC's limits | pass (signoff-13) | pass (signoff915-7) |
| Clock-pin slew | at most 60 ps at TT | 35.8 ps (signoff-13) | 35.8 ps (signoff915-7) |
| Port register skew | sign-off: 5% of the period; plan: 30 ps | 50.4 ps against 56.8 (signoff-13); -31.3 to +50.1 ps from their mean, **misses the plan's 30 ps** (scripts/clock_tree_report.py; open in `signoff/pending`) | 50.4 ps against 54.6 (signoff915-7); -31.3 to +50.2 ps from their mean, misses the plan's 30 ps |
| Clock insertion | plan: 450 ps at SS (first 300 ps) | 440.8 ps mean at SS, no derate (scripts/clock_tree_report.py); sign-off's mean 434 ps at SS and 258 ps at FF | 441.0 ps, the same tree |
| SLVT share | at most 25% (plan: 10% at 880 MHz) | 0.21%, 94 of 45,258 cells (scripts/slvt_share.py) | 0.29%, 132 of 45,258 cells (scripts/slvt_share.py) |
| Idle power | at most 15% of full load | 5.6% at 1.136 ns with a blocked descriptor in every slot (1.044 against 18.712 mW of standard-cell power; estimate, scripts/idle_power.py) | 5.6% at 1.092 ns (1.084 against 19.471 mW; estimate, scripts/idle_power.py) |
| Static IR drop | within 2% per rail, fed from the bumps | 1.78% on the worst rail (signoff-13) | 1.81% on the worst rail (signoff915-7) |
| Power on the workload | reported | 69.9 mW, 55.2 mW of it in the SRAMs (estimate, signoff-13) | 71.4 mW, 56.2 mW of it in the SRAMs (estimate, signoff915-7) |
| Scan shift | every chain | 8 chains of 1,055 and 1,056 flops (scripts/scan_shift.py) | 8 chains of 1,055 and 1,056 flops (scripts/scan_shift.py) |
| ECO extent | at most 4% of instances touched, in all rounds | | 43 of 45,276 instances touched over both rounds (0.09%): round 1 43 (39 Vt swaps, 4 resized), round 2 none; every flop, SRAM, clock gate and tree buffer in place after each round (eco/check_eco.py); each round proved equal to the frozen netlist (sign-off's equiv and frozen checks) |
| Utilization | 54% at 1.2 to 1 | 53.9% at the floorplan, core 215.838 x 179.820 um, die 40,540 um2; 55.6% placed (signoff-13) | same outline |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (signoff-13, clean-9 at 46b3f1f) | SIGNOFF PASS, 30 checks (signoff915-7); round 1's database SIGNOFF PASS, 29 checks (signoff915-6) |

## Release

Release 1.3 is the tag `v1.3`, on the records of runs clean-6 to clean-9 (above). With sign-off's
release bars, on the same databases, run release-6 in clean-9's checkout at 1626d19:

    SIGNOFF PASS ifu: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS ifu_eco915_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS ifu_eco915: 31 passed; not applicable: antenna, levels, faults

Closed:

- function, coverage and mutants;
- setup and hold at every corner at both clocks, for each round's database;
- slew and clock-pin slew, IR drop from the bumps, DRC, LVS and routing;
- equivalence of each round, the ECO extent, idle power at both clocks, the plan's 450 ps of clock
  insertion, and the hold buffers;
- the hand-off views, rebuilt and compared at sign-off, the model check and the scan view.

DRC ran on 88 of the die's 437 windows, as sign-off draws them.

Open and weak:

- The registers on port paths miss the plan's 30 ps (above, `signoff/pending`).
- The model check's tolerance is wide on the inputs with the longest nets: 24.7 ps for `dp_ld1_addr[0]`,
  whose hold the model gives 6.2 ps under sign-off's.
- The database was built in stages across three commits in one folder (Status), not by one `make signoff`
  from an empty folder.

Releases 1.0 to 1.2 stay buildable from 622e63c, 6e93184 and a3dfb07.

## Hand-off

What a tile integration receives, for each database (`ifu` at 1.136 ns, `ifu_eco915` at 1.092 ns), is
listed with its size in *Integration notes*, Views.

- Committed in `views/ifu/` and `views/ifu_eco915/`: the timing models (late and early, SS and FF), the
  abstract LEF, the SDC of both modes and the scan view. `views/README.md` names each view's generator and
  the run that made it (clean-7 for the 880 MHz database, clean-8 for the 915 MHz one).
- Rebuilt by `make` and never committed: GDS, netlist and SPEF.

`make signoff` builds each database's views before its sign-off, whose `rebuilt` check compares the
committed ones with them. In clean-9 every committed view equalled its rebuild.

The model check (`make check-handoff`, run by `make signoff` for both databases) works as follows:

- It instantiates the models in a wrapper, and drives and loads the wrapper as the functional
  constraints say.
- It compares every port's setup and hold constraint, clock to output and the clock tree with the
  database's own timing at SS and FF.
- Each figure must lie within a tolerance derived from the models' construction.

In clean-9 all 2,878 figures of each database passed at both corners. The worst was `dp_ld1_addr[0]`'s
hold constraint, 6.17 ps under sign-off's at SS against a tolerance of 24.66 ps. The same input's setup
constraint was 5.60 ps over at FF, against 23.23 ps. It has the longest input net, which the lumped pin
load simplifies. In every other port group the worst figure was within 3.2 ps.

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
