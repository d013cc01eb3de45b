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

![assembled quad](runs/mte_quad_release_1_2.png)

The final database of the quad's fifth pass of release 1.2: the four
engine copies (N, FN, FS and S) beside the spine column and the 6 um
core-port strips.

The specification is in `doc/`: the Abadan-MTE plan, the Abadan-MTE
interface manual with every port and register, the Abadan-MTE floorplan
manual, the Abadan-MTE integration manual and the Abadan-MTE design
review. The table of runs and the records of the deciding runs are in
`runs/`.

## Status

Release 1.2 mends seven functional defects of the RTL (the Abadan-MTE
design review, Defects after layout): engine packets for the mesh held
other traffic while the mesh link was inactive, a register port transfer
could be acknowledged during a `clk` reset or made twice, a READ one
cycle behind another was rejected as busy, a NOTIFY could leave empty or
with what had not waited, the spine sent a flit and a credit in the
first cycle of `mesh_up` 0, a packet right behind the one that completed
its slot was not counted as stale, and the epoch could step at the
reset's assertion. Both levels were laid out again from synthesis (runs,
Release 1.2). The flow is that of release 1.0, with the engine's ECO
rounds holding slews to 250 ps, a third and fourth engine round on
slews alone, a
fanout limit of 64 on the engine, and the sign-off bound of 250 ps in
`constraints/signal_bounds.sdc`. The quad's placement holds the spine
outputs' allocation registers at the column's middle. Its ECO takes a
third timing round with a 40 ps margin, a slew round, a round that puts
the far registers of a clock leaf behind buffers of their own, and a
second slew round for the hold that this costs. The engine's figures
below come from the build of commit `fd014a4`, the quad's from the
build of commit `7f5fc76` (its fifth pass).

Release 1.2 (runs, Release 1.2: the mended RTL laid out again):

- The engine is signed off: its `signoff run` says `SIGNOFF PASS` with
  28 checks passed. Setup +0.6 ps at SS, hold +19.4 / +5.3 ps at SS / FF,
  no signal pin over 250 ps and no net over 64 loads, drop 0.30%, power
  55.43 mW in the workload at TT, 47,770 cells (34,088 synthesized),
  mutants 96.7% and 100%, coverage 99.5% of lines and 98.6% of branches
  (sign-off run again on the same build after the bench of `a952bfd` and
  after the spine change of `1fd3a8c`).
- The quad is signed off: its `signoff run` says `SIGNOFF PASS` with 29
  checks passed. Setup +3.4 ps at SS, hold +10.5 ps at FF, no signal pin
  over 250 ps, no register clock pin over 60 ps at TT, drc 0, lvs, ir
  1.20% VDD and 1.01% VSS, power 230.2 mW in the workload at TT, 34,419
  cells (21,728 synthesized), mutants 100% and 95% (survivor 90, proved),
  coverage 99.6% of lines and 98.8% of branches. The own checks pass on
  the same build (`make checks`, with `make cell-kinds` of commit
  `f4b70b8`): flat timing +0.6 ps setup at SS and +5.3 ps hold at FF in
  func, flat clock insertion 540.8 ps with 88.2 ps of skew, level drop
  1.45% VDD and 1.59% VSS.
- The bench passes in all twelve runs, each mended defect with a test
  that failed on the previous RTL; `make check-epoch` proves that the
  epoch steps only at the release of the reset.

Earlier releases: release 1.0 is commit `5473092` and release 1.1
(the engine's slew ECO on the released database) is commit `881f30a`.
Release 1.1's ECO (`eco/`, `mk/eco.mk`, `constraints/*_eco1.sdc`,
`signoff/*_eco1.toml`) builds at its own commit and is not part of the
build here, except that its slew round (`eco/slew_round.tcl`) is the
engine's third and fourth ECO round and the quad's fourth and sixth.

Closed:

- Both levels, laid out again from the mended RTL, are signed off: the
  engine with 28 checks and the quad with 29 (`SIGNOFF PASS`), with their
  figures in `runs/signoff.csv`, and every own check passes on the same
  build. `make signoff` from an empty build folder gives the same.
- The seven defects of the design review's Defects after layout are
  mended in the RTL, each covered by a bench test or, for the epoch, by
  `make check-epoch`; the changed rules were reviewed again (the design
  review, Review of the changed rules) and the plan, interface manual and
  integration manual state them.
- The specification, interface manual, floorplan manual, integration
  manual and review table, with every finding of the three reviews, of
  the layouts and of the defects found after layout, and the test or run
  that covers each.
