Abadan-MTE floorplan
====================

The quad is a rectangle of four engine copies around a spine column. The
engine partition (``mte_engine``) is hardened once and placed four times
by mirroring, and the top level (``mte_quad``) holds the spine switch, the
register port, the reset synchronizers and the edge strips with the core
port buffers. All sizes are in micrometres unless a unit is given.

Engine partition
----------------

In its own (N) frame the engine has its core port on the west edge and
its links to the spine on the east edge. The eight store banks stand in
two rows of two facing pairs, one row along the north edge and one along
the south edge. In each pair the west bank is placed FN and the east bank
N, so that the pins of both, which lie on the bank's left edge in the N
frame, face a lane channel between them. The channel holds the pair's
lane registers. The backs of neighbouring pairs abut. Pair k holds banks
2k and 2k+1, the low and high halves of a flit, with pairs 0 and 1 in the
north row.

The completion queue and the two descriptor ring halves stand in the band
between the bank rows at the west end, next to the core port. The queue is
placed N, with its pins towards the core port strip, and the ring halves
face each other across a channel of their own (FN and N). The send,
receive, completion and link logic fills the rest of the band and the
full-height region between the bank rows' east end and the spine edge.

.. list-table::
   :header-rows: 1

   * - region
     - x in the core
     - y in the core
   * - core port strip
     - 0 to 14.04
     - full height
   * - bank rows (north and south)
     - 14.04 to 102.52
     - 42.0 at each edge
   * - lane channels
     - 10.8 wide, between each FN and N bank
     - as the bank rows
   * - queue and ring halves
     - from 14.04, 31.56 wide
     - centred in the band
   * - logic region at the spine edge
     - from 102.52 to the east edge
     - full height

Every macro is fixed and has a placement blockage 1.08 wider than itself
on all sides. The standard cell rows are cut along the same keep-out, so
no cell sits against a macro's pin edge.

Engine pins
~~~~~~~~~~~

All signal pins are on M4, on a track, placed one by one in the order of
their names so that every copy presents the same order.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``core_*``
     - west
     - the full height, evenly spread
   * - ``spine_tx_*``, ``spine_rx_*``
     - east
     - from the south edge to 2 below mid-height
   * - ``clk``
     - east
     - mid-height
   * - ``cfg_*``, ``rst_n``, ``scan_*``
     - east
     - from 2 above mid-height to the north edge

The spine links lie in the southern half because that half is next to
the quad's centre line in the N copy, and the FS and S copies bring their
links to the centre line as well.

Quad
----

The quad holds, from west to east, a strip for the west core ports, the
west engines, the spine column, the east engines and a strip for the east
core ports. The north and south engines are separated by a channel.

.. list-table::
   :header-rows: 1

   * - instance
     - quarter
     - orientation
   * - ``u_engine0``
     - north-west
     - N
   * - ``u_engine1``
     - north-east
     - FN
   * - ``u_engine2``
     - south-west
     - FS
   * - ``u_engine3``
     - south-east
     - S

Each engine's spine pins therefore face the spine and lie next to the
centre line, and each core port faces the outer edge where its tile
sits. The engine abstract blocks M1 to M6 over the whole engine, so the
quad routes across an engine on M7 only. This is why every core port pin
and its port buffer stand in the strip beside the engine. The channel
between the north and south copies is a plain gap whose rows hold only
buffers.

The spine column holds the mesh port logic at its north end, the switch
at its centre and the register port at its south end. Its mesh pins sit
on the north edge and its register port, clock, reset and scan pins on
the south edge, all within the spine's width, with ``clk`` at the middle
of the south row.

