Release 1.1: slew ECO on the engine
===================================

Release 1.0 left the engine's worst signal slew at 307.2 ps at SS,
inside the kit's 320 ps but over the 250 ps that the quad holds. Release
1.1 brings the engine to 250 ps by an ECO on the released database and
assembles the released quad again with the new engine. The released RTL,
flow scripts and sign-off configurations are unchanged, and ``make``
still rebuilds release 1.0 before the ECO.

Where the slews were
--------------------

The engine was rebuilt from release 1.0's sources in an empty build
folder, and its ``signoff run`` gave the recorded figures again
(``SIGNOFF PASS``, 29 checks, setup +2.5 ps, hold +5.6 ps at FF).
``eco/slew_report.tcl`` read its final database with the extracted
parasitics and the ECO's constraints (``released_slew.rpt``)::

  # 32 nets over 250.0 ps
  # eco: worst slew 307.2 ps at _43126_/A; pins over 200 / 250 / 280 / 300 ps: 1485 / 264 / 83 / 26;
    largest fanout 120 on net9358, 17 on a clock net; ss setup 2.5 hold 23.8 ps; ff setup 62.6 hold 5.4 ps

The nets over 220 ps, the first round's target, fall into three groups
(``11_eco1_nets.tsv``, first lines)::

  net                driver                              loads  box_um     length_um  slew_ps  setup_ps  hold_ps
  net9358            place9369/Y BUFx8_ASAP7_75t_L       120  6.0x11.3        75.0    307.2     357.9     55.9
  net8291            place8302/Y BUFx2_ASAP7_75t_L         5  5.1x96.4       184.3    297.0     332.9     54.0
  core_reg_addr\[0\] _41844_/Y INVx1_ASAP7_75t_L           7  57.1x19.7      100.4    295.8     105.2     81.6
  net7501            place7512/Y BUFx2_ASAP7_75t_L         3  56.2x44.0      164.2    288.7     170.6     49.4
  net8120            place8131/Y BUFx2_ASAP7_75t_L         2  0.4x95.9       171.2    287.1     253.3    100.8
  net8728            place8739/Y BUFx5_ASAP7_75t_L        97  14.7x22.4      125.5    283.8      70.2    148.7
  _11703_            _40669_/Y INVx2_ASAP7_75t_R           3  78.0x17.0      154.1    282.3     369.0     10.3
  net12732           hold12743/Y HB4xp67_ASAP7_75t_R       2  7.3x24.6        46.0    282.2     335.0     34.7

- Placement buffers with 45 to 120 loads in boxes of 6 to 22 um
  (``net9358``, a BUFx8 with 120 loads behind the crossbar's lane
  select). The load, not the wire, sets the edge.
- Placement buffers of the smallest size on the upright store-lane nets,
  2 to 5 loads over 94 to 96 um and 150 to 190 um of routed wire
  (``net8291``, ``net8120``). The wire sets the edge, and a BUFx4f
  brings it to about 200 ps on the extracted wire.
- Inverters and small gates driving a few loads 40 to 80 um apart
  (``_11703_``, an INVx2 with 154 um of wire). Some of these carry little
  hold slack: sized up to INVx3, ``_11703_`` went from 10.3 to 0.9 ps of
  hold at FF.

Seventeen more signal nets drive over 64 loads with slews under 220 ps;
the clock tree drives at most 17.

The ECO
-------

``eco/slew_round.tcl`` is one round: it reads the routed database with
its extracted parasitics and the ECO's constraints
(``constraints/mte_engine_eco1.sdc``: ``set_max_transition 250`` and
``set_max_fanout 64``), lists the nets over the round's target and over
the fanout limit, and repairs each at its cause, worst first:

- a net over 24 loads, or over the limit, is split by place: its loads
  are cut in halves along the longer side of their box until each group
  holds at most 16, and each group gets a BUFx4f at its centre;