- Two Murphi models of the protocol (`make model`), whose six
  counterexamples are written into the plan and covered by bench runs.
- The self-checking testbench with its reference model: the workload
  gives 1000 delivery flits per 1000 cycles each way. The quad's mutant
  survivors 28 and 107 of the mended RTL are caught by tests added for
  them; survivor 90 is proved unobservable by `make check-mutants`, as is
  the engine's survivor 16 (runs, Mutant survivors).
- Hand-off views of release 1.2 (`make handoff` on the signed-off
  build, 35 files) and of release 1.0 (at its commit): the GDS,
  LEF, netlist, SPEF (one typical extraction, written under each
  corner's name), SDC per mode and Liberty of both levels, the pin order
  and the flat timing reports (the Abadan-MTE integration manual,
  Hand-off views).

Open:

- `level-drop` in `signoff/pending`, a `tool:` row: sign-off's drop
  analysis gives each engine copy's whole current to the V6 stacks at the
  copy's centre line and cannot spread it over the copy's M6 supply pins,
  so it reads the quad's VSS drop low; `make check-level-drop` stands in
  (release 1.0: 1.53% VDD and 1.65% VSS with the engine's own drop;
  release 1.2's fifth pass: 1.45% and 1.59%, with sign-off reading the
  same 1.20% and 1.01% as before).
- The SRAM macros have one typical Liberty view each (derated by 10% in
  both directions), and the SPEF files are one extraction with the kit's
  typical rules, so the timing, power and drop figures that rest on them
  are estimates.
- The flow's ECO rounds time new cells without their routed wire
  (EST-0027): a hold cell of the engine's first round cost 47 ps of setup
  until the second round, and two slew rounds of release 1.1's kind were
  needed after them (runs, Release 1.2).

## Targets

Every figure below comes from the builds that Status names, the engine's
of commit `fd014a4` and the quad's fifth pass of commit `7f5fc76` (runs,
Release 1.2). The figures of releases 1.0 and 1.1 are in their run
records (runs, Closing run and Release 1.1).

