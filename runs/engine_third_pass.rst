Engine third pass: ring channel kept free, late clock leaves raised
===================================================================

The engine was built again from synthesis to its views with the flow of
commit ``2795e1f`` (8 threads, 55 minutes from floorplan to
the three timing views), and run through ``signoff run
signoff/mte_engine.toml --only clocks,ir,slack,electrical``. The other
checks, fill, GDS and the quad on these views were not run on this pass.

Causes and fixes
----------------

The second pass failed ``ir`` on VSS (0.50% against 0.4%, 3.52 mV) at the
clock buffer of a descriptor ring register file, in the channel between
the two ring macros. There the keep-outs left rows about 2 um long, whose
rails reach the M5 straps through one stack of cuts for each supply. The
floorplan now puts a placement blockage over that channel, widened to
whole rows, and the tap stage removes the rows that lie under it with
their end caps, so no cell and no rail stands there.

The second pass also failed ``clocks`` on port register skew (46.7 ps
against 44.45 ps on 8 of 728 port registers), with the completion and
responder registers on leaves about 40 ps after the mean arrival. The
clock tree stage now drives each leaf whose flops arrive more than 15 ps
after the mean of the ungated flops from its parent's input net, one
buffer earlier, for at most two levels, before the clock gates are
balanced. It moved 25 leaves, after which the tree stage's estimate put the
flops at 256.7 to 309.9 ps.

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
     - -0.3
     - -0.3
     - +22.0 / +10.0
     - 46,419
     - 4
   * - global route, no overflow
     - -15.1
     - -23.2
     - +25.1 / -25.5
     - 46,980
     - 9
   * - detailed route, 0 violations, extracted
     - -24.2
     - -123.1
     - +16.2 / -18.5
     - 46,980
     - 16
   * - ECO round 1, extracted
     - -49.4
     - -642.4
     - +22.2 / -0.6
     - 46,992
     - 9
   * - ECO round 2, final, extracted
     - -36.5
     - -327.8
     - +22.2 / +5.8
     - 46,994
     - 9

The flow's clock report after detailed route gives the flops 256.4 to
339.5 ps (mean 275.1) and the macros 295.4 to 344.7 ps at SS (late
arrivals over the 5% derate): the late end moved 30 ps from the tree
stage's estimate to the routed clock.

Sign-off
--------

``signoff run`` on the final database of this pass::

  PASS  electrical   13 of 13 items passed
  FAIL  slack        41 of 42 items passed
        fail setup/func/SS: -0.029849 ns (at least 0), dest_lookup_ring[3]$_DFFE_PP_/QN to u_send.checked_credits[6]$_DFF_P_/D; 29 of 13880 endpoints miss, by 0.2942 ns in all
  OPEN  clocks       7 of 10 items passed
        fail port_skew/func/SS/clk: 0.051648 ns (at most 0.04445), core_rsp_rdata[38]$_SDFFCE_PP0P_/CLK at 0.3194, mean 0.2678; 61 of 727 port registers over
        fail port_skew/func/TT/clk: 0.055701 ns (at most 0.04445), ...; 88 of 727 port registers over
        fail port_skew/func/FF/clk: 0.05944 ns (at most 0.04445), ...; 88 of 727 port registers over
  ir     drop/VDD 0.30643 % (at most 0.4), 2.14 mV at clock_macro_5 (32.994, 138.51)
         drop/VSS 0.27857 % (at most 0.4), 1.95 mV at clock_macro_5 (32.994, 138.78)

Hold passes at every corner (+22.2 ps SS, +13.3 ps TT, +5.8 ps FF).

Findings
--------

- The drop now passes on both supplies (VSS 0.50% to 0.28%); the ring
  channel fix holds.
- Port register skew got worse (46.7 ps on 8 registers to 51.6 ps on 61
  at SS). Raising leaves by the placement estimate does not survive
  routing: the routed clock put other leaves, the responder's read data
  registers among them, 50 ps after the mean. The cause of the late
  leaves after routing (layer and detour of the leaf nets, or the leaf
  load) is not found yet; the next pass reads the routed leaf nets first.
- Setup misses by 29.8 ps (second pass: +0.06 ps). The worst path starts
  at a flop on a late leaf (launch at 312 ps against a mean of 275 ps),
  and the first ECO round's hold repair at FF took 25 ps of setup at SS.