Each output's allocation takes requests from all five inputs and
returns its grants to them in the same cycle, so it belongs between the
inputs. The mesh input lies at the north end and each engine's input
beside its own engine's links. Global placement drew the four outputs'
allocation registers to the south end, where the loops from the mesh
input crossed the column twice, so they are held during global placement
at the column's middle and legalized with the rest. Each output's 35
registers stand in rows of ten on its own engine's side of the channel
between the north and south copies (from y = 150 um for the north
engines' outputs and 130 um for the south ones) and in its own engine's
half of the spine (from x = 170 um in the west and 188 um in the east).

Quad pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer and placement
   * - ``core0_*``, ``core2_*``
     - west
     - M4, each at the height of the engine pin that it feeds
   * - ``core1_*``, ``core3_*``
     - east
     - M4, each at the height of the engine pin that it feeds
   * - ``mesh_*``
     - north
     - M5, three tracks apart, centred on the spine
   * - ``csr_*``, ``reg_clk``, ``reg_rst_n``, ``clk``, ``rst_n``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - M5, three tracks apart, ``clk`` at the spine's centre line

A core port pin at the height of its engine pin makes the path from the
quad's edge through the port buffer to the engine a straight run across
the strip, of the same length for all four copies.

Clock structure
---------------

``clk`` enters at the middle of the south edge and runs up the spine on a
trunk to the quad's centre, about 142 long. There an H-tree branches to
the four engine clock pins and to the spine's own sinks. The engine's
clock pin sits at mid-height of its spine edge, so the four pins lie on
the two sides of the spine at half an engine height plus half the
channel above and below the centre line. The tree's horizontal arms are
half the spine's width and its vertical arms 71.8, the same for every
copy, which keeps the four engine clock pins balanced without useful skew.
``reg_clk`` has a small tree of its own in the register port at the south
end.

The insertion budgets of the Abadan-MTE plan (Sizes and margins) follow
from this structure. The 595 ps cap holds at SS with the 5% late derate,
so the latest sink may see 566 ps before derating. The quad's part, the
trunk and one arm of the H-tree, is about 236 of clock wire, which takes
four or five buffer stages and is given 240 ps. The engine's part is set
by its size: a BUFx12 tree over an engine of this size, with the clock
nets estimated on M5, gives about 300 ps to its mean sink, and its
latest sink may be 20 ps later, half of the 40 ps skew allowed inside an
engine. That makes 240 + 320 = 560 ps, 6 ps inside the 566 ps. The 100 ps
across the quad covers the 40 ps inside each engine, the spread between
the four engine clock pins and the spine's sinks.

Inside the engine the tree starts at a BUFx16f buffer 2 inside the clock
pin in the logic region, which drives the tree's roots, and reaches the
banks through the band between the rows. The SRAM clock pins are taken
off the clock net before the tree is built, because the tree builder
otherwise puts all macros on one tree that arrives well before the flops.
Afterwards each SRAM clock pin gets a BUFx16f of its own beside it, driven
by the net that drives the leaf nearest to the pin. An SRAM clock pin
loads 25 fF, as much as 50 flops, and a leaf that also carried one broke
the 60 ps slew limit at TT and arrived up to 40 ps late. Clock gates are
the RTL's ``mte_clock_gate`` instances, balanced as part of the register
tree.

The engine's tree is built of SLVT buffers (BUFx12, with a BUFx16f at
the root), with clusters of at most 16 sinks within 30. The tree builder
hangs the clock gates on a tree of their own and balances the branches
behind them only coarsely, so that a gate's flops arrive up to 30 ps
before or after the ungated ones. The flow therefore measures each gate's
flops against the mean of the ungated flops of their clock. A gate whose
flops are late by 8 ps or more moves up one level of the gate tree, and
one whose flops are early gets delay cells in front of its clock pin,
chosen by their delay measured in place (BUFx2 and BUFx4 in LVT and
SLVT, 18 to 41 ps). The same step serves the spine's gates in the quad.

In the quad the spine's tree is built first, with the engine clock pins
held back and the ``clk`` pin moved to the quad's centre for the time of
the build, so that the tree's root and its delay buffers stand where the
trunk ends. The pin then returns to the south edge, and the trunk is put
between it and the tree: a buffer 2 from the pin and then one at least
every 40 up to the centre, all BUFx16f. The centre drives the spine's
tree, and the two arm buffers at the spine's edges, which drive a BUFx12
tap 2 from each engine clock pin. The engine's slow timing view gives the
latency from its clock pin to its registers as the shortest and longest
clock tree path, and an engine's registers are taken to arrive at its
clock pin's arrival plus the mean of the two. BUFx4 delay buffers at the
centre then hold back the earlier of the two branches, the spine's tree
or the H-tree, until the engines' registers and the spine's flops arrive
within half a buffer's delay of each other. The tree is balanced in this
way, by the views of the routed engine, and has no useful skew.

