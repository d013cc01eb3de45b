# Abadan-MTE

Abadan-MTE is the message transfer quad of a many-core processor, built
in ASAP7 for a 1.125 GHz main clock (889 ps). Four copies of one hardened
engine partition (`mte_engine`) move data between tile stores by
descriptor, over two virtual channels with credits, through a five-port
spine switch that also joins the 128-bit mesh port. Each engine holds a
16 KiB message store in eight banks, a 128-entry descriptor ring, 16
receive rings, 16 destination entries and a completion queue, 11 SRAM
macros in all, so the quad holds 44. The top level (`mte_quad`) holds the
spine, the register port on its own 200 MHz clock, and the clock, reset
and scan distribution.

![assembled quad](runs/mte_quad_assembled.png)

The routed quad of the closing run: the four engine copies (N, FN, FS and
S, each with its eight store banks, two descriptor ring halves and
completion queue, and a red bar on its core-port edge) beside the spine
column and the 6 um core-port strips, with the quad's M7 signal wiring and
M9 supply straps.

The specification is in `doc/`: the Abadan-MTE plan, the Abadan-MTE
interface manual with every port and register, the Abadan-MTE floorplan
manual, the Abadan-MTE integration manual and the Abadan-MTE design
review. The table of runs and the records of the deciding runs are in
`runs/`.

## Status

Release 1.1 is release 1.0 with the engine's slew ECO. The engine held
signal slews to the kit's 320 ps (307.2 ps at SS), where the quad held
250 ps, and a 300 ps edge is timed at the end of the kit's tables and
takes a third of the period. An ECO on the engine's released database
splits its high-fanout placement buffers by place, sizes up or buffers
its long, weakly driven nets, and repairs hold where its extracted
report asks (runs, Release 1.1: slew ECO on the engine). The released
RTL, flow and sign-off configurations are unchanged, and `make` still
builds release 1.0 first; the ECO is `eco/slew_round.tcl` on its final
database, with its own constraints (`constraints/mte_engine_eco1.sdc`,
`constraints/mte_quad_eco1.sdc`) and sign-off configurations
(`signoff/mte_engine_eco1.toml`, `signoff/mte_quad_eco1.toml`), each with
a `[frozen]` table against the released database.

Release 1.1 (runs, Release 1.1: slew ECO on the engine):

- `signoff run` on `mte_engine_eco1` says `SIGNOFF PASS` with 29 checks
  passed, `frozen` included (logic, ports, pins, pin order, outline and
  clock tree as released): worst slew 242.8 ps at SS against the ECO's
  250 ps (307.2 ps in 1.0), largest fanout 64 against the ECO's limit of
  64 (120), setup +2.6 ps, hold +28.6 / +8.9 ps at SS / FF. The ECO added
  249 buffers and 75 hold cells, resized 49 drivers, moved 32 cells by
  at most 0.92 um and routed 616 nets again.