- a gate's output is sized up within its function and threshold voltage,
  to at most x8, while the net is over the target. The extracted
  parasitics of the net stay valid for this, so each step is timed on
  the routed wire. A step that takes the net's hold slack under 10 ps,
  or under what it had, is taken back;
- a net still over the target, or one driven by a register, a macro or a
  port, gets a BUFx4f halfway between its driver and the centre of its
  loads.

Only new and resized cells are placed; every other cell is locked, and
the changed ones keep a site free on each side. The wires of every net
whose pins changed are taken out, the nets are routed again by global
and then detailed routing (``flow/eco_route.sh`` of release 1.0), and the
result is extracted. The first round aims at 220 ps; a second round
repairs only what the first one's extracted report still shows over
250 ps, and runs setup or hold repair only where that report misses.

The rounds printed (``11_eco1.log``, ``11_eco2.log``)::

  eco: 78 nets over 220 ps, 17 more over 64 loads
  eco: 35 nets split by place, 48 fixed by sizing, 12 given a buffer; 249 buffers added, 49 drivers resized
  eco: 32 cells of the input moved, the farthest by 0.92 um
  eco: 403 nets to route again
  eco: before the round, eco: worst slew 234.0 ps at _43243_/A2; pins over 200 / 250 / 280 / 300 ps:
    396 / 0 / 0 / 0; largest fanout 64 on _07640_, 17 on a clock net; ss setup 2.7 hold 24.0 ps;
    ff setup 61.3 hold -0.6 ps
  eco: 0 nets over 250 ps, 0 more over 64 loads
  [INFO RSZ-0046] Found 79 endpoints with hold violations.
  eco: 149 nets to route again

The first round's extracted report met the bound everywhere but left one
hold miss of 0.6 ps at FF, at a store bank's write data pin
(``u_store.u_bank3.u_macro/wd_in[62]``), so the second round made no
slew repair and ran hold repair alone, to a margin of 10 ps: 75 hold
cells (make ``eco1-checks``, cell kinds). The moved cells are resized
drivers that grew; no other cell of the released database moved.

The first round's detailed route stopped three times on DRT-1231, each
time at a register pin without an access point
(``resp_rdata[74]``/D, ``u_responder.ahead_flit[112]``/D and
``resp_rdata[112]``/SE), about 15 minutes into the run. The last of them
has no new or resized cell beside it, so the free site that the round
now leaves around its cells is not the cure; ``flow/eco_route.sh`` of
release 1.0 takes the nets of each such register out and routes again,
and passes once all three are listed. A run of ``make eco1`` from an
empty folder therefore needs all four of its attempts. In the build of
this record the round was run once before the free sites were added and
once with the net lookup corrected (below), and its route was started by
hand with the three pins already listed, as the fourth attempt reads
them. The second round routed at its first attempt.

A first pass of the script looked the nets up by name and missed those
whose names hold escaped brackets; it went on to route, and was stopped
at its second round, when its report gave 8 pins over 250 ps and no net.
The script now takes each net from the timer's pin, and the round then
found ``core_reg_addr[0]`` (295.8 ps), which it had missed.

Results
-------