A leaf of a spine buffer's clock gate can take registers that the placer
drew far from the rest, towards the allocation of the other row's
outputs. After routing, a leaf with a register clock pin over 55 ps at
TT has its registers more than half the farthest one's distance from the
leaf buffer moved behind a BUFx12 of their own at their centre, and the
next ECO round repairs the hold that their later clock takes from their
inputs.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - level
     - width
     - pitch per VDD and VSS pair
     - role
   * - M1, M2
     - both
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - engine
     - 0.12
     - 2.16
     - vertical straps, crossing the SRAMs' M4 supply rails
   * - M5
     - quad
     - 0.12
     - 4.32
     - vertical straps in the spine and the strips
   * - M6
     - both
     - 0.288
     - 4.32
     - horizontal straps, the engine's supply pins
   * - M7
     - quad
     - 0.544
     - 10.8
     - vertical straps over the whole quad, joined to the engines' M6 pins,
       and one more VDD and VSS pair over each engine copy's centre line
   * - M8
     - quad
     - 1.6
     - 5
     - horizontal straps, VDD and VSS 2.5 apart
   * - M9
     - quad
     - 1.6
     - 40
     - vertical straps under the bumps, the quad's supply pins

The bumps stand in an array of 40 pitch for each rail, with the VDD and
VSS arrays offset by 20 in both directions. A bump sits on an M9 strap of
its rail, the VSS rows 9.2 above the core's lower edge and the VDD rows 20
above them. The power stage writes each bump's feed points, on the M9
strap under the pad, to ``bumps.tsv`` in the quad's build folder.

Each engine copy has 32 VDD and 32 VSS supply pins, the M6 straps of its
own grid, 0.288 wide and 159.84 long, so that 0.432 of the engine's width
stays free at either end. Every quad M7 strap that crosses a copy lands on
each M6 pin of its own net through a V6 array of 28 cuts (4 by 7). Over
each copy, 15 straps of each rail at the 10.8 pitch and the rail's centre
strap cross the pins, so every M6 pin of every copy has 16 connections,
512 for each rail of a copy. Each of these M7 straps meets the 28 M8 straps
of its rail over the copy with a V7 array of 147 cuts, and M8 reaches M9 at
every crossing with a V8 array of 196 cuts. The final databases of the
quad's fourth and fifth pass hold these connections on all four copies
(the grid did not change between them). The table
gives the spacing of the connections along a pin and the length of pin
beyond the last connection at the west and the east end.

.. list-table::
   :header-rows: 1

   * - copies
     - rail
     - spacing along a pin
     - pin beyond the last connection
   * - ``u_engine0`` (N), ``u_engine2`` (FS)
     - VDD
     - 10.8, and 2.536 and 8.264 beside the centre strap
     - 1.512 and 7.128
   * - ``u_engine0`` (N), ``u_engine2`` (FS)
     - VSS
     - 10.8, and 1.92 and 8.88 beside the centre strap
     - 6.912 and 1.728
   * - ``u_engine1`` (FN), ``u_engine3`` (S)
     - VDD
     - 10.8, and 1.24 and 9.56 beside the centre strap
     - 2.808 and 5.832
   * - ``u_engine1`` (FN), ``u_engine3`` (S)
     - VSS
     - 10.8, and 3.216 and 7.584 beside the centre strap
     - 8.208 and 0.432

The static drop analysis of sign-off gives a hardened block's power to one
node for each of its supply pins, at the pin's connection nearest to the
copy's centre, so that a copy's whole current enters the quad's grid at
the centre M7 pair. With M8 at a pitch of 40 and no M7 strap on that line
it read 4.8% there, and the M8 pitch of 5 and the M7 pair over the centre
line bring it to 1.2% (runs, Quad fourth pass). M8 carries no signals.

