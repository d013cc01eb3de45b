Quad third pass: detailed route, two ECO rounds, GDS and sign-off
================================================================

The quad was built from synthesis to its GDS and views on the views of
the engine's fourth pass (runs, Engine fourth pass), with the flow of
commit ``803d903`` and, from its first ECO round on, the ECO slew bound of
commit ``3aa5884`` (8 threads). Its whole ``signoff run`` ran first
through ``make signoff`` and, after the GDS fix of ``3aa5884``, again by
hand with ``--record``.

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
     - -59.1
     - -6,493
     - +15.1 / -24.5
     -
     - 10 with the repair
   * - repair
     - 0.0
     - 0
     - +26.6 / +10.6
     - 29,098
     -
   * - clock tree
     - -10.7
     - -10.9
     - +29.1 / +1.3
     -
     - 5
   * - global route, no overflow
     - +0.5
     - 0
     - +27.7 / -3.0
     -
     - 5
   * - detailed route, 0 violations, extracted
     - +1.9
     - 0
     - +19.5 / -8.9
     - 32,596
     - 22
   * - ECO round 1 (slews to 300 ps), extracted
     - -3.2
     - -9.5
     - +29.0 / +6.6
     -
     - 17
   * - ECO round 2 (slews to 300 ps), final, extracted
     - -38.7
     - -116.5
     - +28.9 / +5.4
     - 33,033
     - 12

The flow's clock report after the final extraction gives the spine's
flops 442.4 to 474.3 ps (mean 458.1), the engine clock pins 189.9 to
208.1 ps and the register clock's flops 63.9 to 66.3 ps at SS (late
arrivals over the 5% derate). SLVT is 4.9% of the quad's cells.

The first ECO round with 150 ps
-------------------------------

The first ECO round ran first with the slew bound of 150 ps that the
second pass had set. It found 830 slews over the bound and put 1,501
buffers on them, and the detailed route of the 3,161 nets it changed
started from 44,811 violations and still had 335 after 17 iterations and
90 minutes (the later iterations took about 6 minutes each on two of the
eight threads), so it was stopped. The routed quad was at +1.9 ps setup
before that round, and 44 pins were over the kit's 320 ps, nearly all on
the engines' scan and configuration inputs. The bound is now 300 ps: the
first round then found 37 slews and put 80 buffers on them, and its route
ended with 0 violations after 6 iterations.

The second round found 66 slews over 300 ps and put 84 buffers on them.
Its new buffers are timed by wire load until extraction (EST-0027), and
after the final extraction setup was -38.7 ps at SS on 4 endpoints, the
configuration write data into ``u_engine0``: the second round's buffers
on that path cost about 35 ps against the first round's result.

GDS
---

The first GDS of this pass placed the three flipped or turned engine
copies with their origins on their DEF points, where the DEF point is the
lower left corner of the copy as placed; ``lvs`` failed on it with "6
cells differ between the GDS and the database". The GDS stage now places
every engine copy again from the DEF's orientation and the engine's
outline, and the four copies stand at (6.048, 144.192) N, (209.952,
144.192) FN, (6.048, 0.576) FS and (209.952, 0.576) S, as in the
database.

Sign-off
--------

The first run, through ``make signoff`` on the first GDS, ended ``SIGNOFF
FAIL``: the pending rows written before the quad had a final database
failed wherever the check passed, ``lvs`` and ``drc`` failed on the
misplaced engine copies (954,794 markers of front-end rules in the spine
column, where the flipped ``u_engine1`` overlapped it), and ``crossings``
listed bits 31 to 27 of the engines' configuration read data, which are
tied low inside the engine and have no arc in its Liberty, as asynchronous
inputs to the register port's read data. Commit ``3aa5884`` fixes the GDS,
lists those bits as a static crossing and keeps only the rows of the
checks that fail. The second run (``signoff run signoff/mte_quad.toml
--record``, 12 jobs, 19 minutes)::

  SIGNOFF OPEN mte_quad (not signed off): 25 passed; open: ir, slack, electrical, levels
  PASS  drc          3 of 3 items passed (0 violations)
  PASS  lvs          7 of 7 items passed
  PASS  clocks       16 of 16 items passed (port skew 14.8 ps, clock slew 50.5 ps)
  OPEN  slack        setup/func/SS -0.038658 ns, cfg_req_wdata[16] to u_engine0/cfg_req_wdata[16];
                     4 of 17256 endpoints miss; hold +28.9 ps SS, +22.8 ps TT, +8.9 ps FF
  OPEN  electrical   slew 53 pins over 320 ps at SS (worst wire13885/A 478 ps), 1 at TT (323.5 ps);
                     capacitance 24.5 fF against 23.0 fF on wire14179/Y
  OPEN  ir           drop/VDD 4.8037 % (at most 1.6), 33.6 mV inside u_engine2; drop/VSS 4.2187 %
  OPEN  levels       the engine's run says OPEN

Figures: 33,033 cells, 5,893 um2 of cells, die 106,999 um2, power
229.3 mW with the four engines (220.9 mW of it in macros), mutants 100%
and 95%, lines 99.6% and branches 98.9%.

Own checks
----------

``make signoff`` ran the own checks on this layout: scan shift through the
engine's 11 chains and the quad's 57 (39,188 flops), four-state reset,
spine latency (3 cycles), SLVT share and utilization (quad 89.8%, 36.0%
outside the partitions; two plain channels up to 4.344 um), and clock
insertion and skew across the quad (clk 543.3 ps and 96.5 ps over 39,151
sinks; reg_clk 69.6 ps and 2.5 ps) pass. The flat timing in func mode
fails: setup -101.0 ps and hold -7.1 ps at SS, hold -25.1 ps at FF. Its
worst setup path leaves ``cfg_req_wdata[14]`` at 480 ps, crosses the quad
through a delay cell ``HB1xp67`` on a long wire (216 ps) and the engine's
input hold buffer ``HB4xp67`` (151 ps), and ends at
``u_engine0/u_cfg.port_wdata[14]``. ``make check-flat-shift``, run after
``make signoff`` had stopped, passes (setup +712.4 ps, hold +31.2 ps at
SS and +0.1 ps at FF), as does ``make check-power-sources`` (399 feed
points).

Not run on this pass: ``make signoff`` again from a clean checkout after
``3aa5884``; the quad's hold paths in flat func mode were not read.
