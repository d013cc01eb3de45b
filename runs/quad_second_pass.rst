Quad second pass on the engine's new views
==========================================

The quad was built again from its floorplan on the engine views of the
engine's second pass, with the flow of commit ``dc1bf86`` (8 threads),
stage by stage with the ``redo-mte_quad-STAGE`` targets.

Causes and fixes ahead of the run
---------------------------------

The quad's first ECO had stopped in detailed routing with::

  [ERROR DRT-1231] Pin u_spine.g_input\[3\].u_input.g_vc\[1\].u_buffer.entry_flit\[179\]$_DFF_P_/D does not have access point

on a net that the repair had not touched. Commit ``dc1bf86`` routes an ECO
round in a step of its own that is tried again with the wires of every
net on the named cell taken out. On the earlier quad the second attempt
routed with 0 violations.

That quad then ended at -65.8 ps setup after its final extraction. The
worst path crossed a select net of 44 loads spread over 40 um, whose
extracted slew at the far load was 277 ps and whose wire cost 91 ps:

.. list-table::
   :header-rows: 1

   * - net
     - wire capacitance, global route estimate (fF)
     - wire capacitance, extracted (fF)
   * - ``net5995`` (44 loads)
     - 21.4
     - 27.0
   * - ``net8201`` (3 loads)
     - 23.8
     - 32.6
   * - ``net514`` (configuration data into an engine)
     - 39.7
     - 72.6

Extraction also showed slews of 450 to 806 ps on the configuration and
scan inputs of the engines, which cross the quad from its south edge.
A first try held the quad's slews to 100 ps from placement on. After its
clock tree 647 endpoints missed setup, the worst by 162.3 ps on a chain
input that crosses the quad through ten buffers into an engine, and
setup repair had not ended after an hour, so the run was stopped. The
bound now applies only in the two ECO rounds (150 ps), where the slews
come from extraction (``dc1bf86``).

Flat timing read the hold of the quad's inputs into the engines 14 ps
worse than the quad's own analysis, whose port budgets follow the mean
arrival of the spine's flops alone, so the quad keeps 15 ps of hold
margin from the clock tree on (``dc1bf86``).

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
     - -61.0
     - -4,180
     - +14.0 / -33.6
     - 27,535
     - 6
   * - repair
     - +0.6
     - 0
     - +26.4 / +10.2
     - 28,628
     - 2
   * - clock tree (1,780 hold buffers)
     - +3.5
     - 0
     - +34.0 / -0.6
     - 32,219
     - 12
   * - global route, no overflow
     - +1.0
     - 0
     - +33.8 / +1.9
     - 32,341
     - 15
   * - detailed route, extracted
     - -47.6
     - -3,250
     - +29.8 / -4.7
     - 32,341
     - 66
   * - ECO round 1
     - not finished
     -
     -
     -
     -

Global route had no overflow. Detailed route ended after 64 iterations
with one violation, a short between the quad net ``net7784`` and the M6
blockage of ``u_engine0`` at (166.5, 221.8). Commit ``dc1bf86`` makes the
ECO rounds route such nets again. After extraction the worst setup path
runs from the mesh input buffer's ``empty`` flag into the spine's output
registers toward the engines (``engine_rx_flit``), as in the earlier run.
The flow's clock report after extraction gives the spine's flops 446.4
to 477.5 ps and the engine clock pins 197.2 to 209.1 ps at SS (late
arrivals over the 5% derate).

The first ECO round found 1,427 slews over 150 ps and put 1,970 buffers
on them, and repaired setup by sizing and threshold voltage to +1.0 ps,
with the new buffers timed by wire load (EST-0027)::

  [INFO RSZ-0034] Found 1427 slew violations.
  [INFO RSZ-0038] Inserted 1970 buffers in 1427 nets.
       0* | ... | -100.980 |    -1310.6 |    -8482.6 |    369 | u_spine.g_input\[1\].u_input.g_vc\[0\].credit$_DFF_PN0_/D
    final | ... |    1.012 |        0.0 |        0.0 |      0 | engine_rx_flit\[89\]$_DFF_P_/D

Its incremental global route of the changed nets was still in maze
routing after 50 minutes when the session's time ran out, so the quad of
this pass has no ECO result, final database, GDS, views or sign-off run.
So many new buffers on the long configuration and scan nets belong in
the stages before routing: the next pass repairs those nets there, with
a wire length bound in place of a slew bound, which strung the chain
inputs with buffers.

Not run on this pass: the quad's ECO rounds to the end, fill, GDS, views,
``signoff run signoff/mte_quad.toml``, the quad's scan shift simulation
and ``make signoff``.

Flat checks on the routed quad of this pass, before its ECO, with the
engine of the second pass (``make check-clock`` and ``check-flat-func``
run by hand on these layouts, joined parasitics): clock insertion
546.1 ps and skew 81.6 ps, within 595 ps and 100 ps (pass); func setup
-47.6 ps at SS, hold -4.6 ps at SS and -27.1 ps at FF (fail). The shift
mode was not run. ``mte_quad_route.png`` is the routed quad of this pass.