The level-drop check (``check-level-drop``) analyses the same grid with
each copy's current spread over its M6 pins. It runs OpenROAD's grid
solver on the routed quad, with the bump feed points as the only sources
and the kit's resistances: the RC settings for M1 to M7 and the vias, and
the extraction rules for M8 and M9. Each pin is cut midway between its
connections and again into pieces of at most 1.08. A piece draws the power
of the engine cells beside it that lie nearer to its pin than to the
rail's neighbouring pins, scaled to the engine's sign-off power of 55.23 mW
at TT, and the quad's own cells draw their sign-off power. The check adds
the engine's own sign-off drop on each rail and fails above 2%. On the
final databases of the quad's fourth pass and of the closing run, with
the engine's fifth-pass sign-off run, it reads the same:

.. list-table::
   :header-rows: 1

   * - drop
     - VDD
     - VSS
   * - quad, on the pins of ``u_engine0`` (N)
     - 1.15%
     - 1.10%
   * - quad, on the pins of ``u_engine1`` (FN)
     - 1.13%
     - 1.12%
   * - quad, on the pins of ``u_engine2`` (FS)
     - 0.91%
     - 1.30%
   * - quad, on the pins of ``u_engine3`` (S)
     - 0.90%
     - 1.31%
   * - engine, its own sign-off
     - 0.38%
     - 0.34%
   * - sum, with the worst copy
     - 1.53%
     - 1.65%

The worst points lie over the descriptor ring halves, 24 to 43 from each
copy's outer edge, where the two halves draw 6.17 mW each over 8.36 by
33.6, about nine times the engine's mean density. Spread in proportion to
pin length alone, the same analysis reads 0.60% on VDD and 0.67% on VSS.
The lumped analysis is therefore no upper bound on the quad's drop. On VSS
it reads 1.00% against 1.31% spread, although it takes higher resistances
for M8 and M9, because the copies' centre lines lie within 3.3 of a VSS M9
strap.

Vias between M6 and M7 use a cut pitch of 0.078 and those between M8 and
M9 a cut pitch of 0.114, since the grid generator's default via arrays
break the deck's cut spacing there. The kit's RC settings give M8 and M9
no resistance, and the flow sets them to the extraction rules' 8.4 and
8.9 ohm per um at their minimum width of 0.04 (0.34 and 0.36 ohm per
square) for its own drop analysis. Sign-off takes 0.40 ohm per square, the
value of M7, for both.

Each M2 rail reaches M5 through one stack of cuts of about 46 ohm at
every strap it crosses, so the engine's M5 straps stand 2.16 apart, half
the M6 pitch. At 4.32 a clock buffer at the end of a rail in the channel
between the descriptor ring macros dropped 9.1 mV behind its stack.

The drops of the two levels add, so the 2% static drop limit is split.
An engine draws its current from its own M6 straps, which the quad feeds
at every crossing with an M7 strap, and its drop stays near 0.2% by the
plan's estimate, so it is given 0.4%. The quad keeps the remaining 1.6%
for the path from the bumps down through M9, M8 and M7, where the SRAMs'
1.4 W/mm2 (each SRAM taken at 3 mW) and the bump pitch of 40 set the drop.

Routing
-------

Signals are routed from M2, up to M6 in the engine and M7 in the quad,
and clock nets from M4 on the same top layers. Their parasitics are
estimated on M5 until extraction. Global routing holds back a share of
each layer's tracks, most on the layers that carry the cells' pin access.

.. list-table::
   :header-rows: 1

   * - layer
     - tracks held back
   * - M2
     - 50%
   * - M3
     - 30%
   * - M4
     - 25%
   * - M5, M6, M7
     - 20%

