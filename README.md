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

![engine routed](runs/mte_engine_final.png)

The specification is in `doc/`: the Abadan-MTE plan, the Abadan-MTE
interface manual with every port and register, the Abadan-MTE floorplan
manual and the Abadan-MTE design review. The table of runs and the
records of the deciding runs are in `runs/`.

## Status

The RTL is frozen at commit `acfa11e` (the plan, RTL freeze), with the
outline of both levels. Nothing is signed off yet. The engine's current
figures come from its third pass, built by the flow of commit `2795e1f`
to its views and run through `signoff run --only
clocks,ir,slack,electrical` (runs, Engine third pass); its fill, GDS and
the other checks were not run on that pass. The engine's second pass,
built by the flow of commit `dc1bf86` to GDS and views, ran the whole
`signoff run` (`SIGNOFF OPEN`, 25 checks passed). The quad's figures come
from its run on commit `4b4dac9` with the layer setting of `eacb2af`,
through detailed route, and from its second pass on the engine's
second-pass views (runs, Quad second pass), which reached detailed route
and stopped in its first ECO round; its third pass on the engine's
third-pass views, with the flow of `2795e1f`, reached global route
(clock tree -22.8 ps setup at SS; global route +0.3 ps setup at SS and
+15.0 ps hold at FF); its detailed route, ECO rounds, GDS and sign-off run
are still to come. Flat figures come from the joined parasitics
of commit `dc1bf86`. The picture is the engine's filled layout of its
second pass.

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
  two scripted ECO rounds, on its second pass (flow of `dc1bf86`):
  detailed route with 0 violations, +0.1 ps setup at SS and +5.4 ps hold
  at FF in sign-off. That pass's whole sign-off run passed 25 checks, among them slack, electrical, routing, DRC, LVS, equivalence,
  gate-level simulation, crossings, power and mutants, and clock slew
  (37.1 ps at TT against 60 ps).
- The own checks: scan shift through the engine's 11 chains and through
  all 57 chains of the quad with the engine copies, SLVT share,
  utilization and channels at both levels, four-state reset and spine
  latency on the RTL, and the quad's sign-off feed points against its
  bumps. The flat checks now read both levels' parasitics as one file and
  fail when they are missing (runs, Flat checks without the engines'
  parasitics).

Open:

- Engine setup: -29.8 ps at SS on 29 of 13,880 endpoints on the third
  pass (second pass +0.06 ps), on a path launched from a late clock leaf
  (`signoff/pending`, `mte_engine:slack`).
- Engine port register skew: 51.6 ps at SS against 44.45 ps on 61 of 727
  port registers on the third pass (second pass 46.7 ps on 8). Leaves
  raised by the placement estimate came late again after routing, the
  responder's read data registers 50 ps after the mean
  (`mte_engine:clocks`). The engine's flops spread from 256 to 340 ps at
  SS after routing, against the plan's 40 ps inside an engine.
- The engine's static drop now passes: 0.31% on VDD and 0.28% on VSS
  against 0.4% (third pass; second pass 0.50% on VSS), with no cell in
  the channel between the ring macros.
- The quad: its earlier run reached detailed route with 0 violations at
  -61.8 ps setup, on select nets of the spine whose extracted slew was
  277 ps where the global route's estimate gave about 30 ps. The ECO
  rounds now bound the quad's slews at 150 ps and route again past
  DRT-1231. The quad's final database, GDS, views and sign-off run, and
  `make signoff` end to end, are still to come.
- Across the quad, on the second pass's routed quad before its ECO with
  the engine's second pass: clock insertion 546.1 ps and skew 81.6 ps
  pass; flat setup -47.6 ps at SS and hold -27.1 ps at FF fail
  (`signoff/pending`, `check-flat`). The second pass's first ECO round put
  1,970 buffers on slews over 150 ps, and its incremental global route
  had not ended when the session's time ran out.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| main clock | 889 ps | engine -29.8 ps setup at SS in sign-off on the third pass (+0.06 ps on the second; 5% OCV, 25 ps uncertainty, extracted); quad -61.8 ps after detailed route, before an ECO; flat -61.8 ps | engine `2795e1f` (third pass), `dc1bf86` (second), quad `4b4dac9` |
| hold at SS and FF | 8 ps uncertainty | engine +22.2 / +5.8 ps in sign-off; quad +13.9 / -3.6 ps after detailed route; flat +4.1 / -12.6 ps | engine `2795e1f`, quad `4b4dac9` |
| register clock | 5 ns, asynchronous | quad tree 64.6 to 67.3 ps after routing; flat insertion 70.6 ps, skew 2.8 ps | quad `4b4dac9` |
| throughput | one flit per cycle each way | 1000 delivery flits per 1000 cycles (`FIGURE flits_per_kcycle`) | bench `test=workload`, `dc1bf86` |
| engine to engine through the spine | at most 4 cycles | 3 cycles, all 32 pairs and VCs | `make check-latency`, `0380a60` |
| engine cells | 26,000 estimated | 33,543 synthesized, 46,994 routed | engine `2795e1f` |
| spine cells | 14,000 estimated | 21,818 synthesized, 37,087 routed (about 7,200 of them hold buffers, 656 at the clock tree with the stitching of `f243526`) | quad `4b4dac9` |
| SRAM macros | 44 | 44 (11 per engine) | |
| partition utilization at the start | 53% | 52.6% at the floorplan, 61.3% after routing | engine `2795e1f` |
| plain channels | under 10 um | 4.344 um | quad `4b4dac9` |
| SLVT share | at most 28% | engine 5.2%, quad 4.9% | engine `2795e1f`, quad `4b4dac9` |
| scan | every flop, chains inside each partition | 11 chains of 700 to 701 flops per engine, 12 of 690 to 691 and one of 89 in the quad; shift simulation passes through all 57 quad chains (39,188 flops) | `make check-scan`, engine `acfa11e`, quad `4b4dac9` |
| clock insertion | at most 595 ps, skew 100 ps | flat across the quad: insertion 546.1 ps, skew 81.6 ps | check-clock by hand on the routed quad of `dc1bf86` before its ECO, engine of `dc1bf86` |
| static IR drop | 0.4% engine, 1.6% quad | engine 0.31% VDD, 0.28% VSS; quad not measured | engine sign-off, `2795e1f` |
| power | | engine 55.4 mW in the workload at TT | engine sign-off, `dc1bf86` |
| mutants | 85% | engine 96.7% and 100%, quad 100% and 95% | `76bec01` |
| coverage | 90% lines and branches | 99.5%, 98.8% | `dc1bf86` |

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
