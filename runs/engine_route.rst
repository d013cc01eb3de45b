Engine routed and signed off at 889 ps
======================================

The engine of commit ``acfa11e`` was taken from synthesis to GDS and its
hand-off views (``make mte_engine-views``, 8 threads), and then through the
whole ``signoff run signoff/mte_engine.toml`` at commit ``76bec01``, which
changed only the bench and the sign-off settings. Timing is at SS for setup
and at SS and FF for hold, with 5% OCV, the specification's uncertainties,
propagated clocks and, from detailed routing on, extracted parasitics.

Cause and fix ahead of the run
------------------------------

A routing trial on the RTL of ``3e88c73`` ended at -49.4 ps at global
route on a ring head write's range check into the enable of that ring's
clock gate. The gate's clock arrives about 140 ps before the flops' and its
setup time is 65 ps, which left the check too little of the cycle::

  Startpoint: reg_addr[3]$_DFF_P_
  Endpoint: u_rings.g_ring[2].u_head_gate.u_icg
            (rising clock gating-check end-point clocked by clk)
                        202.29 1091.29   clock network delay (propagated)
                        -64.63 1001.66   library setup time
                                -49.38   slack (VIOLATED)

Commit ``acfa11e`` gives the sixteen ring heads a load enable in place of
the gate, so the same logic ends at the flops' D pins.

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
     - -199.1
     - -100,896
     - -9.5 / -12.6
     - 41,165
     - 6
   * - repair
     - -0.1
     - -0.1
     - +24.4 / +10.1
     - 44,035
     - 5
   * - clock tree
     - -4.6
     - -10.6
     - +18.3 / +9.9
     - 49,265
     - 12
   * - global route
     - -6.3
     - -10.4
     - +23.9 / +10.0
     - 49,527
     - 28
   * - detailed route, extracted
     - -10.4
     - -67.2
     - +13.9 / +2.3
     - 49,527
     - 36
   * - ECO, fill, extracted
     - +2.0
     - 0
     - +13.9 / +5.1
     - 49,535
     - 27

Global route had no overflow, and detailed route ended with 0 violations
and 0 antenna faults. The ECO stage repaired two slew misses, 13 setup
endpoints (three cells changed threshold voltage) and four hold endpoints
with six delay cells, and routed 28 nets again.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed, and two failed, ``ir`` and ``clocks``,
which stand in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +2.0 / +78.6 / +110.9 ps
   * - hold slack, func, SS / TT / FF
     - +13.9 / +8.9 / +5.1 ps
   * - placed cells, cell area
     - 49,535, 7,149 um2
   * - die, core
     - 160.70 x 139.27 um (22,382 um2), 159.84 x 138.24 um (22,096 um2)
   * - utilization after routing
     - 62.5%
   * - power, workload at TT
     - 55.1 mW, of which SRAMs 40.9 mW and clock 6.2 mW
   * - static drop
     - 1.30% (9.1 mV) on VDD, against 0.4%
   * - clock latency, skew, slew
     - 323 ps, 82 ps, 104.7 ps at TT against 60 ps
   * - router violations, DRC
     - 0, 0 (22,754 markers in rules that stock blocks break too)
   * - mutants
     - 29 of 30 and 20 of 20
   * - coverage
     - 99.5% of lines, 98.8% of branches

The drop peaks at ``clkbuf_leaf_38_clk_regs`` (33.2, 82.9), beside the
supply pin of the high descriptor ring register file
(``u_desc_ring.u_ring_high.u_macro``), with the engine fed over its 32 M6
pins of each net. The macro's M4 rails meet the M5 straps at only a few
points there, so its current gathers on them. Elsewhere the worst drop in
any 10 um square is 3.4 mV (0.49%), near the west edge at y 120, so the
core grid needs more straps as well as the macro grid, before the engine
is built again.

The clock slew misses are the 22 flop clock pins on the four leaves that
also drive the SRAM clock pins, which load 25 fF each. The same cause
makes the SRAMs the engine's latest sinks. The flow's clock report after
the ECO gives the flops 303 to 383 ps (mean 330) and the SRAM pins 339
to 387 ps, against the plan's 300 ps mean, 320 ps latest and 40 ps skew.
A trial of a changed tree on the same placement, with one buffer at the
clock pin, a buffer of its own for each SRAM clock pin and the clock
gates' branches balanced in both directions, gave 279 to 314 ps over
flops and SRAM pins together at global route, but 13 ps worse setup and
a hold miss at FF. It is not yet in the flow.

The picture ``mte_engine_final.png`` is the filled layout of this run.