Detailed routing starts only from a global route that has no overflow.
The kit has no antenna rules and no diode cell, so the antenna check is
kept and its repair by layer jumpers runs only on a violation. The ECO
stage reads the routed block's extracted parasitics and, where hold or a
slew or capacitance limit is missed, repairs it with the cells that were
not changed locked in place, takes out the wires of every net whose pins
changed or moved and routes them again. Plain filler cells of each
threshold voltage then close every row, the taps stay, and the GDS is
streamed with the kit's layer map and every cell as an instance. The
SRAM macros, which the kit ships without a layout, stay empty cells, and
the quad's engines are the routed engine's own GDS.

Engine port budgets
-------------------

One set of engine budgets holds for all four copies, because each copy
meets the quad at the same distances: the core port pins face a strip of
the same width, the spine pins abut the spine, and the four clock pins are
balanced. Each budget is the delay outside the engine, counted from the
mean clock arrival at the engine's registers. A path between registers
has the 889 ps period less the 25 ps setup uncertainty, 864 ps, and the
engine keeps what its budget leaves of it. Minimum delays are 0 at both
levels, so each level closes hold at its own registers against the mean
arrival, and hold across the boundary is seen only in flat timing. The
engine's constraints and its sign-off configuration carry the same
budgets.

The quad's own port budgets, 355 ps for the core ports, 445 ps for the
mesh port and 2.5 ns on ``reg_clk`` for the register port, count from the
quad's mean clock arrival in the same way. Only the budgets of the core
ports and of the engines' scan chains reach an engine. The mesh port ends
at the spine's mesh registers, with
the same split of the period in halves as the spine links, and the
register port ends at its synchronizers.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func`` max (ps)
     - ``func`` min (ps)
     - path outside the engine and the quad's share
     - left inside the engine (ps)
     - flat slack, setup SS / hold SS / hold FF (ps)
   * - ``core_*`` inputs
     - 425
     - 0
     - from the tile's register through the quad's core port, with
       355 ps outside the quad, 40 ps for the port buffer and the strip,
       and 30 ps for the offset between the quad's and the engine's mean
       clock arrival
     - 439
     - | ``u_engine0`` +37.0 / +44.9 / +3.3
       | ``u_engine1`` +40.4 / +58.5 / +8.1
       | ``u_engine2`` +51.8 / +50.2 / +8.4
       | ``u_engine3`` +37.7 / +61.4 / +10.6
   * - ``core_*`` outputs
     - 425
     - 0
     - the same three parts in the other direction, to the tile's
       register
     - 439
     - | ``u_engine0`` +284.1 / +133.5 / +73.4
       | ``u_engine1`` +279.8 / +137.0 / +76.9
       | ``u_engine2`` +289.3 / +128.6 / +68.7
       | ``u_engine3`` +282.8 / +134.4 / +74.6
   * - ``spine_*`` inputs
     - 445
     - 0
     - from the spine's output register or its input buffer's credit
       register, half the period for that register and its wire
     - 419
     - | ``u_engine0`` +368.9 / +134.8 / +47.1
       | ``u_engine1`` +386.3 / +125.4 / +40.2
       | ``u_engine2`` +337.5 / +135.3 / +46.3
       | ``u_engine3`` +342.8 / +132.5 / +41.3
   * - ``spine_*`` outputs
     - 445
     - 0
     - to the spine's link register (``spine_tx_*``) or its output's
       credit counter (``spine_rx_credit``), half the period for the
       wire and that register's setup
     - 419
     - | ``u_engine0`` +461.1 / +84.8 / +49.1
       | ``u_engine1`` +407.8 / +77.8 / +36.8
       | ``u_engine2`` +473.3 / +58.9 / +27.2
       | ``u_engine3`` +461.9 / +68.7 / +30.6
   * - ``u_engine0`` to ``u_engine3``
     - 445 at each end
     - 0
     - no path runs from one copy to another, and a flit from the
       north-west copy to the south-east one takes three: engine 0's
       output register to spine input 0's link register, input 0's
       buffer to output 3's register, and that register to engine 3's
       input register
     - 419 at each end
     - | engine 0 to input 0 +461.1 / +84.8 / +49.1
       | input 0 to output 3 +31.6 / +192.7 / +97.5
       | output 3 to engine 3 +342.8 / +132.5 / +41.3
   * - ``cfg_*`` inputs
     - 600
     - 0
     - from the register port's ``clk`` registers at the south end of
       the spine, about 280 from the north copies' pins, so 600 ps leaves
       that wire about 550 ps
     - 264
     - | ``u_engine0`` +251.5 / +294.4 / +138.5
       | ``u_engine1`` +255.2 / +290.3 / +134.5
       | ``u_engine2`` +433.2 / +174.7 / +64.7
       | ``u_engine3`` +405.4 / +165.1 / +56.2
   * - ``cfg_*`` outputs
     - 600
     - 0
     - to the register port's read data register over the same distance
     - 264
     - | ``u_engine0`` +287.4 / +212.1 / +114.7
       | ``u_engine1`` +153.9 / +215.2 / +123.3
       | ``u_engine2`` +396.5 / +81.9 / +36.5
       | ``u_engine3`` +392.3 / +87.1 / +42.4
   * - ``rst_n``
     - 600
     - 0
     - from the quad's reset synchronizer beside the register port to the
       engine's reset register, over the same distance
     - 264
     - | ``u_engine0`` +207.5 / +469.2 / +233.2
       | ``u_engine1`` +271.3 / +412.7 / +200.3
       | ``u_engine2`` +407.3 / +289.9 / +124.0
       | ``u_engine3`` +413.1 / +283.4 / +117.5
   * - ``scan_in``
     - 600
     - 0
     - from the quad's ``scan_in`` port on the south edge, with 355 ps
       outside the quad, which leaves 245 ps for the quad's buffers and
       wire to the pins beside the configuration port
     - 264
     - | ``u_engine0`` +73.6 / +222.4 / +98.9
       | ``u_engine1`` +82.0 / +215.0 / +94.8
       | ``u_engine2`` +228.7 / +90.0 / +24.7
       | ``u_engine3`` +146.0 / +152.5 / +48.9
   * - ``scan_out``
     - 600
     - 0
     - the same parts in the other direction, to the quad's ``scan_out``
       port
     - 264
     - | ``u_engine0`` +117.9 / +271.5 / +151.0
       | ``u_engine1`` +96.8 / +261.7 / +146.5
       | ``u_engine2`` +217.8 / +131.1 / +66.9
       | ``u_engine3`` +209.9 / +138.5 / +73.5

