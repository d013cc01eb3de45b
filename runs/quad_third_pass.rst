Quad third pass: detailed route, two ECO rounds, GDS and sign-off
================================================================

The quad was built from synthesis to its GDS and views on the views of
the engine's fourth pass (runs, Engine fourth pass), with the flow of
commit ``803d903`` and, from its first ECO round on, the ECO slew bound of
the commit that follows this record (8 threads). Its whole ``signoff run``
then ran through ``make signoff``.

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