| target | specification | measured | run |
|---|---|---|---|
| main clock | 889 ps | engine +0.6 ps setup at SS in sign-off, quad +3.4 ps, flat +0.6 ps in func | sign-off runs and `make check-flat` |
| hold at SS and FF | 8 ps uncertainty | engine +19.4 / +5.3 ps in sign-off, quad +30.2 / +10.5 ps, flat +19.4 / +5.3 ps in func | sign-off runs and `make check-flat` |
| register clock | 5 ns, asynchronous | quad port skew 1.2 ps at SS in sign-off; flat insertion 69.1 ps, skew 2.6 ps | quad sign-off run and `make check-clock` |
| throughput | one flit per cycle each way | 1000 delivery flits per 1000 cycles (`FIGURE flits_per_kcycle`) | bench `test=workload` in both sign-off runs |
| engine to engine through the spine | at most 4 cycles | 3 cycles, all 32 pairs and VCs | `make check-latency` |
| engine cells | 26,000 estimated | 34,088 synthesized, 47,770 routed | engine sign-off run |
| spine cells | 14,000 estimated | 21,728 synthesized in the quad's top level, 34,419 routed with its clock tree, repeaters, hold and ECO cells | quad sign-off run and `make cell-kinds` |
| fanout | none in the kit or the specification; 64 on the engine (`set_max_fanout` in its constraints) | engine at most 64 | engine sign-off run |
| SRAM macros | 44 | 44 (11 per engine) | `make cell-kinds` |
| partition utilization at the start | 53% | 52.8% at the floorplan, 61.5% after routing | engine floorplan log and `make check-figures-mte_engine` |
| outline | fixed at RTL freeze | engine 160.704 x 139.272 um (22,381.6 um2, goal at most 22,382), quad 376.704 x 284.04 um (106,999.0 um2, goal at most 107,000) | both sign-off runs |
| plain channels | under 10 um | 4.344 um | `make check-figures-mte_quad` |
| SLVT share | at most 28% | engine 5.2% of 47,770 cells, quad 7.0% of 34,419 | `make check-figures` |
| scan | every flop, chains inside each partition | 11 chains of 700 to 701 flops per engine (7,705 flops); 12 chains of 693 to 694 flops and one of 91 in the quad's top level (8,414 flops); shift simulation passes through all 57 quad chains (39,234 flops) | `make check-scan` |
| clock insertion | at most 595 ps, skew 100 ps | flat insertion 540.8 ps, skew 88.2 ps | `make check-clock` |
| signal slew | 320 ps (kit); 250 ps on both levels (`constraints/signal_bounds.sdc`) | engine 249.7 ps at SS, quad 249.6 ps at FF (the worst pins of sign-off's electrical check) | both sign-off runs |
| static IR drop | 2% per rail: 0.4% engine, 1.6% quad | engine 0.30% VDD, 0.28% VSS; quad 1.20% VDD, 1.01% VSS with each engine's current lumped on its centre line; spread over the engines' M6 supply pins as their cells draw it, quad 1.15% VDD and 1.31% VSS there, 1.45% and 1.59% with the engine's own | both sign-off runs and `make check-level-drop` |
| power | | engine 55.43 mW, quad with its four engines 230.2 mW, in the workload at TT | both sign-off runs |
| mutants | 85% | engine 96.7% and 100% (survivor 16, proved), quad 100% and 95% (survivor 90, proved) | both sign-off runs and `make check-mutants` |
| coverage | 90% lines and branches | engine 99.5% and 98.6%, quad 99.6% and 98.8% | both sign-off runs |

## Release

Release 1.2's design and flow sources are those of commit `7f5fc76`.
The commits after it add the run records and documents, the cell-kinds
check's stage list and kind for the clock leaf buffers (`f4b70b8`) and
the content stamps' wait for a built file (`2d19c72`); none changes a
stage's script or its database. The engine
was laid out from an empty
build folder with the RTL of commit `499a0aa` and the flow of commit
`fd014a4`, and its `signoff run` gave `SIGNOFF PASS` (28 checks) with
the recorded figures, again on the RTL and bench of `a952bfd` and on the
spine RTL of `1fd3a8c`. The quad's fifth pass is the spine RTL of
`1fd3a8c` and the flow of `7f5fc76`, with its sixth ECO round final, and
its `signoff run --record` gave `SIGNOFF PASS` with 29 checks. On the
same build, with the pending list of `050c872`, `signoff run --release`
gave `SIGNOFF PASS` on both levels (engine 29, quad 30 checks), each
including the comparison with `runs/signoff.csv`. In a clean clone of
commit `2d19c72` with an empty build folder, `make signoff` rebuilt both
levels, whose final databases equal those of the kept build byte for
byte, gave `SIGNOFF PASS` on the engine (28 checks) and the quad (29),
the comparison with `runs/signoff.csv` included, and every own check
passed (runs, Release 1.2, make signoff from an empty build folder).
The `lock` check was not applicable in that clone's location, which has
no locked limits beside it.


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
Icarus Verilog, KLayout, SymbiYosys (`sby`) with Yices and ABC for the
mutant and epoch proofs, the ASAP7 platform under `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. `make model`
installs the Debian package `rumur` when it is missing.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants` on the quad and `lock,design,bench` on the engine, the engine's flow through global placement with the floorplan check, `signoff run --early` on both levels, the mutant proofs with their cases (`make check-mutants check-mutants-case`), and the proof that the epoch steps only at the release of the reset with its case (`make check-epoch check-epoch-case`) |
| `make mte_engine-repair`, `make mte_quad-repair` | a level through placement and repair; any stage alone as `LEVEL-STAGE`, or again from the previous database as `redo-LEVEL-STAGE` |
| `make mte_engine-abstract` | the engine's LEF and Liberty views for the quad |
| `make signoff` | both levels to GDS and their views, `signoff run` on the engine and then the quad (each redone only when what it reads has changed), then `make checks`; it fails if a verdict is neither PASS nor OPEN or a check fails. `SIGNOFF_RECORD=--record` writes the runs' figures into `runs/signoff.csv` |
| `make checks` | the project's own checks on what the flow has built: scan shift through every chain, four-state reset, spine latency, placement figures, clock insertion and skew, flat timing, the quad's sign-off feed points against its bumps, pin order, the drop at the engines' pins, the cell kinds, the proofs that two mutant survivors are unobservable and the epoch's reset proof |
| `make check-cases` | each own check run on its bad input in `tests/cases`, which it must fail |
| `make handoff` | the hand-off views of both levels into `build/handoff`, with a manifest |
| `make pin-order`, `make flat-reports`, `make cell-kinds` | the pin order files, the flat timing reports and the table of cells by kind and stage |
| `make model` | the two Murphi models of the protocol (outside CI, about nine minutes) |

Build results go to `build/`, which may be a link to a kept folder. A
stage is redone when the content of one of its sources changes. Every
flow run takes eight threads (`FLOW_THREADS`), since placement and
routing repeat exactly only at a fixed thread count.