``signoff run signoff/mte_engine_eco1.toml`` gave ``SIGNOFF PASS``, 29
checks passed (antenna, rebuilt, levels, faults and, in the recording
run, record not applicable). ``frozen`` passed on logic, ports, pins,
pin order, outline and the clock tree against the released final
database. Figures of release 1.0 come from its ``signoff run`` on the
same rebuild (``SIGNOFF PASS``, 29 checks, unchanged from the closing
run).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - worst signal slew, SS / TT / FF (ps, sign-off)
     - 307.2 / 292.9 / 303.6 at ``_43126_/A`` (kit's 320)
     - 242.8 / 234.0 / 229.2 at ``scan_out[8]`` (ECO bound 250)
   * - cell pins over 250 / 200 ps (``eco/slew_report.tcl``)
     - 264 / 1,485
     - 0 / 393, worst 234.2 ps at ``_43243_/A2``
   * - largest fanout of a signal net
     - 120 (``net9358``)
     - 64, the limit
   * - setup, func SS / TT / FF (ps)
     - +2.5 / +43.4 / +64.9
     - +2.6 / +42.4 / +63.5
   * - hold, func and shift, SS / TT / FF (ps)
     - +23.8 / +12.8 / +5.6
     - +28.6 / +17.7 / +8.9
   * - setup, shift SS / TT / FF (ps)
     - +4,580.4 / +4,695.5 / +4,756.6
     - +4,581.5 / +4,696.2 / +4,757.6
   * - flat across both levels, func: setup SS, hold SS / FF (ps)
     - +2.5, +23.7 / +3.3 (closing run)
     - +2.7, +28.5 / +8.9
   * - flat across both levels, shift: hold SS / FF (ps)
     - +31.2 / +5.6 (closing run)
     - +32.1 / +8.9
   * - cells placed, cell area
     - 46,487, 6,842.7 um2
     - 46,811, 6,880.8 um2
   * - cells added / resized / moved / removed
     -
     - 324 (249 ECO slew buffers, 75 hold cells) / 49 / 32, at most
       0.92 um / 0
   * - nets rerouted
     -
     - 616
   * - wire length
     - 412,769 um
     - 414,131 um
   * - power in the workload at TT
     - 55.23 mW
     - 55.24 mW
   * - static drop
     - 0.38% of VDD
     - 0.38% of VDD
   * - clock skew, port skew, clock pin slew at TT
     - 73.2 ps, 49.2 ps, 27.2 ps
     - 73.4 ps, 49.1 ps, 28.0 ps

Sign-off's slew check reads every pin and port at each corner; the
script's count leaves ports out, since the timer gives them no pin
properties, which is why its worst (234.2 ps) lies under sign-off's
(242.8 ps at the scan output port ``scan_out[8]``). The engine's LEF came out byte for byte the released one
(``lef.same``). ``signoff run --release`` on ``mte_engine_eco1`` then
printed::

  SIGNOFF PASS mte_engine_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The quad with the new engine
----------------------------

The quad's released database, netlist and parasitics are used as they
are; ``make eco1`` links them into the ECO's build and streams the quad's
GDS again with the engine of the ECO, whose LEF and pins are unchanged.
Its timing at the top takes the ECO engine's Liberty views, written one
corner to a session as in release 1.0. The quad's ECO rounds were not
run again, since flat timing across both levels, on the joined extracted
parasitics, closes at both corners in both modes::

  CHECK flat-func PASS func: setup ss 2.7 ps, hold ss 28.5 ps, setup ff 193.6 ps, hold ff 8.9 ps
  CHECK flat-shift PASS shift: setup ss 715.9 ps, hold ss 32.1 ps, setup ff 798.4 ps, hold ff 8.9 ps

In release 1.0 the same checks read setup +2.5 ps and hold +23.7 / +3.3
ps in ``func`` and +31.2 / +5.6 ps in ``shift``. Flat hold at FF is now
bound inside an engine copy, by the path from the crossbar's lane select
register to a store bank's write data pin
(``u_engine1/u_bank_xbar.lane_from_core[0]`` to
``u_engine1/u_store.u_bank1.u_macro/wd_in[61]``, +8.87 ps), the engine's
own worst in its sign-off run. The flat report of release 1.0 was not
read again in this build.
The other own checks on the ECO's build (``make eco1-checks``)::

  CHECK scan-mte_engine PASS 11 chains, 7704 flops, 700 to 701 long, 957 shifts, 1 reset synchronizer stages passed
  CHECK scan-mte_quad PASS 57 chains, 39188 flops, 89 to 701 long, 957 shifts, 8 reset synchronizer stages passed
  CHECK xprop PASS 16 control groups known in all 64 cycles after both resets, 14 unknown before
  CHECK latency PASS 3 to 3 cycles over 32 source, target and vc pairs, limit 4
  CHECK figures-mte_engine PASS 6_final.odb: SLVT 4.7% of 46811 cells, utilization 61.2%
  CHECK figures-mte_quad PASS 6_final.odb: SLVT 4.6% of 34549 cells, utilization 90.0% (37.3% outside the partitions),
    2 plain channels up to 4.344 um with 1 logic cells in them
  CHECK clock PASS clk 39151 sinks, insertion 532.8 ps, skew 86.3 ps; reg_clk 89 sinks, insertion 70.4 ps, skew 2.9 ps
  CHECK power-sources PASS 399 feed points match build/eco1/flow/mte_quad/bumps.tsv
  CHECK pins PASS 3623 pins: 512 of the partition, 2048 in 4 copies with 1068 spine links, 1063 of the quad
  CHECK level-drop PASS VDD 1.15% + 0.38% = 1.53%, VSS 1.31% + 0.34% = 1.65% (quad on the engine pins + engine,
    at most 2%); 256 engine M6 pins reached from M7, 55.24 mW per engine spread by cells
  CHECK cells-mte_engine-6_final PASS 314463 instances in 19 kinds, 46811 without taps, end caps, fillers and macros
  CHECK cells-mte_quad-6_final PASS 341682 instances in 17 kinds, 34549 without taps, end caps, fillers and macros

The cell kinds of every other stage passed too, the engine's with the
ECO's rounds ``11_eco1`` and ``11_eco2`` as columns of their own. The
quad's own database is that of release 1.0: its cells, clock insertion
and skew, pins and drop read as in the closing run, the engine's 0.01 mW
more aside.

``signoff run signoff/mte_quad_eco1.toml``, with the engine's run of
release 1.1 as its engine report, passed 29 checks, ``levels``,
``goals`` and the 250 ps bound of ``constraints/mte_quad_eco1.sdc``
among them (worst slew 244.9 ps at SS, ``_24357_/B2``), with setup
+10.7 ps, hold +33.8 / +13.3 ps at SS / FF, drop 1.20% of VDD and
229.4 mW with the four engines, as in release 1.0. It failed ``frozen``::

  ERROR frozen       0 of 1 items passed, 27 s
          error run: frozen.start is the final layout itself

The check refuses a start equal to the final layout, which is what the
ECO leaves on the quad, whether the final database is a link to the
released one (first run) or a copy of it (second run). The item stands
in ``signoff/pending`` as a ``tool:`` row, and ``make
check-eco1-quad-database`` stands in for it::

  CHECK eco1-quad-database PASS build/eco1/flow/mte_quad/6_final.odb equals build/flow/mte_quad/6_final.odb

Its case, against the engine's database, fails as it must
(``make check-eco1-quad-database-case``). The row was added while the
second whole run ran, so that run's verdict is ``SIGNOFF FAIL``; a run
of ``frozen`` alone with the row reads ``OPEN``. The quad of release 1.1
is not signed off.

What was not run or stays open
------------------------------

- The route stops on DRT-1231 described above: their cause in the router
  was not found, and a clean ``make eco1`` uses every attempt that
  ``flow/eco_route.sh`` allows for the first round.
- ``eco/slew_report.tcl`` counts cell pins only; sign-off's count, with
  ports, is the one that binds.
- The quad's own nets were held to 250 ps by its release 1.0 ECO rounds
  and are judged here by ``constraints/mte_quad_eco1.sdc``; no fanout
  limit was set on the quad, whose nets were not analysed for one.
- The SRAM macros keep their one typical Liberty view, so the timing,
  power and drop figures that rest on them are estimates.
- The quad's sign-off (above), and ``signoff run --release`` on
  ``mte_quad_eco1``, which was not run.
- A ``make eco1`` from a clean clone was not run; the figures come from
  the build described above, whose release 1.0 stages ran from an empty
  folder.
