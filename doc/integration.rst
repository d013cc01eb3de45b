Abadan-MTE integration manual
=============================

The quad (``mte_quad``) is placed in the chip as one hard macro. It
contains four copies of the engine partition (``mte_engine``) around a
spine column, the register port on its own clock, and the clock, reset
and scan distribution of both clocks. Every signal port of the quad
passes through a port buffer to or from a flip-flop, in the top level or
in an engine copy. Ports and registers are given in the
Abadan-MTE interface manual and the layout in the Abadan-MTE floorplan
manual.

The figures of this manual come from the closing run (runs, Closing run),
which rebuilt both levels from an empty folder. Its layouts are the
quad's fifth pass (runs, Quad fifth pass) and the engine's fifth pass
(runs, Engine fifth pass). The figures are read from the run's two
sign-off reports and from the own checks that it ran, and each table
names the sign-off item or check of its figures.

Outline
-------

The outlines were fixed at RTL freeze (Abadan-MTE plan, RTL freeze), and
both sign-off runs measure them (runs, Closing run, sign-off
``placement``). Sizes are in micrometres.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - top signal layer
     - top supply layer
     - supply pins
   * - ``mte_quad``
     - 376.704 x 284.04
     - 375.84 x 283.23
     - M7
     - M9
     - vertical M9 straps 1.6 wide over the full height, 9 for VDD and
       10 for VSS, 40 apart on each rail
   * - ``mte_engine``
     - 160.704 x 139.272
     - 159.84 x 138.24
     - M6
     - M6
     - horizontal M6 straps, 32 for each rail

The quad uses every metal layer up to M9. M8 carries its supply straps
every 5 and no signals. The quad's abstract is written as the engine's,
which blocks M1 to M6 over the whole engine, so it blocks each layer that
the quad uses over the whole outline and no chip wiring crosses the quad.
The engine copies stand as follows in the quad's final layout (runs,
Closing run, ``make check-pins``).

.. list-table::
   :header-rows: 1

   * - engine copy
     - quarter
     - orientation
     - origin in the quad
   * - ``u_engine0``
     - north-west
     - N
     - (6.048, 144.192)
   * - ``u_engine1``
     - north-east
     - FN
     - (209.952, 144.192)
   * - ``u_engine2``
     - south-west
     - FS
     - (6.048, 0.576)
   * - ``u_engine3``
     - south-east
     - S
     - (209.952, 0.576)

Pins
----

Every signal pin lies on the die edge, on a routing track. The table
gives the pins of the quad's final layout (runs, Closing run,
``make check-pins``), in the quad's frame.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - edge
     - layer
     - span
   * - ``core0_*``, ``core2_*``
     - 148 each
     - west
     - M4
     - y 145.740 to 279.804 for ``core0_*``, 4.236 to 138.300 for
       ``core2_*``
   * - ``core1_*``, ``core3_*``
     - 148 each
     - east
     - M4
     - as ``core0_*`` and ``core2_*``
   * - ``mesh_*``
     - 268
     - north
     - M5
     - x 169.116 to 207.564, 0.144 apart
   * - ``csr_*``
     - 84
     - south
     - M5
     - x 175.980 to 187.932
   * - ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``, ``scan_en``
     - 5
     - south
     - M5
     - x 188.076 to 188.652, ``clk`` at 188.364 on the spine's centre
       line
   * - ``scan_in``, ``scan_out``
     - 57 each
     - south
     - M5
     - x 188.796 to 196.860 and 197.004 to 205.068

Each core port pin stands at the height of the engine pin that it feeds,
and the engine places its pins in the order of their names. The core
ports of the north copies therefore run in name order from south to
north, and those of the mirrored south copies from north to south.
``make pin-order`` writes the order of every pin of both levels to
``build/checks/pins/``. The rules that set the order are in the
Abadan-MTE floorplan manual (Engine pins, Quad pins).

Port timing
-----------

The quad's input and output delays count from the clock arrival of its
register nearest the mean arrival (see Clocks). Every input is taken as driven by
a ``BUFx2_ASAP7_75t_R`` and every output as loaded with 10 fF, the mesh
outputs with 20 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - ``func`` max (ps)
     - ``func`` min (ps)
     - ``shift`` max (ps)
   * - ``coreN_*``
     - ``clk``
     - 355
     - 0
     - 4,000
   * - ``mesh_*``
     - ``clk``
     - 445
     - 0
     - 4,000
   * - ``csr_*``
     - ``reg_clk``
     - 2,500
     - 0
     - 4,000
   * - ``scan_in[55:0]``, ``scan_out[55:0]``
     - ``clk``
     - 355
     - 0
     - 4,000
   * - ``scan_in[56]``, ``scan_out[56]``
     - ``reg_clk``
     - 2,500
     - 0
     - 4,000
   * - ``rst_n``, ``reg_rst_n``
     - asynchronous
     - 889 from the port, no hold check
     -
     - held released
   * - ``scan_en``
     - asynchronous
     - held at 0
     -
     - held at 1

