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

![quad placed](runs/mte_quad_place.png)

The specification is in `doc/`: the Abadan-MTE plan, the Abadan-MTE
interface manual with every port and register, the Abadan-MTE floorplan
manual and the Abadan-MTE design review. The table of runs and the
records of the deciding runs are in `runs/`.

## Status

Figures below come from commit `c12f496` for both levels, as the run
records in `runs/` say; the picture is of the quad of commit `c78d74f`. The RTL
is not frozen yet, and nothing is signed off: no full `signoff run` has
been made at either level, because neither level is routed.

Closed:

- The specification, interface manual, floorplan manual and review table,
  with every finding of both reviews and the test or run that covers it.
- Two Murphi models of the protocol (`make model`), whose six
  counterexamples are written into the plan and covered by bench runs.
- The full RTL of both levels: thirteen engine units behind SRAM, clock gate
  and synchronizer wrappers, the spine and the register port, with
  `TXN_COUNT` set to 16 from trial synthesis.
- The self-checking testbench with its reference model: twelve runs pass,
  the workload gives 1000 delivery flits per 1000 cycles each way,
  mutants catch 30 of 30 and 19 of 20 in control logic (survivor 90, an
  owed-acknowledgement age compare that matters only with all eight
  entries in use, stays open), and coverage is 99.6% of lines and 98.9%
  of branches.
- Both levels placed on their designed floorplans and repaired at SS and
  FF within the placed-timing target, with scan flops, clock gates, OCV
  and uncertainty in. The own checks of scan shift, four-state reset,
  spine latency and placement figures pass.

Open:

- Clock tree, routing, extraction, GDS and the hand-off views of both
  levels. The engine reaches its clock tree at -35.4 ps (see Runs).
- The quad is placed on views of the placed engine, which carry no clock
  tree, so its engine paths are estimates.
- The full sign-off runs, flat timing across both levels and clock
  insertion and skew across the quad (`signoff/pending`).
- The channel between the north and south engines holds 773 of the quad's
  cells, where the floorplan manual plans only buffers.
- `make signoff` and RTL freeze.

## Targets

| target | specification | measured | run |
|---|---|---|---|
| main clock | 889 ps | engine placed +0.2 ps WNS, quad placed +8.0 ps WNS (setup at SS, 5% OCV, 25 ps uncertainty, ideal clocks) | `c12f496` |
| hold at SS and FF | 8 ps uncertainty | engine +25.2 / +10.1 ps, quad +28.7 / +10.1 ps after placement repair | `c12f496` |
| register clock | 5 ns, asynchronous | constrained, not timed after routing | |
| throughput | one flit per cycle each way | 1000 delivery flits per 1000 cycles (`FIGURE flits_per_kcycle`) | bench `test=workload`, `c12f496` |
| engine to engine through the spine | at most 4 cycles | 3 cycles, all 16 pairs | `make check-latency`, `cb68ab0` |
| engine cells | 26,000 estimated | 33,066 synthesized at `TXN_COUNT` 16 (`9c9d594`), 41,633 placed (`c12f496`) | Trial synthesis of the engine |
| spine cells | 14,000 estimated | 21,818 synthesized, 27,786 placed | Quad placement at 889 ps, `c12f496` |
| SRAM macros | 44 | 44 (11 per engine) | |
| partition utilization at the start | 53% | 52.6% at the floorplan, 58.5% after scan and repair | engine `c12f496` |
| plain channels | under 10 um | 4.344 um | quad `c78d74f` |
| SLVT share | at most 28% | engine 1.3%, quad 0% | `c12f496` |
| scan | every flop, chains inside each partition | 11 chains of 700 to 701 flops per engine, 12 of 690 to 691 and one of 89 in the quad; shift simulation passes on the engine (`cb68ab0`, 697 to 698 flops) | `make check-scan` |
| clock insertion | at most 595 ps, skew 100 ps | not measured (no routed clock tree yet) | |
| static IR drop | 2% per rail (0.4% engine, 1.6% quad) | not measured | |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 19 of 20 | `c12f496` |
| coverage | 90% lines and branches | 99.6%, 98.9% | `c12f496` |

## Building

The flow is the project's own Yosys and OpenROAD Tcl, one script per
stage with a saved database, driven by make. It needs the tools of the
machine image: Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform under `$FLOW_HOME`, and the
sign-off command `signoff`, which is the project's sign-off. `make model`
installs the Debian package `rumur` when it is missing.

| command | what it does |
|---|---|
| `make test` | the test command that CI runs: `signoff run --only lock,design,bench,mutants` on the quad and `lock,design,bench` on the engine, the engine's flow through global placement with the floorplan check, and `signoff run --early` on both levels |
| `make mte_engine-repair`, `make mte_quad-repair` | a level through placement and repair; any stage alone as `LEVEL-STAGE`, or again from the previous database as `redo-LEVEL-STAGE` |
| `make mte_engine-abstract` | the engine's LEF and Liberty views for the quad |
| `make checks` | the project's own checks on what the flow has built: scan shift through every chain, four-state reset, spine latency, placement figures, clock insertion and skew, flat timing |
| `make check-cases` | each own check run on its bad input in `tests/cases`, which it must fail |
| `make model` | the two Murphi models of the protocol (outside CI, about nine minutes) |

Build results go to `build/`, which may be a link to a kept folder. A
stage is redone when the content of one of its sources changes.
