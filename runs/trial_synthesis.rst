Trial synthesis of the engine
=============================

The engine was synthesized with ``flow/synth.tcl`` at each end of the
``TXN_COUNT`` range and at its planned value, on the RTL of commit
``9c9d594`` with ``-G TXN_COUNT=N``, to choose the tracked-transaction
count from the area. The counts come from the flow's ``synth_stat.rpt``.

.. list-table::
   :header-rows: 1

   * - ``TXN_COUNT``
     - cells
     - DFFASRHQN
     - DFFHQN
     - clock gates
     - area (um2, 11 macros included)
   * - 16
     - 33,066
     - 2,420
     - 5,082
     - 121
     - 11,380
   * - 32
     - 33,911
     - 2,467
     - 5,339
     - 137
     - 11,552
   * - 64
     - 36,360
     - 2,562
     - 5,852
     - 169
     - 11,944

The estimate was 26,000 cells. Every setting is above it, and 16 is the
nearest, so ``TXN_COUNT`` was set to 16 in commit ``d6be6c3``. The quad's
own logic (spine and register port, engines as black boxes) synthesized to
21,818 cells and 8,372 flops against an estimate of 14,000, nearly all of
it the spine's 48 input buffer entries of 134 bits. Neither level is
padded or cut to meet its estimate.

The flop count also decided the scan structure. With 7,674 flops an
engine's eight planned chains would have been 960 flops long, so the
engine got eleven chains (commit ``c2ba65d``), which came out 697 to 698
long.
