Engine fifth pass: one register moved onto its leaf in the first ECO round
========================================================================

The engine's fourth pass (runs, Engine fourth pass) was taken again from its
routed database through both ECO rounds, the final stage, the GDS and the
views, with the flow of this pass (8 threads, 12 minutes), and
``signoff run signoff/mte_engine.toml`` ran whole on it
(``make build/signoff/run/mte_engine/report.json``, 6 jobs, 14 minutes).

Cause
-----

The fourth pass's one sign-off miss was a clock pin slew of 64.0 ps at TT
against 60 ps on ``u_store.u_bank3.chip_enable``. The tree builder had left
that register on the inner tree net ``clknet_5_14_0_clk_regs``, whose
buffer stands at (79.1, 92.9) and which also runs 46 um north to the clock
buffers of store banks 2 and 3 at (76.6, 138.5) and (83.8, 138.5). The
register sat at (80.0, 131.2), at the far end of that run, while its
neighbours, the other bank-enable registers, sat on the leaf buffer
``clkbuf_leaf_60_clk_regs`` 3.8 um away. A session on the final database
with sign-off's TT parasitics read 64.02 ps on that pin and no other
register pin over 50 ps. Sizing the net's driver up to BUFx16f moved the
pin's rising slew only from 56.8 to 54.4 ps, since the wire, not the
driver, sets it.

Fix
---

The first ECO round now moves a register that sits on an inner tree net to
the nearest leaf net driven from that net, when that leaf's buffer lies
within ``FLOW_ECO_LEAF_DISTANCE`` (10 um for the engine, unset for the
quad). In this pass it moved that one register, 3.8 um, and routed 32 nets
again with 0 violations after four iterations.

The first run of this change wrote no ECO database: the new step's loop
variable overwrote the name of the round's output, the database went to a
file named after a net object, and make went on from the old round. The
variable was renamed and the rounds ran again; the figures below are from
that second run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - hold WNS SS / FF (ps)
   * - detailed route, extracted (fourth pass, unchanged)
     - -17.5
     - +15.6 / -10.9
   * - ECO round 1, one register moved, one delay cell, extracted
     - +2.5
     - +23.8 / +5.4
   * - ECO round 2, nothing to repair; final, extracted
     - +2.5
     - +23.8 / +5.4

Sign-off
--------

::

  SIGNOFF PASS mte_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  PASS  clocks       10 of 10 items passed
                     slew/func/TT 27.214 ps (at most 60), u_rings.base[115]$_DFF_PN0_/CLK; 0 of 7704 pins over
                     port_skew/func/SS/clk 0.029387 ns (at most 0.04445); 0 of 727 port registers over
  PASS  slack        setup +2.5 ps at SS, hold +5.6 ps at FF, +12.8 ps at TT, +23.8 ps at SS
  PASS  ir           0.376% (2.63 mV), VDD and VSS fed over their 32 M6 pin shapes

Figures of the run: 46,487 placed cells, 6,842.7 um2 of cells,
utilization 61.1%, power 55.2 mW (40.9 mW in macros), clock insertion
262.0 ps at SS, DRC 0, router violations 0, mutants 96.7%, lines 99.5%,
branches 98.8%. The layout differs from the fourth pass only in the moved
register's clock pin and the 32 routed nets, so the fourth pass's picture
(``mte_engine_fourth_pass.png``) stands for it.
