Engine second pass: power grid, clock tree and two ECO rounds
=============================================================

The engine was built again from the power grid on, with the flow of
commit ``dc1bf86`` (8 threads), and run through the whole
``signoff run signoff/mte_engine.toml`` with ``--record``. The first pass
(Engine routed and signed off at 889 ps) had failed ``ir`` (1.30%) and
``clocks`` (slew 104.7 ps at TT).

Causes and fixes
----------------

The first pass's drop peaked at 9.1 mV on a leaf clock buffer of 71 uW in
the 4.3 um channel between the two descriptor ring macros. The rail
there reached M5 through one stack of cuts (about 46 ohm) at the first
strap, 1.7 um away, since the M5 straps stood 4.32 um apart. The sign-off
drop script, run by hand on the same layout with the grid rebuilt at
2.16 um, gave 3.97 mV (0.57%) there and under 0.3% everywhere else, so
commit ``dc1bf86`` halves the M5 pitch.

The same leaf also drove an SRAM clock pin of 25 fF, which gave the four
leaves with SRAM pins their slew misses. Each SRAM clock pin now has a
buffer of its own, a buffer at the clock pin drives the tree's roots,
and clock gates whose flops arrive late move up one level of the gate
tree while early ones get delay cells chosen by their measured delay.

The first ECO round left -4.2 ps setup, -11.8 ps hold at FF at the data
pin ``wd_in[50]`` of a store bank, and three slews over 320 ps, so the
flow now runs a second round from the first round's extracted
parasitics (``dc1bf86``).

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
     - -210.0
     - -115,516
     - -8.8 / -9.3
     - 41,034
     - 4
   * - repair
     - +0.2
     - 0
     - +25.6 / +10.0
     - 43,905
     - 6
   * - clock tree
     - -0.2
     - -0.2
     - +26.3 / +9.5
     - 46,266
     - 8
   * - global route
     - -16.8
     - -1,341
     - +26.9 / -22.1
     - 46,687
     - 30
   * - detailed route, extracted
     - -10.1
     - -62.2
     - +24.4 / -22.7
     - 46,687
     - 35
   * - ECO round 1, extracted
     - -4.2
     - -4.2
     - +24.7 / -11.8
     - 46,718
     - 19
   * - ECO round 2, fill, extracted
     - +0.1
     - 0
     - +24.7 / +0.4
     - 46,721
     - 21

Global route had no overflow, detailed route and both ECO routes ended
with 0 violations. The clock tree stage gave flops 237.5 to 289.0 ps and
SRAM pins 266.9 to 286.1 ps at SS (late arrivals over the 5% derate);
after routing the flops spread from 258.1 to 323.4 ps and the SRAM pins
from 284.4 to 319.2 ps.

Sign-off
--------

``SIGNOFF OPEN``: 25 checks passed; ``ir`` and ``clocks`` failed and
stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - this pass
   * - setup slack, func, SS / TT / FF (ps)
     - +2.0 / +78.6 / +110.9
     - +0.1 / +60.5 / +82.6
   * - hold slack, func, SS / TT / FF (ps)
     - +13.9 / +8.9 / +5.1
     - +24.7 / +14.8 / +5.4
   * - placed cells, cell area
     - 49,535, 7,149 um2
     - 46,721, 6,874 um2
   * - utilization after routing
     - 62.5%
     - 61.2%
   * - power, workload at TT
     - 55.1 mW
     - 55.4 mW (SRAMs 40.9, clock 6.5)
   * - static drop VDD / VSS
     - 1.30% / 1.24%
     - 0.32% / 0.50%, against 0.4%
   * - clock slew at TT
     - 104.7 ps
     - 37.1 ps, against 60 ps
   * - port register skew at SS
     -
     - 46.7 ps on 8 of 728 registers, against 44.45 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0
   * - mutants, coverage
     - 29 of 30 and 20 of 20; 99.5% / 98.8%
     - the same

The remaining drop is on VSS at ``clock_macro_2`` (33.0, 84.8), the new
buffer of the high ring's read clock, which stands in the same channel
at the rail ends that reach M5 on one side only. A strap pair in that
channel, or the buffer moved onto the strap, is the next fix.

The port skew misses are completion and responder registers that hang on
leaves about 40 ps after the mean arrival (1,037 registers arrive after
305 ps at SS), which the tree builder did not balance against the rest.
Both need a new clock tree stage, which was not run in this pass, since
the quad was built from these views.

The picture ``mte_engine_final.png`` is the filled layout of this run.
