Runs
====

Each row is one run of the flow that decided something. Timing is at SS
for setup and at SS and FF for hold, with 5% OCV and the specification's
uncertainties; before the clock tree the clocks are ideal and parasitics
come from placement. Records of the deciding runs are beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - trial synthesis, ``TXN_COUNT`` 16, 32, 64
     - ``9c9d594``
     - engine
     - synthesis
     -
     -
     -
     -
     -
     - 4,850 to 5,410 (cells), 11,380 to 11,944 with macros
   * - first placement, 8 chains
     - ``c78d74f`` with engine edits that landed in ``c126414``
     - engine
     - repair
     - -47.9
     - -116.7
     - +24.2 / +10.0
     - not routed
     - not routed
     - 6,306
   * - first placement
     - ``c78d74f``
     - quad
     - repair
     - +0.6
     - 0
     - +26.8 / +10.0
     - not routed
     - not routed
     - 5,185
   * - register read path
     - ``c2ba65d``
     - engine
     - placement
     - -242.7
     - -155,808
     - -10.2 / -11.4
     - not routed
     - not routed
     - 6,296
   * - inbound grant path
     - ``c1ea1ea``
     - engine
     - placement
     - -281.8
     - -92,941
     - -10.3 / -12.0
     - not routed
     - not routed
     - 6,252
   * - both paths fixed
     - ``3e88c73``
     - engine
     - repair
     - +0.2
     - 0
     - +27.9 / +10.0
     - not routed
     - not routed
     - 6,251
   * - after the completion fixes
     - ``c12f496``
     - engine
     - repair
     - +0.2
     - 0
     - +25.2 / +10.1
     - not routed
     - not routed
     - 6,273
   * - on the current engine
     - ``c12f496``
     - quad
     - repair
     - +8.0
     - 0
     - +28.7 / +10.1
     - not routed
     - not routed
     - 5,208
   * - clock tree
     - ``3e88c73``
     - engine
     - clock tree and repair
     - -35.4
     - -505.9
     - -17.2 / -20.8
     - not routed
     - not routed
     - 6,962

   * - routed, ECO and sign-off
     - ``acfa11e``
     - engine
     - GDS
     - +2.0
     - 0
     - +13.9 / +5.1
     - 0
     - 0
     - 7,149
   * - clock tree
     - ``4b4dac9``
     - quad
     - clock tree and repair
     - +0.2
     - 0
     - +18.6 / -8.0
     - not routed
     - not routed
     - 6,346
   * - global route
     - ``4b4dac9``
     - quad
     - global route
     - +0.2
     - 0
     - +14.6 / -4.0
     - 28
     - not routed
     - 6,367
   * - second global route, less held back on M3, M5, M7
     - ``4b4dac9``, layers of ``eacb2af``
     - quad
     - global route
     - +5.6
     - 0
     - +18.6 / -5.0
     - 0
     - not routed
     - 6,350
   * - detailed route, extracted
     - ``4b4dac9``, layers of ``eacb2af``
     - quad
     - detailed route (ECO stopped)
     - -61.8
     - -3,531
     - +13.9 / -3.6
     - 0
     - 0
     - 6,350
   * - second pass, route
     - ``dc1bf86``
     - engine
     - detailed route
     - -10.1
     - -62.2
     - +24.4 / -22.7
     - 0
     - 0
     - 6,870
   * - second pass, two ECO rounds and sign-off
     - ``dc1bf86``
     - engine
     - GDS
     - +0.1
     - 0
     - +24.7 / +5.4
     - 0
     - 0
     - 6,874
   * - third pass, two ECO rounds, sign-off of clocks, ir, slack, electrical
     - ``2795e1f``
     - engine
     - final database and views (no GDS)
     - -29.8
     - -294.2
     - +22.2 / +5.8
     - 0
     - 0
     - 6,895
   * - fourth pass, third pass without the leaf raise, whole sign-off
     - ``803d903``
     - engine
     - GDS
     - +2.5
     - 0
     - +23.8 / +5.4
     - 0
     - 0
     - 6,843
   * - fifth pass, one register moved onto its clock leaf in the first ECO round, whole sign-off PASS
     - ``92d090c``
     - engine
     - GDS
     - +2.5
     - 0
     - +23.8 / +5.4
     - 0
     - 0
     - 6,843
   * - third pass on the engine's fourth pass, two ECO rounds, whole sign-off
     - ``3aa5884``
     - quad
     - GDS
     - -38.7
     - -116.5
     - +28.9 / +8.9
     - 0
     - 0
     - 5,893
   * - fourth pass on the engine's fifth pass: M8 at 5 um and M7 centre pairs, ECO without HB buffers, partition-input hold to 60 ps, whole sign-off PASS
     - ``67e6f05``
     - quad
     - GDS
     - +14.0
     - 0
     - +29.0 / +14.5
     - 0
     - 0
     - 5,939
   * - fifth pass on the engine's fifth pass: engine-input hold from flat timing, repeaters at the repair stage, ECO slew bound 250 ps
     - ``939dad4``
     - quad
     - GDS
     - +10.7
     - 0
     - +33.8 / +13.3
     - 0
     - 0
     - 6,106
   * - closing run: ``make signoff`` from a clean clone with an empty build folder, both levels whole sign-off PASS and every own check
     - ``ad5ac78``
     - both
     - GDS, sign-off
     - +2.5 engine, +10.7 quad, +2.5 flat
     - 0
     - flat +23.7 / +3.3
     - 0
     - 0
     - 6,843 engine, 6,106 quad
   * - engine slew trial: repeaters at the repair stage on nets with 50 ps of room, held to 150 ps; worst slew 307.2 to 306.4 ps, not taken
     - ``e6a6405`` with two lines
     - engine
     - GDS
     - +1.2
     - 0
     - +28.8 / +5.4
     - 0
     - 0 (router)
     - 6,923
   * - mutant survivors: engine 16 and quad 90 proved unobservable (``make check-mutants``), and both cases disproved
     - see README
     - RTL
     - proof
     -
     -
     -
     -
     -
     -
   * - release 1.1: slew ECO on the released engine, two rounds (worst slew 307.2 to 242.8 ps, fanout 120 to 64); engine sign-off PASS
     - ``7a358a5``
     - engine
     - GDS, sign-off
     - +2.6
     - 0
     - +28.6 / +8.9
     - 0
     - 0
     - 6,881
   * - release 1.1: released quad with the ECO's engine, flat checks; sign-off 29 checks pass, ``frozen`` refuses an unchanged database (``tool:`` row), not signed off
     - ``7a358a5``
     - quad
     - GDS, sign-off
     - +10.7 quad, +2.7 flat
     - 0
     - flat +28.5 / +8.9
     - 0
     - 0
     - 6,106
   * - release 1.2, engine first pass on the mended RTL (stopped)
     - ``3428882`` before ``ad55ba4``
     - engine
     - detailed route
     - -52.2 at global route
     -
     -
     -
     -
     -
   * - release 1.2, engine second pass (stopped)
     - ``ad55ba4``
     - engine
     - detailed route
     - -18.7 at global route
     - -212.4
     - +27.0 / -15.9
     - 0
     -
     - 6,942
   * - release 1.2, engine third pass, four ECO rounds, whole sign-off PASS
     - ``fd014a4``
     - engine
     - GDS, sign-off
     - +0.6
     - 0
     - +19.4 / +5.3
     - 0
     - 0
     - 6,944
   * - release 1.2, quad first pass (stopped)
     - ``3428882``
     - quad
     - clock tree
     - -83.7
     - -28,571
     - +30.7 / +5.0
     - not routed
     - not routed
     -
   * - release 1.2, quad second pass, link state on the mesh request alone (stopped)
     - ``a7392d4``
     - quad
     - repair
     - -69.0
     - -25,768
     - +26.0 / +10.0
     - not routed
     - not routed
     -
   * - release 1.2, quad third pass, enable bit a cycle before ``mesh_up``
     - ``499a0aa``
     - quad
     - global route
     - -65.8
     - -17,293
     - +26.3 / +14.7
     - 0
     -
     -
   * - release 1.2, quad trial: route with the flit, allocation registers held at the middle
     - ``f092155``
     - quad
     - repair
     - -0.8
     - -0.8
     - +27.1 / +10.0
     - not routed
     - not routed
     - 5,507
   * - release 1.2, quad fourth pass, third ECO round with a 40 ps margin
     - ``94e4d19``
     - quad
     - GDS
     - -5.8
     - -7.1
     - +32.9 / +10.9
     - 0
     - 0
     - 6,113
   * - release 1.2, quad fifth pass, own-quad compare behind the mesh link register, slew round fourth
     - ``890d403``
     - quad
     - GDS, sign-off failed on 17 clock pin slews at TT
     - +3.4
     - 0
     - +30.2 / +3.6
     - 0
     - 0
     - 6,151
   * - release 1.2, quad fifth pass, far clock leaf registers behind buffers, hold round sixth
     - ``7f5fc76``
     - quad
     - GDS, whole sign-off PASS
     - +3.4
     - 0
     - +30.2 / +10.5
     - 0
     - 0
     - 6,155

