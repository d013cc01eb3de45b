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

![engine routed](runs/mte_engine_fourth_pass.png)

![quad routed](runs/mte_quad_fourth_pass.png)

The specification is in `doc/`: the Abadan-MTE plan, the Abadan-MTE
interface manual with every port and register, the Abadan-MTE floorplan
manual and the Abadan-MTE design review. The table of runs and the
records of the deciding runs are in `runs/`.

## Status

The RTL is frozen at commit `acfa11e` (the plan, RTL freeze), with the
outline of both levels. Both levels are signed off: the engine's whole
`signoff run` says `SIGNOFF PASS` with 28 checks passed (runs, Engine
fifth pass), and the quad's, with the engine's run as its engine report,
`SIGNOFF PASS` with 29 checks passed (runs, Quad fourth pass). The
engine's figures come from its fifth pass, built with the flow of commit
`92d090c`; the quad's from the second run of its fourth pass, with the
flow of commit `67e6f05`; the flat figures from the joined parasitics of
these two layouts. The engine rebuilt from an empty folder in a clean
clone gives the same netlist, reports and Liberty views byte for byte.
The picture is the engine's routed layout of its fourth pass, which its
fifth pass changes only in one register's clock pin and 32 routed nets;
the quad's is `runs/mte_quad_fourth_pass.png`.

Closed:

- The specification, interface manual, floorplan manual and review table,
  with every finding of both reviews and the test or run that covers it.
- Two Murphi models of the protocol (`make model`), whose six
  counterexamples are written into the plan and covered by bench runs.
- The full RTL of both levels: thirteen engine units behind SRAM, clock gate
  and synchronizer wrappers, the spine and the register port, with
  `TXN_COUNT` set to 16 from trial synthesis.
- The self-checking testbench with its reference model: twelve runs pass,
  the workload gives 1000 delivery flits per 1000 cycles each way, and
  coverage is 99.5% of lines and 98.8% of branches. Mutants: engine 29 of
  30 and 20 of 20, quad 30 of 30 and 19 of 20. The engine's survivor 16
  inverts a descriptor bit that the plan ignores and that cannot be read
  back; the quad's survivor 90 is an owed-acknowledgement age compare that
  looks equivalent and stays open.
- The engine from RTL to GDS and its hand-off views (abstract LEF, Liberty
  at SS, TT and FF each from a run of its own, netlist, SPEF, SDC), with
  two scripted ECO rounds: 0 router violations, +2.5 ps setup at SS and
  +5.6 ps hold at FF, port register skew 29.4 ps against 44.45 ps, worst
  register clock slew 27.2 ps at TT against 60 ps, static drop 0.38%
  against 0.4%; whole `signoff run`: `SIGNOFF PASS`.
- The quad from RTL to GDS and views on the engine's fifth pass: 0 router
  violations, +14.4 ps setup at SS and +14.5 ps hold at FF, no slew or
  load over its limit, port skew 13.0 ps, static drop 1.20% on VDD and
  1.00% on VSS against 1.6%, DRC 0 and LVS clean; whole `signoff run`:
  `SIGNOFF PASS`.
- `make signoff` from a clean clone with an empty build folder (commit
  `12ce0b3`, its engine stages begun on `92d090c` and `67e6f05` with the
  same engine inputs): both levels `SIGNOFF PASS`, and every own check
  passes but flat timing in func mode (runs, Quad fourth pass, make
  signoff from a clean clone): scan shift through the engine's 11 chains
  and all 57 quad chains (39,188 flops), four-state reset, spine latency
  (3 cycles), SLVT share and utilization, the quad's channels (4.344 um),
  clock insertion and skew across the quad (541.8 ps and 92.7 ps against
  595 and 100 ps), flat shift mode (hold +1.8 ps at FF) and the sign-off
  feed points against the bumps.
- Earlier, the own checks on the third pass's layouts: scan shift through the
  engine's 11 chains and through all 57 chains of the quad with the engine
  copies (39,188 flops), four-state reset, spine latency (3 cycles), SLVT
  share and utilization of both levels, the quad's channels, clock
  insertion and skew across the quad (543.3 ps and 96.5 ps against 595
  and 100 ps), and the quad's sign-off feed points against its bumps. On
  the fourth pass, flat timing in shift mode passes (hold +1.8 ps at FF).

Open:

