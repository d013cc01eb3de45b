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

The specification is in `doc/`: the plan (`doc/plan.rst`), the interface
manual with every port and register (`doc/interface.rst`), the floorplan
manual (`doc/floorplan.rst`) and the review table
(`doc/design_review.rst`). Runs and their records are in `runs/`.

## Status

FIGURES_STATUS

## Targets

FIGURES_TABLE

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
| `make model` | the two Murphi models of the protocol (outside CI, about nine minutes) |

Build results go to `build/`, which may be a link to a kept folder. A
stage is redone when the content of one of its sources changes.