Power
-----

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The supply enters at bumps on the quad's M9 straps, in an array of 40
pitch for each rail, with the VDD and VSS arrays offset by 20 in both
directions. Sign-off feeds the quad at three points on the M9 strap
under each bump, at its centre and 6 above and below, so the chip's bumps
must stand on these positions. ``make check-power-sources`` compares the
399 feed points of the quad's sign-off configuration with the bumps that
the power stage writes (runs, Closing run, ``make check-power-sources``).

.. list-table::
   :header-rows: 1

   * - rail
     - strap x
     - bump centre y
     - bumps
     - feed points
   * - VDD
     - 29.632 to 349.632, every 40
     - 29.74 to 269.74, every 40
     - 63
     - 189
   * - VSS
     - 9.632 to 369.632, every 40
     - 9.74 to 249.74, every 40
     - 70
     - 210

Static drop
~~~~~~~~~~~

The drops of the two levels add, so the 2% static drop limit is split
between them as the Abadan-MTE floorplan manual (Power grid) derives.
Both analyses take the supply as ideal at their feed points, so the drop
in the package and the chip's own grid comes on top. The quad's sign-off
analysis gives each engine copy's whole current to the copy's centre
line. ``make check-level-drop`` analyses the quad's grid again with each
copy's current on its M6 pins, where the engine's cells draw it, and adds
the engine's own sign-off drop. Its sum is the drop of both levels, and
on VSS it lies above the sum of the two sign-off figures, so the quad's
sign-off figure is no upper bound (Abadan-MTE floorplan manual, Power
grid).

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD
     - VSS
     - fed at
     - run
   * - ``mte_engine``
     - 0.4%
     - 0.376% (2.63 mV)
     - 0.342% (2.39 mV)
     - its 32 M6 pin shapes for each rail
     - Closing run, engine sign-off ``ir``
   * - ``mte_quad``
     - 1.6%
     - 1.1996% (8.40 mV, in ``u_engine2``)
     - 1.003% (7.02 mV, in ``u_engine0``)
     - the feed points above
     - Closing run, quad sign-off ``ir``
   * - both levels
     - 2.0%
     - 1.53% (quad 1.15% on the pins of ``u_engine0``)
     - 1.65% (quad 1.31% on the pins of ``u_engine3``)
     - the feed points above
     - Closing run, ``make check-level-drop``

Power in the workload
~~~~~~~~~~~~~~~~~~~~~

Power is taken on the bench run ``test=workload`` in ``func`` mode at TT,
with ``clk`` at 0.89 ns and ``reg_clk`` at 5 ns over 7,262 ns. The
activity comes from a simulation without cell delays, so glitch power is
left out. The SRAM macros count with what their Liberty view states,
so figures that rest on them are estimates.

.. list-table::
   :header-rows: 1

   * - level
     - total (mW)
     - in macros (mW)
     - run
   * - ``mte_engine``
     - 55.2
     - 40.9, the 11 SRAM macros
     - Closing run, engine sign-off ``power``
   * - ``mte_quad`` with its four engines
     - 229.4
     - 220.9, the four engines at 55.23 mW each
     - Closing run, quad sign-off ``power``

Clocks
------

``clk`` enters at the middle of the south edge and runs on a trunk up the
spine to the quad's centre, where an H-tree feeds the four engine clock
pins and the spine's own tree. ``reg_clk`` enters beside it and has a
small tree of its own in the register port at the south end. Neither
tree has useful skew. The structure and the insertion budgets are derived
in the Abadan-MTE floorplan manual (Clock structure).

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - sinks
     - latest insertion at SS (ps)
     - skew (ps)
     - run
   * - ``clk``
     - 889 ps
     - 10 ns
     - 39,151
     - 532.6 (limit 595)
     - 86.2 (limit 100)
     - Closing run, ``make check-clock``
   * - ``reg_clk``
     - 5 ns, asynchronous to ``clk``
     - 10 ns
     - 89
     - 70.4
     - 2.9
     - same

