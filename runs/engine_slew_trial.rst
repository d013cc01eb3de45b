Engine slew trial: repeaters at the repair stage
=================================================

The engine's worst signal slew after extraction is 307.2 ps at SS,
against the kit's bound of 320 ps (closing run). This trial asked whether
the quad's cure, repeaters at the repair stage on nets with setup room,
also lowers the engine's. It was not taken into the flow.

Where the slews were
--------------------

The engine of the closing run was rebuilt from a clean clone of
``5473092`` (byte for byte the closing run's figures: 46,487 cells, setup
+2.5 ps, hold +5.4 ps at FF in the flow's final report). Its final
database was timed at SS with its extracted parasitics and a bound of
250 ps set on the design only to list the pins above it:

- 243 pins above 250 ps, 83 above 280 ps, 26 above 300 ps;
- worst ``_43126_/A`` at 307.18 ps, one of 78 loads over 250 ps on
  ``net9358``: a placement buffer ``place9369`` (BUFx8) with 120 loads in
  a box of 6 x 11 um, fed by the bank crossbar's lane select register
  ``u_bank_xbar.lane_from_core[1]``; setup slack through it 378 ps;
- next ``net8291``: a placement buffer ``place8302`` (BUFx2) on a net of
  101 um up the store lanes, after a hold cell; setup slack 333 ps.

The trial
---------

``mk/flow.mk`` of ``e6a6405`` with two lines added, the quad's settings
for the engine::

  mte_engine_REPAIR_MAX_SLEW := 150
  mte_engine_REPAIR_SLEW_ROOM := 50

The engine was then built from synthesis to GDS and views at 8 threads in
a clone of its own (48 minutes).

.. list-table::
   :header-rows: 1

   * - stage
     - closing run's engine
     - trial
   * - repair: repeaters on nets with room
     - none
     - 667 buffers on 406 nets (RSZ-0038); 10,452 nets held at the kit's
       bound for less than 50 ps of setup slack
   * - repair: setup WNS SS
     - +0.2 ps
     - -0.1 ps
   * - global route: setup WNS SS / hold WNS FF
     - -4.2 / -2.6 ps
     - -7.1 / -40.9 ps
   * - detailed route: setup WNS SS / hold WNS FF
     - -17.5 / -10.9 ps
     - -13.8 / -27.0 ps
   * - final: setup WNS SS / hold WNS FF (flow's report)
     - +2.5 / +5.4 ps
     - +1.2 / +5.4 ps
   * - final: standard cells
     - 46,487
     - 47,176
   * - final: pins above 250 / 280 / 300 ps at SS
     - 243 / 83 / 26
     - 132 / 29 / 1
   * - final: worst signal slew at SS
     - 307.18 ps
     - 306.42 ps

Reading
-------

The repeaters took the fanout and most of the long placement nets off
the list, but not the worst pin. The trial's worst, ``_43433_/A2`` at
306.42 ps, is driven by ``_40775_`` (INVx2) over a net of 66 um whose
input comes from a hold cell, and the next ones are placement buffers
(BUFx2) on upright nets of 94 to 97 um up the store lanes, with 207 to
248 ps of setup slack at the end. At the repair stage these nets either
read under 150 ps on the placement estimate or were held for want of
setup room; they grew with the hold cells of the clock tree and ECO
stages and with the routed wire. The repair stage therefore cannot bound
them, and the trial cost 1.3 ps of the engine's setup slack.

A bound in the engine's ECO rounds on nets with setup room, as the quad
has (its ECO bound of 250 ps), is the cure that this reading points to.
It needs a new engine pass and, for the new views, a new quad pass; it
was not run. The engine's slew stays at 307.2 ps at SS, inside the kit's
bound, as an open item in the README.

Not run: the trial engine's ``signoff run`` and a quad on its views.