The flat column gives the worst slack in ps of any path through a port of
the group, in ``func``. Its figures come from the flat reports of the
quad's fifth pass (closing run) with the engine's fifth pass (runs, Quad
fifth pass), made by ``make flat-reports`` in one OpenSTA session with
SS and FF loaded, on the quad's netlist with the engine's netlist for
every copy and the joined parasitics of both levels. Both corners read
the same typical wire parasitics, because the kit has one set of
extraction rules (Abadan-MTE integration manual, Timing views and flat
timing). The copies report
counts ``rst_n`` with the ``cfg_*`` inputs, so the rows of the ``cfg_*``
inputs and of ``rst_n`` come from one more session on the same inputs,
loaded the same way, that asked for each alone. For ``rst_n`` the checks are recovery and removal at
the engine's reset register. Only chain 0 of each engine is timed at its
``scan_in`` in ``func``, because the other chains begin at a scan
multiplexer that the constant ``scan_en`` closes.

Every group has positive slack. The closest is the hold of the core inputs
at FF, +3.3 ps from ``core0_req_valid`` to ``u_engine0/u_core_if.tail[1]``.
The quad's ECO rounds put delay cells in front of each copy's
``core_req_valid`` and ``core_rsp_ready`` inputs to a target taken from
flat timing (runs, Quad fifth pass).

In ``shift`` every engine port has 5,000 ps, the quad's 4,000 ps plus
1,000 ps for the quad's wiring to the engine. The engine's port paths are
single wires, because every port is registered, so even the 264 ps of the
configuration port leave a wide margin.