The insertion of ``clk`` is split between the levels. The quad takes at
most 240 ps from its pin to an engine clock pin, and the engine 300 ps to
its mean register and 320 ps to its latest, which is 566 ps before the 5%
late derate. The engine's own tree measures 262.0 ps to its mean register
at SS and 29.4 ps of port register skew against 44.45 ps (runs, Closing
run, engine sign-off ``clocks``).

The quad's port delays count from the clock arrival of its register
nearest the mean arrival, which the table gives. A tile, router or
control block register that meets a quad port must therefore be clocked
at this arrival, measured from the quad's ``clk`` or ``reg_clk`` pin. A
difference between the two arrivals comes out of the port's budget in
one direction and, since the minimum delays are 0, out of hold in the
other.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` mean arrival (ps)
     - ``clk`` port register skew (ps)
     - ``reg_clk`` mean arrival (ps)
     - run
   * - SS
     - 444.3
     - 18.6
     - 62.5
     - Closing run, quad sign-off ``clocks``
   * - TT
     - 342.0
     - 20.9
     - 46.9
     - same
   * - FF
     - 287.0
     - 22.5
     - 38.7
     - same

Resets
------

Each clock domain has its own active-low reset, asserted asynchronously
and released through a reset synchronizer in the quad. The engines
register ``rst_n`` once more. The paths from both reset ports are bounded
to one ``clk`` period and have no hold check. In ``shift`` both resets
are held released, and every synchronizer drives its domain's reset
through an OR with ``scan_en``, so that shifting never resets the flops
behind it.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - while low
     - after release
   * - ``rst_n``
     - ``clk``: engines, spine, quad registers and the ``clk`` side of
       the register port
     - ``coreN_req_ready``, ``coreN_rsp_valid``, every credit output and
       ``mesh_up`` are 0. Core requests whose responses were not taken
       and packets in the spine and engines are lost.
     - Each engine's epoch advances, ``coreN_req_ready`` rises within
       four cycles and the mesh link restarts from link-up.
   * - ``reg_rst_n``
     - ``reg_clk``: the ``reg_clk`` side of the register port
     - ``csr_ack`` is 0.
     - A new transfer is taken once the acknowledge of the previous one
       has fallen on the ``clk`` side.

Either reset can be asserted alone, and the other domain runs on. While
``rst_n`` is low, ``csr_ack`` does not rise. How a register port
transfer that meets either reset is made and acknowledged is given in
the Abadan-MTE interface manual (Register port) and the Abadan-MTE plan
(Resets). No port accepts a transfer while the logic behind it is in
reset.

Mesh link-up
------------

The quad drives ``mesh_up`` and the router drives ``mesh_peer_up``.
``mesh_up`` is 1 only while ``rst_n`` is released and the quad enable bit
(``QUAD_CTRL`` bit 0) is 1, so the link stays down after reset until
software enables the quad. The link is active while both levels are 1.

When the link becomes active, the spine sets its mesh credit counters to
zero and announces its depth of eight flits per VC, one credit pulse per
VC in each of the first eight cycles, and the router announces its own
depth in the same way. While the link is inactive, the spine sends no
flit and no credit pulse to the router and drops the flits that arrive
from it. It also drops every engine packet for the mesh whose header
reaches the head of its input buffer, so no engine packet waits for the
link. ``MESH_DROP_COUNT`` counts the headers of both.

A link loss empties the mesh input buffers, closes every mesh packet that
an engine output has started with an abort flit, and drops the rest of
any engine packet that has started to the mesh. The rules and the
software's part after a loss are in the Abadan-MTE plan (Mesh link-up),
and what the router must do in the Abadan-MTE interface manual (Mesh
port).

Scan
----

Every flip-flop is on one of 57 chains, each inside one partition and one
clock domain. In ``shift`` ``scan_en`` is 1, both resets are held
released, and both clocks run at 10 ns. Every scan flop has QN as its
only output, so a chain inverts at every stage.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - domain
     - chains
     - flops per chain
   * - 11N to 11N+10, engine N
     - ``clk``
     - the engine's own 11 chains
     - 701 on engine chains 2, 5, 8 and 10, 700 on the others
   * - 44 to 55
     - ``clk``
     - 12 in the quad's top level
     - 691 on bits 47, 51 and 55, 690 on the others
   * - 56
     - ``reg_clk``
     - 1 in the register port
     - 89

The chains hold 39,188 flops, 7,704 in each engine copy and 8,372 in the
quad's top level. The lengths are those of the scan stage's chain lists
of both levels, and ``make check-scan`` shifts through all 57 chains of
the quad with its engine copies (runs, Closing run, ``make check-scan``).
Flat timing in ``shift`` reads setup +715.9 ps at SS and hold +31.2 ps at
SS and +5.6 ps at FF (runs, Closing run, ``make check-flat``).

Register port
-------------

The register port takes four-phase transfers on ``reg_clk``. The control
block sets ``csr_write``, ``csr_addr`` and ``csr_wdata``, raises
``csr_req`` and holds them until ``csr_ack`` rises. It then lowers
``csr_req``, and starts a new transfer only after ``csr_ack`` has fallen.
``csr_error`` is valid while ``csr_ack`` is 1, and ``csr_rdata`` while
``csr_ack`` is 1 after a read.

The request crosses into ``clk`` through a two-flop synchronizer, and the
acknowledge returns to ``reg_clk`` through another. The command registers
have no reset and load only while both the request and the returned
acknowledge are low, so the ``clk`` side reads them stable. The read data
and error are held in ``clk`` registers while the acknowledge is up. The
constraints bound every path between the two clocks to 889 ps without
clock latency and give them no hold check. The sign-off crossing check
finds the two synchronizers, the 49 qualified command and 33 qualified
read paths, the 20 constant read data bits of the engines (bits 27 to 31,
tied low inside each engine) and the reset crossings, and no crossing
without an entry (runs, Closing run, quad sign-off ``crossings``).

Timing views and flat timing
----------------------------

The engine's Liberty views are written by ``write_timing_model`` from the
routed engine, one corner per run. They leave out two things:

* On-chip variation. ``write_timing_model`` ignores the derates, so the
  FF view gives ``core_req_valid`` a hold value of 136.07 ps with the
  engine's derates of 0.95 and 1.05, with 0.8 and 1.2, and with none.
* The load of each input, which the view gives as one lumped pin
  capacitance. The quad's own analysis timed a delay cell in front of
  ``core_req_valid``, driving the 12.48 fF that the view states, at
  55.2 ps, where flat timing, with the engine's real wire and pins,
  timed it at 15.0 ps.

Both were found in the quad's fourth pass (runs, Quad fourth pass). The
quad's own analysis therefore reads hold at the engines' inputs better
than it is, and a Liberty view of the quad, written the same way, leaves
out the same. The quad must be timed flat: its netlist with the engine's
netlist for every copy, and the quad's parasitics joined with a renamed
copy of the engine's for every copy, one file for each corner's name.

.. list-table::
   :header-rows: 1

   * - analysis
     - mode
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - run
   * - flat, both levels
     - ``func``
     - +2.5
     - +23.7
     - +3.3
     - Closing run, ``make check-flat``
   * - flat, both levels
     - ``shift``
     - +715.9
     - +31.2
     - +5.6
     - same
   * - quad on the engine's views
     - ``func``
     - +10.7
     - +33.8
     - +13.3
     - Closing run, quad sign-off ``slack``
   * - engine alone
     - ``func``
     - +2.5
     - +23.8
     - +5.6
     - Closing run, engine sign-off ``slack``

The figures at SS and FF in this table, and those under Clocks and Scan,
rest on typical wire parasitics. The flow and sign-off both extract with
the kit's one set of extraction rules, so every corner reads the same
parasitics and differs only in its cell views (see Hand-off views and
Open items).

Flat timing is run by ``make flat-reports`` (``scripts/flat_reports.tcl``
in OpenSTA, once in each mode with the SS and FF corners loaded, about
eight minutes a mode) and by the flat check of the project checks, which
judges the slack. The script reads its inputs from the environment, so
the hand-off folder can be timed the same way::

  env CHECK_NAME=flat-func SIGNOFF_MODE=func CHECK_CORNERS="ss ff" CHECK_WORK=flat-func \
    CHECK_QUAD_NETLIST=build/handoff/mte_quad/mte_quad.v \
    CHECK_ENGINE_NETLIST=build/handoff/mte_engine/mte_engine.v \
    CHECK_QUAD_SPEF_SS=build/handoff/mte_quad/mte_quad_ss.spef \
    CHECK_QUAD_SPEF_FF=build/handoff/mte_quad/mte_quad_ff.spef \
    CHECK_ENGINE_SPEF_SS=build/handoff/mte_engine/mte_engine_ss.spef \
    CHECK_ENGINE_SPEF_FF=build/handoff/mte_engine/mte_engine_ff.spef \
    sta -no_init -no_splash -threads 2 -exit scripts/flat_reports.tcl

.. list-table::
   :header-rows: 1

   * - report
     - contents
   * - ``worst.rpt``
     - the 20 worst endpoints of each path group and the worst path
   * - ``diagonal.rpt``
     - ``u_engine0`` (north-west) to ``u_engine3`` (south-east) and back,
       in three stages, since the spine registers a flit at its input and
       at its output: the copy's spine outputs into the spine input's
       registers, those registers to the output registers that drive the
       far copy, and those into the far copy's spine inputs
   * - ``core_ports.rpt``
     - from the ``coreN_*`` input ports into ``u_engineN``, and from
       ``u_engineN`` to the ``coreN_*`` output ports
   * - ``copies.rpt``
     - the worst slack of the paths through each copy's ``core_*``,
       ``spine_*``, ``cfg_*`` with ``rst_n``, and ``scan_in`` and
       ``scan_out`` pins, in and out

The port budgets of both levels count from the mean clock arrival at the
level's registers, and each delay names the clock pin of the register
nearest that mean as its reference pin. With the SS and FF corners loaded
together, as in the flat check, that register can differ from the one of
a single-corner run, which moved the flat hold at FF by 1.4 ps on the
fourth pass.

The engine's port budgets, the quad's share of each path and the flat
slack of every port group in each copy are given in the Abadan-MTE
floorplan manual (Engine port budgets).

Hand-off views
--------------

``make handoff`` writes the views below to ``build/handoff/`` from the
routed databases of both levels, with a manifest that names the rule and
the source of every file.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - corners or modes
     - built from
   * - ``mte_quad``
     - GDS
     -
     - the final layout streamed by KLayout with the kit's layer map,
       each engine copy from the engine's GDS. The SRAM macros, which the
       kit ships without a layout, are empty cells.
   * - ``mte_quad``
     - LEF
     -
     - the abstract of the final database, every used layer blocked
   * - ``mte_quad``
     - Verilog
     -
     - the final netlist without fillers and taps, the engine copies as
       instances of ``mte_engine``
   * - ``mte_quad``
     - SPEF
     - one file under each name of SS, TT, FF
     - one extraction of the final database with the kit's only set of
       extraction rules (typical), written under each corner's name, so
       the three files hold the same values
   * - ``mte_quad``
     - SDC
     - ``func``, ``shift``
     - the quad's constraints read in the mode with the clock tree built,
       as the timing views read them, and written out
   * - ``mte_quad``
     - Liberty
     - SS, FF
     - ``write_timing_model``, one run per corner with that corner alone
       loaded
   * - ``mte_engine``
     - GDS
     -
     - the engine's final layout, streamed as the quad's
   * - ``mte_engine``
     - LEF
     -
     - the abstract of the final database, M1 to M6 blocked
   * - ``mte_engine``
     - Liberty
     - SS, TT, FF
     - ``write_timing_model``, one run per corner
   * - ``mte_engine``
     - Verilog, SPEF
     - SPEF under each name of SS, TT, FF
     - the final netlist, and one extraction of the final database
       written under each corner's name, as the quad's
   * - ``mte_engine``
     - budgets as SDC
     - ``func``, ``shift``
     - the engine's constraints in the mode, written as the quad's, whose
       port delays are the engine's budgets
   * - both
     - pin order
     -
     - ``make pin-order``: the engine's pins in its N frame, those of
       its four copies and those of the quad
   * - both
     - flat timing
     - ``func``, ``shift``
     - the joined parasitics at SS and FF, and reports of setup and hold
       at SS and hold at FF in each mode, for the worst paths, the
       diagonal path, the core ports and every copy's port groups

Release 1.1 carries the engine of the slew ECO (runs, Release 1.1: slew
ECO on the engine) in the released quad. ``make eco1-handoff`` writes the
same views of release 1.1 to ``build/eco1/handoff/``, from the ECO's
build, and adds the ECO's constraint files of both levels
(``mte_engine_eco1.sdc``, ``mte_quad_eco1.sdc``), which bound every
signal transition to 250 ps and the engine's fanout to 64 beside each
level's own constraints. The engine's LEF, the pins and the quad's own
database, netlist and parasitics are those of release 1.0; the engine's
GDS, netlist, parasitics and Liberty, the quad's GDS and the flat timing
are new.

Open items
----------

.. list-table::
   :header-rows: 1

   * - item
     - state
     - run
   * - SRAM macros
     - one typical Liberty view each, derated by 10%, so timing, power
       and drop figures that rest on them are estimates
     - Closing run, both sign-off runs
   * - wire parasitics
     - one set of extraction rules in the kit, typical, so the SS and FF
       figures of flat and sign-off timing rest on typical wire
       parasitics and are estimates
     - Closing run, both sign-off runs and ``make check-flat``