- Flat timing across both levels, func mode: hold -6.6 ps at FF on
  engine inputs from the quad's core ports (`core_req_valid`,
  `core_rsp_ready`) where the quad's ECO rounds kept further delay cells
  out for lack of setup slack; setup +2.5 ps and hold +23.7 ps at SS pass
  (`check-flat`). The engine's timing views carry no on-chip variation
  (`write_timing_model` ignores the derates) and give each input a lumped
  load, so the quad's own analysis reads these inputs better than flat
  timing does (runs, Quad fourth pass).

## Targets

| target | specification | measured | run |
|---|---|---|---|
| main clock | 889 ps | engine +2.5 ps setup at SS in sign-off (5% OCV, 25 ps uncertainty, extracted); quad +14.4 ps in sign-off; flat across both levels +2.5 ps | engine fifth pass (`92d090c`), quad fourth pass (`67e6f05`) |
| hold at SS and FF | 8 ps uncertainty | engine +23.8 / +5.6 ps in sign-off; quad +29.0 / +14.5 ps in sign-off; flat +23.7 / -6.6 ps in func mode, +31.2 / +1.8 ps in shift | same |
| register clock | 5 ns, asynchronous | quad tree, port skew 1.3 ps in sign-off; flat insertion 69.9 ps, skew 2.5 ps | quad fourth pass |
| throughput | one flit per cycle each way | 1000 delivery flits per 1000 cycles (`FIGURE flits_per_kcycle`) | bench `test=workload`, in both sign-off runs |
| engine to engine through the spine | at most 4 cycles | 3 cycles, all 32 pairs and VCs | `make check-latency` in `make signoff` |
| engine cells | 26,000 estimated | 33,543 synthesized, 46,487 routed | engine fifth pass |
| spine cells | 14,000 estimated | 21,818 synthesized in the quad's top level, 33,647 routed with its clock tree, hold, input delay and ECO buffers | quad fourth pass |
| SRAM macros | 44 | 44 (11 per engine) | |
| partition utilization at the start | 53% | 52.6% at the floorplan, 61.1% after routing | engine fourth pass |
| plain channels | under 10 um | 4.344 um | `make check-figures-mte_quad`, quad third pass |
| SLVT share | at most 28% | engine 4.7%, quad 4.7% | engine fifth and quad fourth pass reports |
| scan | every flop, chains inside each partition | 11 chains of 700 to 701 flops per engine, 12 of 690 to 691 and one of 89 in the quad; shift simulation passes through all 57 quad chains (39,188 flops) | `make check-scan` in `make signoff` |
| clock insertion | at most 595 ps, skew 100 ps | flat across the quad: insertion 541.8 ps, skew 92.7 ps | `make check-clock` in `make signoff`, fourth pass |
| static IR drop | 0.4% engine, 1.6% quad | engine 0.38% VDD, 0.34% VSS; quad 1.20% VDD, 1.00% VSS, with each engine's current lumped on its centre line | both sign-off runs |
| power | | engine 55.2 mW, quad with its four engines 229.3 mW, in the workload at TT | both sign-off runs |
| mutants | 85% | engine 96.7% and 100%, quad 100% and 95% | both sign-off runs |
| coverage | 90% lines and branches | 99.5%, 98.8% | both sign-off runs |

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per
stage with a saved database, driven by make. It needs the tools of the
machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. `make model`
installs the Debian package `rumur` when it is missing.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run --only lock,design,bench,coverage,mutants` on the quad and `lock,design,bench` on the engine, the engine's flow through global placement with the floorplan check, and `signoff run --early` on both levels |
| `make mte_engine-repair`, `make mte_quad-repair` | a level through placement and repair; any stage alone as `LEVEL-STAGE`, or again from the previous database as `redo-LEVEL-STAGE` |
| `make mte_engine-abstract` | the engine's LEF and Liberty views for the quad |
| `make signoff` | both levels to GDS and their views, `signoff run` on the engine and then the quad (each redone only when what it reads has changed), then `make checks`; it fails if a verdict is neither PASS nor OPEN or a check fails |
| `make checks` | the project's own checks on what the flow has built: scan shift through every chain, four-state reset, spine latency, placement figures, clock insertion and skew, flat timing, and the quad's sign-off feed points against its bumps |
| `make check-cases` | each own check run on its bad input in `tests/cases`, which it must fail |
| `make model` | the two Murphi models of the protocol (outside CI, about nine minutes) |

Build results go to `build/`, which may be a link to a kept folder. A
stage is redone when the content of one of its sources changes. Every
flow run takes eight threads (`FLOW_THREADS`), since placement and
routing repeat exactly only at a fixed thread count.
