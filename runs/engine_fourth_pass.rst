Engine fourth pass: second-pass clock tree with the ring channel kept free
==========================================================================

The engine was built again from synthesis to GDS and its views with the
flow of commit ``803d903`` (8 threads, 48 minutes from synthesis to the
GDS), and ``signoff run signoff/mte_engine.toml`` ran whole on it
(``make build/signoff/run/mte_engine/report.json``, 6 jobs, 12 minutes).

Cause and fix ahead of the run
------------------------------

The third pass drove 25 clock leaves that the placement estimate showed
more than 15 ps late from their grandparent nets. After routing the flops
spread wider than before and port register skew rose from 46.7 to
51.6 ps at SS, and setup fell to -29.8 ps on a path launched from a late
leaf (runs, Engine third pass). Commit ``803d903`` takes that step out and
keeps the rest of the third pass: the ring channel blockage, the rows
removed under it, and the second pass's macro clock buffers.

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
     - -200.4
     - -94,004
     - -8.3 / -11.2
     - 41,080
     - 2
   * - repair
     - +0.2
     - 0
     - +24.6 / +10.1
     - 43,931
     - 2
   * - clock tree
     - -0.6
     - -0.9
     - +21.2 / +9.9
     - 46,225
     - 3
   * - global route, no overflow
     - -4.2
     - -15.7
     - +25.3 / -2.6
     - 46,484
     - 9
   * - detailed route, 0 violations, extracted
     - -17.5
     - -60.5
     - +15.6 / -10.9
     - 46,484
     - 15
   * - ECO round 1, extracted
     - +2.5
     - 0
     - +23.8 / +5.4
     - 46,487
     - 9
   * - ECO round 2 (nothing to repair), final, extracted
     - +2.5
     - 0
     - +23.8 / +5.4
     - 46,487
     - 2

The flow's clock report after the final extraction gives the flops 248.4
to 321.6 ps (mean 269.2) and the macros 279.6 to 316.6 ps at SS (late
arrivals over the 5% derate).

Sign-off
--------

``signoff run`` on this pass (``SIGNOFF FAIL``: 26 checks passed, and the
one failure was the pending row for ``slack``, which had nothing left to
fail and has been removed)::

  PASS  slack        setup/func/SS +0.002458 ns, dest_lookup_node[3] to u_send.checked_credits[8];
                     hold +23.8 ps SS, +12.8 ps TT, +5.6 ps FF
  OPEN  clocks       8 of 10 items passed
        pass port_skew/func/SS/clk: 0.029387 ns (at most 0.04445), core_rsp_rdata[38] at 0.2914, mean 0.262
        pass port_skew/func/TT/clk: 0.028655 ns; port_skew/func/FF/clk: 0.02881 ns
        fail slew/func/TT: 64.024 ps (at most 60), u_store.u_bank3.chip_enable$_DFF_PN0_/CLK; 1 of 7704 pins over
        fail slew/shift/TT: the same pin
  PASS  ir           drop/VDD 0.376 % (at most 0.4), 2.63 mV at clock_macro_5; drop/VSS 0.342 %
  PASS  drc, lvs, routing, electrical, equiv, gatesim, power, crossings, mutants, coverage, bench and the rest

Figures: 46,487 cells, 6,843 um2 of cells, utilization 61.1%, SLVT 4.7%,
wire 412,770 um, power 55.2 mW, 0 router violations.

Cause of the clock slew
-----------------------

Read on the final database at TT with its extracted parasitics: the pin
hangs on the tree net ``clknet_5_14_0_clk_regs`` (driver at (80, 93)),
which also drives four leaf buffers, a dummy load and the clock buffers
of store banks 2 and 3 at the top edge (y = 139). Its wire carries
13.5 fF; the slew is 69.1 ps at those macro buffers and 64.0 ps at the
flop. The same placement of the macro buffers on shared tree nets put
the slew at 135 ps at SS on ``clknet_5_11_0_clk_regs``, whose nine leaves
arrived 45 to 53 ps after the mean. Port registers stay within the
limit on this pass, so those leaves carry no port register.

Trial after this pass
---------------------

The clock stage was tried with each macro clock buffer fed by a buffer of
its own beside the driver of the nearest leaf's parent net (on that
driver's input), instead of on the parent net itself, from this pass's
repaired database (6 threads, worktree outside the repository). At global
route its macros came at 287.7 to 305.3 ps (spread 17.5 ps against
41.9 ps on this pass) and the slew at the leaves of
``clknet_5_11_0_clk_regs`` fell from 143 to 110 ps, while the latest flop
moved only from 329.9 to 327.5 ps: the late leaves sit on level-5 nets
that span up to 91 um, such as ``clknet_5_5_0_clk_regs``. Routed, with its
two ECO rounds (setup +1.6 ps, hold +5.4 ps at FF in the flow's report),
``signoff run --only clocks,slack,ir,electrical`` gave:

- clock pin slew within 60 ps at TT (the one miss of this pass gone), and
  the macros at 282.7 to 297.3 ps (spread 14.7 ps against 37.0 ps);
- port register skew 47.9 ps at SS and 45.3 ps at TT against 44.45 ps,
  on ``u_completion.u_queue.write_data[9]`` (2 and 1 of 727 registers),
  where this pass has 29.4 ps;
- 61 data pins over the 320 ps slew limit at SS (worst 443 ps), which this
  pass does not have; their cause was not read;
- ir passed.

So the trial trades one clock pin's slew for port register skew and data
slews, and it was not taken into the flow. A fix of the late level-5 nets
themselves is still to be found.