Scan chains
-----------

Every flop is swapped for its scan form after the power grid is built.
A DFFHQN becomes the SDFH of the same size and threshold voltage, whose
only output is QN, so the chains invert at every stage. A flop with an
asynchronous reset (DFFASRHQN) has no scan form, so a scan multiplexer
(AO22) is put in front of its D input.

``scan_en`` reaches every flop, so it is distributed by a tree of buffers
built by location rather than left as one net of some 8,000 pins, which
timing-driven placement cannot buffer. The pins are split at the median of
their longer side into groups of at most 24, each driven by a BUFx4 at its
centre, and the buffers are grouped again by 16 until at most 16 hang on
the port. A group that holds scan multiplexers also gets an inverter,
which drives their functional select.

Chains are stitched by location after a rough global placement. The
flops of one clock domain are split into as many vertical strips of equal
count as the domain has chains, and chain k runs through the k-th strip
from the west, in bands of 4 from north to south, alternately eastwards
and westwards. A chain never ends on a synchronizer's first stage, which
the stitch recognizes as a flop that samples a flop of another domain, or
a constant while its reset comes from a port. The RTL ties every
``scan_out`` bit low, and the stitch moves the port onto the last flop's
output and removes the tie.

.. list-table::
   :header-rows: 1

   * - level
     - domain
     - chains
   * - ``mte_engine``
     - ``clk``
     - ``scan_in[10:0]`` to ``scan_out[10:0]``
   * - ``mte_quad``
     - ``clk``, inside engine N
     - bits 11N to 11N+10, through the engine's own chains
   * - ``mte_quad``
     - ``clk``
     - bits 44 to 55
   * - ``mte_quad``
     - ``reg_clk``
     - bit 56

Sizes and margins
-----------------

The outline of both levels was fixed at RTL freeze and the floorplan
scripts place it as fixed numbers. The engine's die is 160.704 x 139.272
(core 159.84 x 138.24 at an origin of 0.432, 0.54) and the quad's die is
376.704 x 284.04 (core from 0.432, 0.54 to 376.272, 283.77), within the
specification's die areas of 22,382 and 107,000 um2.

The engine's core was derived once from the synthesized cell and macro
area over the 53% utilization, on a 2.16 grid, which is a common multiple
of the row height (0.27), the site (0.054) and the M4 pitch (0.048). Its
height is the larger of the area's square root at an aspect ratio of 1.15
and the two bank rows (2 x 42.0) plus the band's minimum of 49.68, which
holds the 42.0 high queue with room for its pins' wires. Its width is the
larger of the area over the height and the core port strip, the bank rows
and a logic region of at least 21.6. The floorplan step still prints the
size that this derivation gives from its netlist beside the fixed one, and
stops if the fixed core cannot hold the bank rows and the band. On the
frozen netlist both are 159.84 x 138.24.

.. list-table::
   :header-rows: 1

   * - item
     - value
     - reason
   * - bank row width
     - 88.48
     - four banks of 16.72 and two lane channels of 10.8
   * - lane channel
     - 10.8
     - 8.64 of rows after the keep-outs, for about 150 lane registers
       and the pair's 276 pin wires
   * - ring channel
     - 6.48
     - 4.32 of rows for the two halves' write and read wires
   * - core port strip
     - 14.04
     - the core port registers and their 148 pins
   * - macro keep-out
     - 1.08
     - four rows, room for pin access and the tap and end cells
   * - die margin
     - 0.432 at the sides, 0.54 below, 0.492 above
     - rails of neighbouring blocks never meet, and the die is 24 nm
       taller than a whole number of M4 tracks
   * - macro origins
     - on the 48 nm M4 grid
     - the SRAMs' M4 pins then lie on tracks

The extra 24 nm of height matters for the flipped copies. M4 tracks lie
12 nm above a multiple of 48 nm, and a die height of 24 nm over a
multiple of 48 nm puts them at the same offset from the top edge, so an
FS or S copy keeps its pins on the quad's tracks when its origin is on
the 48 nm grid.