The records are Trial synthesis of the engine, Engine placement at
889 ps, Quad placement at 889 ps, Engine routed and signed off at 889 ps,
Quad clock tree and global route, Flat checks without the engines'
parasitics, Engine second pass: power grid, clock tree and two ECO
rounds, Quad second pass on the engine's new views, Engine third
pass: ring channel kept free, late clock leaves raised, Engine
fourth pass: second-pass clock tree with the ring channel kept free,
Quad third pass: detailed route, two ECO rounds, GDS and sign-off, and
Engine fifth pass: one register moved onto its leaf in the first ECO round,
Quad fourth pass: bump grid for the lumped engines, ECO buffers without
HB cells, partition-input hold, Quad fifth pass: engine-input hold from flat
timing, repeaters at the repair stage, fixed outline, Closing run,
Cell kinds: what the flow adds to the synthesized netlist, Mutant
survivors, Engine slew trial: repeaters at the repair stage, Release 1.1: slew ECO on the
engine, and Release 1.2: the mended RTL laid out again. ``mte_engine_eco1.png`` is the engine of release 1.1 with the ECO's buffers in red.
``mte_engine_release_1_2.png`` is the engine's final database of release 1.2, and
``mte_quad_release_1_2.png`` the final database of the quad's fifth pass of release 1.2,
``mte_quad_release_1_2_fourth_pass.png`` that of its fourth pass.
``mte_quad_assembled.png`` is the
quad's final database of its fifth pass, the closing run's, with each engine
copy's macros drawn in its orientation. ``mte_quad_fourth_pass.png`` is the quad's
final database of its fourth pass with its M7 and M9 wiring.
``mte_quad_third_pass.png`` is the quad's final database of its third
pass, ``mte_engine_fourth_pass.png`` the engine's final database of the
fourth pass, before fill, and ``mte_engine_third_pass.png`` that of the third
pass. ``mte_engine_final.png`` is the filled engine of the second pass
and ``mte_quad_grt.png`` the quad at global route; the earlier pictures
are of the repaired engine of commit ``3e88c73``
(``mte_engine_place.png``) and of the repaired quad of commit
``c78d74f`` (``mte_quad_place.png``).
