Quad clock tree and global route
================================

The quad of commit ``4b4dac9`` was taken from synthesis through global
route on the views of the routed engine of commit ``acfa11e`` (``make
mte_quad-route``, 8 threads). Timing is at SS for setup and at SS and FF
for hold, with 5% OCV, the specification's uncertainties and propagated
clocks from the clock tree on.

Changes ahead of the run
------------------------

A trial tree on an earlier placement gave the spine's flops 139 ps of
spread. The cause was a few clock gates of the spine's input buffers
whose flops the placer had spread into the channels between the engines.
The tree builder's points for such a gate's net fell on the engines, so
spine flops hung on a channel leaf over 100 away with a 250 ps slew.
Commit ``4b4dac9`` gives each region's flops a copy of their gate before
the tree is built, and keeps the placer's logic out of the channels with
soft blockages. In the trial this took the spine's spread to 45 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS SS / FF (ps)
     - standard cells
     - minutes
   * - placement
     - -101.4
     - -37,847
     - +16.0 / -19.7
     - 27,473
     - 5
   * - repair
     - +1.0
     - 0
     - +27.9 / +10.1
     - 28,556
     - 4
   * - clock tree
     - +0.2
     - 0
     - +18.6 / -8.0
     - 37,045
     - 10
   * - global route
     - +0.2
     - 0
     - +14.6 / -4.0
     - 37,238
     - 66

At the clock tree, 10 gates were copied for flops in another region, the
engine's view gave 262.2 ps from its clock pin to its registers, and
three delay buffers on the spine's branch brought the engines' registers
to within 6.9 ps of the spine's flops. After global route the spine's
flops arrive at 443.8 to 490.9 ps and the engine clock pins at 203.9 to
213.1 ps, at SS without the derate. With the view's 215 to 309 ps inside
the engine, that puts the quad's sinks at about 419 to 522 ps, so the
skew across the quad is about 100 ps. This is an estimate from the
reports and the view; the flat check needs the routed quad.

Hold repair at the clock tree found 6,582 endpoints at FF, worst -59.2
ps at a flit register of the mesh input buffer, and inserted 6,638 delay
cells. It left -8.0 ps at the three engines' ``core_rsp_ready`` pins.
Global route added more, 7,225 in all. Traced to their loads, nearly all
of them stand in front of the scan inputs of the spine buffers' flit
registers: 3,730 at the engine input buffers' entries, 1,931 at the mesh
input buffer's entries and about 900 at their write registers and route
fields. Those registers sit behind one clock gate per entry, and the
chains, stitched by location, run from one gate's flops to the next, so
each shift path from Q to SI sees the skew between two gated branches.
Stitching each chain gate by gate is the change to try next.

Congestion
----------

The first global route ended with an overflow of 28 (M3 12, M5 11, M7 4,
M6 1) after 50 congestion iterations, all of it upright demand in the
spine column at the quad's centre (x 160 to 220, y 140 to 170), where the
four engines' links meet the switch. The route stage refused to start
detailed routing. The spine has its minimum width there, and the engines'
abstracts leave M7 as the only layer over them, so the quad's share held
back from global routing on M3, M5 and M7 was lowered from 0.3, 0.2 and
0.2 to 0.15, 0.1 and 0.1 (commit ``eacb2af``), and global route was run
again from the clock tree's database (``make redo-mte_quad-grt``).

Second global route and detailed route
--------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS SS / FF (ps)
     - overflow or violations
     - minutes
   * - global route, second run
     - +5.6
     - 0
     - +18.6 / -5.0
     - 0
     - 10
   * - detailed route, extracted
     - -61.8
     - -3,531
     - +13.9 / -3.6
     - 0
     - 42

Detailed routing went from 18,236 violations in its first pass to 0, with
0 antenna faults. Setup lost 67 ps against the global route's estimate.
The worst path runs from ``mesh_up`` through the mesh input's flow
control into a flit register of an engine link, and 181 ps of it is one
BUFx2 (``place5828``) after a BUFx10 that drives 50 loads. After routing
the spine's flops arrive at 445.4 to 483.5 ps and the engine clock pins
at 204.0 to 211.9 ps.

ECO stage and flat checks
-------------------------

The ECO stage of commit ``4b4dac9`` stopped at once on RSZ-0074, when
setup repair tried to rebuffer a routed net (``place5834/Y``), and wrote
no database. With the setup repair by sizing and threshold voltage alone
(commit ``f243526``) it reached +0.04 ps at SS on the extracted
parasitics with 62 cells resized, left -3.6 ps of hold at
``u_engine0/core_rsp_ready`` (RSZ-0064) after 9 delay cells, and then
stopped in detailed routing on DRT-1231, a flit register's D pin without
an access point, on a net that the repair had not touched. The stage was
not run again, so the quad has no final database, GDS or sign-off run.

The own flat checks were run by hand on the routed quad before the ECO
(its netlist written from ``10_route.odb`` and its extracted parasitics)
with the engine's final netlist and parasitics on each copy:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew, SS with derate
     - insertion 453.0 ps (``u_engine3`` ring register file ``wclk``); skew
       161.7 ps over 100 ps, earliest at a gated completion slot flop in
       ``u_engine0``; ``reg_clk`` 55.5 ps and 0.3 ps
   * - flat timing, func
     - setup +2.0 ps at SS and +283.6 ps at FF; hold -43.9 ps at SS and
       -35.7 ps at FF, at scan inputs of the mesh input buffer's write
       registers
   * - flat timing, shift
     - setup +740.7 / +813.4 ps; hold -44.2 / -31.4 ps

The skew comes from the engine's own spread (303 to 387 ps) and the gated
branches inside it. The flat hold misses lie on shift paths that the
quad's own analysis, with the engine as a timing view, did not report,
and were not traced further here.

The picture ``mte_quad_grt.png`` is the placed quad of the first run, with
the spine column full and the channels holding buffers only.