For the quad, the strips are 6.048 wide (112 sites), the channel between
the north and south engines is 4.344 (again 24 nm over a whole number of
M4 tracks, so both rows of copies have their origins on the 48 nm grid),
and the spine is 43.2 wide, enough for the 268 mesh pins at 0.144 each
(38.6) with margin at both ends. The quad's cells fill far less than 40%
of the area outside the engines (the derivation would give a spine of
17.1), so the mesh pins set the spine's width. The floorplan step stops if
the engine abstract does not fill the fixed die with these strips,
spine and channel.

Pin order
---------

The pin order files list where every signal pin of both levels lies, so
that the four engine copies can be matched to the spine. ``make
pin-order`` writes them from the routed engine and the routed quad into
``build/checks/pins``. Each is a tab-separated table with a header line.
Positions are pin centres in micrometres to 1 nm. The offset is measured
from the south end of a west or east edge and from the west end of a
north or south edge, and the order numbers the pins along each edge in
that direction.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``mte_engine_pins.tsv``
     - every engine pin in the engine's own N frame, with its edge,
       order, direction, layer and offset
   * - ``mte_quad_pins.tsv``
     - every quad pin, in the same columns
   * - ``mte_quad_copies.tsv``
     - every pin of the four copies in quad coordinates, with the copy's
       orientation and outline and the net that the pin meets. For a
       spine link it also gives the nets from the pin through any
       buffers to the spine, and the spine cell pins at their end

``make check-pins`` writes the files again and holds them to the rules
below. It fails on any miss, and on a file that is missing, empty or
cannot be read.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - engine pins
     - on M4, ``core_*`` on the west edge, and on the east edge from
       south to north ``spine_*``, ``clk``, then ``cfg_*``, ``rst_n``
       and ``scan_*``, each group in the order of the names
   * - copies
     - ``u_engine0`` to ``u_engine3`` in N, FN, FS and S. Every pin lies
       within 1 nm of its N-frame position in ``u_engine0``, mirrored
       about the spine's centre line for the east copies and about the
       line midway between the engine rows for the south copies, on the
       same layer
   * - spine links
     - the net that a copy's link pin meets, or the net it reaches
       through the flow's buffers, carries the name of that copy's spine
       port and bit (``u_engineK/spine_tx_flit[i]`` to bit i of port K),
       and it ends on spine cells
   * - quad pins
     - sides and layers as in the quad pin table, each core port pin at
       the height of its copy's pin, the mesh and south rows inside the
       spine and 0.144 apart, and ``clk`` within one track of the spine's
       centre line

The case ``tests/cases/pins_swapped`` is the engine abstract with
``spine_tx_flit[12]`` and ``spine_tx_flit[13]`` swapped, and
``check-pins-case`` requires the check to fail on it with 10 misses: the
two pins out of name order on the engine's east edge, and the same two
pins 0.240 off their mirrored positions in each of the four copies.

Floorplan check
---------------

``make flow-check`` holds the placed engine to the rules of this manual,
and the same script serves the quad. It fails on any of these.

.. list-table::
   :header-rows: 1

   * - item
     - rule
   * - utilization
     - the engine starts at 53% or up to 2.5 points below, which rounding
       the outline up to the 2.16 grid can take, the quad's cells at no
       more than 40% of the area outside the engines, and neither level
       passes 70% once placed
   * - keep-outs
     - every macro inside the core and fixed, and no cell centre within
       1.08 of a macro
   * - macro orientation
     - banks FN and N in facing pairs along the north and south edges on
       the M4 grid, ring and queue at the west end, engine copies N, FN,
       FS and S in their quarters
   * - pin sides
     - every port on the edge and in the part of it that the pin tables
       give
   * - routing layers
     - the flow's top signal layer M6 for the engine and M7 for the quad,
       no pin above it, and no supply shape above M6 or M9
   * - scan chains
     - each chain traced from its ``scan_in`` bit to its ``scan_out``
       bit within one clock domain, at most 700 flops, and every flop on
       exactly one chain