- `signoff run` on `mte_quad_eco1`, the released quad with the ECO's
  engine and its run as the engine report, passed 29 checks (the 250 ps
  bound on the quad included: worst 244.9 ps; setup +10.7 ps, hold
  +33.8 / +13.3 ps at SS / FF, power 229.4 mW with the four engines) and
  failed `frozen`, which refuses a start that equals the final layout. The ECO leaves the
  quad's database as released, so that row stands in `signoff/pending` as
  a `tool:` row, and `make check-eco1-quad-database` stands in for it
  (the quad's database byte for byte the released one). The row was
  added while the whole run ran, so that run reads `SIGNOFF FAIL`; a run
  of `frozen` alone with the row reads `OPEN`. The quad of release 1.1 is
  therefore not signed off.
- Every own check passes on the ECO's build: flat timing across both
  levels at SS and FF in both modes (func: setup +2.7 ps, hold +28.5 /
  +8.9 ps; shift: hold +32.1 / +8.9 ps), scan shift through all 57
  chains, four-state reset, spine latency, clock insertion and skew
  across the quad (532.8 ps, 86.3 ps), pin order, the drop at the
  engines' pins (1.53% VDD, 1.65% VSS) and cell kinds, with the ECO's
  two rounds in the engine's table. The quad's ECO rounds were not run
  again, since flat timing did not ask for them.

Release 1.0:

The RTL is frozen at commit `acfa11e` (the plan, RTL freeze), and the
outline of both levels with it. The figures below come from the closing
run (runs, Closing run): `make signoff` from a clean clone of commit
`ad5ac78` with an empty build folder, which rebuilt both levels from RTL to
GDS and views and ran `signoff run` on each and every own check. On a
new machine with signoff 1.6d, the same `make signoff` in a clean clone
of `5473092` (the same flow and design sources) gave the same figures,
with the engine's run at 29 checks and the quad's at 30, since the
record check now compares `runs/signoff.csv` (runs, Closing run, Rebuild
with signoff 1.6d).

Closed:

- Both levels are signed off. The engine's `signoff run` says
  `SIGNOFF PASS` with 28 checks passed, and the quad's, with the engine's
  run as its engine report, `SIGNOFF PASS` with 29 checks passed,
  the outline goals of both levels included.
- Every own check passes: scan shift through every chain of the engine
  and of the quad (57 chains, 39,188 flops), four-state reset, spine
  latency (3 cycles), SLVT share and utilization, the quad's channels,
  clock insertion and skew across the quad, flat timing across both
  levels in both modes, the sign-off feed points against the bumps, the
  pin order of both levels, the quad's drop at the engines' M6 pins, and
  the cell kinds of every stage.
- Flat timing across both levels closes at both corners: the quad's ECO
  rounds take each engine input's hold target from flat timing of their
  own database (runs, Quad fifth pass).
- The specification, interface manual, floorplan manual, integration
  manual and review table, with every finding of both reviews and of the
  layouts and the test or run that covers it.
- Two Murphi models of the protocol (`make model`), whose six
  counterexamples are written into the plan and covered by bench runs.
- The full RTL of both levels: thirteen engine units behind SRAM, clock gate
  and synchronizer wrappers, the spine and the register port, with
  `TXN_COUNT` set to 16 from trial synthesis.
- The self-checking testbench with its reference model: the workload gives
  1000 delivery flits per 1000 cycles each way, and coverage is 99.6% of
  lines and 98.9% of branches. Mutants: engine 29 of 30
  and 20 of 20, quad 30 of 30 and 19 of 20, against 85%. The two
  survivors are proved unobservable by `make check-mutants` (runs, Mutant
  survivors, commit `8ec884a`): the engine's survivor 16 inverts a descriptor bit whose
  forward cone of 907 nets reaches no port, and the quad's survivor 90
  differs only on a push while eight acknowledgements are owed, which
  k-induction shows the engine never makes. Sign-off still counts them as
  survivors, since no bench test can see them.
- Hand-off: `make handoff` writes the GDS, LEF, netlist, SPEF (one typical
  extraction, written under each corner's name),
  SDC per mode and Liberty of both levels, the pin order and the flat
  timing reports with the joined parasitics (the Abadan-MTE integration
  manual, Hand-off views).

Open:

- `level-drop` in `signoff/pending`, a `tool:` row: sign-off's drop
  analysis gives each engine copy's whole current to the V6 stacks at the
  copy's centre line and cannot spread it over the copy's M6 supply pins.
  Its figures (quad 1.20% VDD, 1.00% VSS) therefore read the quad's VSS
  drop low. The project's `make check-level-drop` stands in, with each
  copy's current where the engine's cells draw it: 1.15% VDD and 1.31%
  VSS at the engines' pins, 1.53% and 1.65% with the engine's own drop,
  against 2% per rail (closing run). Tried again with signoff 1.6d: its
  drop analysis still sets each copy's whole power on the engine
  instance and reads the same figures.
- The SRAM macros have one typical Liberty view each (derated by 10% in
  both directions), so the timing, power and drop figures that rest on
  them are estimates.
- The quad's ECO rounds estimate the hold that a delay cell gives at an
  engine input on the engine's view, whose lumped input load makes the
  estimate too high. The second round closes most of the gap, and flat
  hold at FF reads +3.3 ps against a target of 5 ps (runs, Quad fifth
  pass).
- In release 1.0, the engine's worst signal slew is 307.2 ps at SS
  against the kit's 320 ps; release 1.1 brings it to 242.8 ps under a
  bound of 250 ps.
- Release 1.1's first ECO round needs all four attempts that
  `flow/eco_route.sh` allows: its detailed route stops on DRT-1231 at
  three register pins in turn, one of which has no changed cell beside
  it, and passes once their nets are taken out with them (runs, Release
  1.1). The cause in the router was not found.
- `mte_quad_eco1:frozen` in `signoff/pending`, a `tool:` row: sign-off's
  frozen check cannot judge a database that the ECO leaves unchanged
  (Status, release 1.1), so release 1.1's quad run is `SIGNOFF OPEN`
  and not signed off, and `signoff run --release` was not run on it.
- `make handoff` never rebuilds a flow output that is out of date, so the
  flow is brought up to date first (`make views`).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| main clock | 889 ps | 1.1: engine +2.6 ps setup at SS in sign-off; quad +10.7 ps in sign-off; flat across both levels +2.7 ps. 1.0: engine +2.5, quad +10.7, flat +2.5 ps | release 1.1 run; closing run |
| hold at SS and FF | 8 ps uncertainty | 1.1: engine +28.6 / +8.9 ps in sign-off; quad +13.3 ps at FF in sign-off; flat +28.5 / +8.9 ps in func, +32.1 / +8.9 ps in shift. 1.0: engine +23.8 / +5.6, quad +33.8 / +13.3, flat +23.7 / +3.3 ps in func, +31.2 / +5.6 ps in shift | release 1.1 run; closing run |
| register clock | 5 ns, asynchronous | quad tree, port skew 1.5 ps in sign-off; flat insertion 70.4 ps, skew 2.9 ps | closing run |
| throughput | one flit per cycle each way | 1000 delivery flits per 1000 cycles (`FIGURE flits_per_kcycle`) | bench `test=workload`, in both sign-off runs of the closing run |
| engine to engine through the spine | at most 4 cycles | 3 cycles, all 32 pairs and VCs | `make check-latency`, closing run |
| engine cells | 26,000 estimated | 33,543 synthesized; 46,487 routed in 1.0, 46,811 in 1.1 (249 ECO slew buffers, 75 hold cells) | closing run (engine fifth pass); release 1.1 run |
| spine cells | 14,000 estimated | 21,814 synthesized in the quad's top level, 34,549 routed with its clock tree, repeaters, hold and ECO cells (runs, Cell kinds) | closing run (quad fifth pass) |
| fanout | none in the kit or the specification; 64 in release 1.1 (`set_max_fanout` of the engine's ECO constraints) | engine 64 after the ECO (120 in 1.0) | release 1.1 run |
| SRAM macros | 44 | 44 (11 per engine) | |
| partition utilization at the start | 53% | 52.6% at the floorplan, 61.1% after routing | closing run |
| outline | fixed at RTL freeze | engine 160.704 x 139.272 um (22,381.6 um2, goal at most 22,382), quad 376.704 x 284.04 um (106,999.0 um2, goal at most 107,000) | both sign-off runs of the closing run |
| plain channels | under 10 um | 4.344 um | `make check-figures-mte_quad`, closing run |
| SLVT share | at most 28% | engine 4.7%, quad 4.6% | `make check-figures`, closing run |
| scan | every flop, chains inside each partition | 11 chains of 700 to 701 flops per engine, 12 of 690 to 691 and one of 89 in the quad; shift simulation passes through all 57 quad chains (39,188 flops) | `make check-scan`, closing run |
| clock insertion | at most 595 ps, skew 100 ps | flat across the quad: insertion 532.6 ps, skew 86.2 ps | `make check-clock`, closing run |
| signal slew | 320 ps (kit); 250 ps in release 1.1 (`set_max_transition` of the ECO's constraints) | 1.1: engine 242.8 ps, quad 244.9 ps at SS. 1.0: engine 307.2 ps, quad 244.9 ps | release 1.1 run; closing run |
| static IR drop | 2% per rail: 0.4% engine, 1.6% quad | engine 0.38% VDD, 0.34% VSS; quad 1.20% VDD, 1.00% VSS with each engine's current lumped on its centre line; spread over the engines' M6 supply pins as their cells draw it, quad 1.15% VDD and 1.31% VSS there, 1.53% and 1.65% with the engine's own | both sign-off runs and `make check-level-drop`, closing run |
| power | | 1.1: engine 55.24 mW, quad with its four engines 229.4 mW. 1.0: 55.2 and 229.4 mW; in the workload at TT | release 1.1 run; closing run |
| mutants | 85% | engine 96.7% and 100%, quad 100% and 95% (one survivor each, proved unobservable by `make check-mutants`) | both sign-off runs of the closing run; the proofs in runs, Mutant survivors |
| coverage | 90% lines and branches | quad 99.6% and 98.9%, engine 99.5% and 98.8% | both sign-off runs of the closing run |

## Release

Release 1.0 is commit `5473092`, whose flow and design sources are
those of the closing run (`ad5ac78`); the commits before it add the run
records, documents and the pending list. The commits after it add the
mutant proofs (`formal/`, `make check-mutants`), the record of the
engine slew trial and that of the rebuild with signoff 1.6d, and bring
the `level-drop` row's reason up to date; none changes a design source or
a flow stage. In the
clone of the closing run, with this pending list, `signoff run --release` gave `SIGNOFF PASS` on both levels:
the engine with 29 checks passed and the quad with 30, each including the
comparison with `runs/signoff.csv` (runs, Closing run). The pending list
keeps one row open, `level-drop`, which names a limit of the sign-off
command rather than a miss of the design (Status, Open). `make handoff`
in the same clone wrote the 34 hand-off files. With signoff 1.6d, `signoff run --release` on the rebuild of
`5473092`, with the pending list of `54a04ea`, again gave `SIGNOFF PASS`
on both levels (engine 29, quad 30; runs, Closing run, Rebuild with
signoff 1.6d).

Release 1.1's flow and design sources are those of commit `7a358a5`:
the ECO round (`eco/`), its make targets (`mk/eco.mk`), the ECO's
constraints and the two sign-off configurations. Commit `2186489` copies
the quad's released database in place of a link, adds
`make check-eco1-quad-database` and the `tool:` row, and adds the run
record, the recorded figures and the documents. In the build
of its record, release 1.0 was rebuilt from an empty folder and its
engine run gave `SIGNOFF PASS` (29 checks) with the recorded figures;
the ECO then ran on it. `signoff run` on `mte_engine_eco1` gave
`SIGNOFF PASS` (29 checks) and recorded its figures; `signoff run --release` on it then gave `SIGNOFF PASS` with 30 checks, the comparison with `runs/signoff.csv` included.
The quad's run of release 1.1 reads `SIGNOFF FAIL` on `frozen` alone
(Status), so `signoff run --release` was not run on `mte_quad_eco1`.
`make eco1-handoff` wrote the 36 hand-off files of release 1.1.

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per
stage with a saved database, driven by make. It needs the tools of the
machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, SymbiYosys (`sby`) with Yices for the mutant
proofs, the ASAP7 platform under `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. `make model`
installs the Debian package `rumur` when it is missing.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants` on the quad and `lock,design,bench` on the engine, the engine's flow through global placement with the floorplan check, `signoff run --early` on both levels, and the mutant proofs with their cases (`make check-mutants check-mutants-case`) |
| `make mte_engine-repair`, `make mte_quad-repair` | a level through placement and repair; any stage alone as `LEVEL-STAGE`, or again from the previous database as `redo-LEVEL-STAGE` |
| `make mte_engine-abstract` | the engine's LEF and Liberty views for the quad |
| `make signoff` | both levels to GDS and their views, `signoff run` on the engine and then the quad (each redone only when what it reads has changed), then `make checks`; it fails if a verdict is neither PASS nor OPEN or a check fails. `SIGNOFF_RECORD=--record` writes the runs' figures into `runs/signoff.csv` |
| `make checks` | the project's own checks on what the flow has built: scan shift through every chain, four-state reset, spine latency, placement figures, clock insertion and skew, flat timing, the quad's sign-off feed points against its bumps, pin order, the drop at the engines' pins, the cell kinds and the proofs that the two mutant survivors are unobservable |
| `make check-cases` | each own check run on its bad input in `tests/cases`, which it must fail |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest |
| `make pin-order`, `make flat-reports`, `make cell-kinds` | the pin order files, the flat timing reports and the table of cells by kind and stage |
| `make model` | the two Murphi models of the protocol (outside CI, about nine minutes) |
| `make eco1` | release 1.1: the engine's slew ECO on its released final database (two rounds, fill, parasitics, GDS, views) and the released quad streamed again with the new engine, under `build/eco1` |
| `make signoff-eco1` | release 1.1: `signoff run` on `mte_engine_eco1` and then `mte_quad_eco1`, and the own checks on the ECO's build (`make eco1-checks`) |
| `make eco1-handoff` | the hand-off views of release 1.1 into `build/eco1/handoff`, with the ECO's constraint files |

Build results go to `build/`, which may be a link to a kept folder. A
stage is redone when the content of one of its sources changes. Every
flow run takes eight threads (`FLOW_THREADS`), since placement and
routing repeat exactly only at a fixed thread count.
