Closing run
===========

``make signoff SIGNOFF_RECORD=--record`` ran in a clean clone of the
repository with an empty build folder. It rebuilt both levels from RTL to
GDS and views, ran ``signoff run`` on the engine and then on the quad, and
ran every own check (``make checks``), all at 8 flow threads.

The clone started at commit ``2e50b0f``. Its engine stages ran there
(``make mte_engine-gds mte_engine-views``, 57 minutes). The clone was
then brought to ``525f03a`` for the engine's sign-off run and to
``ad5ac78`` for the quad's stages and the rest of ``make signoff``; the
quad's flow was restarted once, from its power grid stage, for a comment
in ``flow/pdn_quad.tcl``. None of these commits changed a source of the
engine's stages. The engine's databases, netlist and views came out byte
for byte those of its fifth pass, and the quad's final database and
netlist byte for byte those of its fifth pass in the working build.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``signoff run`` on ``mte_engine``
     - ``SIGNOFF PASS``, 28 checks passed
   * - ``signoff run`` on ``mte_quad``
     - ``SIGNOFF PASS``, 29 checks passed, the outline goal included
   * - own checks
     - all 30 pass (below)
   * - ``runs/signoff.csv``
     - written by both runs (``--record``)

.. list-table::
   :header-rows: 1

   * - figure
     - engine
     - quad
   * - setup at SS (ps)
     - +2.5
     - +10.7
   * - hold at SS / TT / FF (ps)
     - +23.8 / +12.8 / +5.6
     - +33.8 / +22.8 / +13.3
   * - port register skew, func (ps, at most 44.45)
     - 29.4
     - 22.5
   * - worst signal slew at SS (ps)
     - 307.2
     - 244.9
   * - static drop VDD / VSS (%)
     - 0.38 / 0.34 (at most 0.4)
     - 1.20 / 1.00 (at most 1.6)
   * - DRC, LVS
     - 0, pass
     - 0, pass
   * - placed cells, cell area (um2)
     - 46,487, 6,842.7
     - 34,549, 6,106.0
   * - die area (um2)
     - 22,381.6 (at most 22,382)
     - 106,999.0 (at most 107,000)
   * - power in the workload at TT (mW)
     - 55.2
     - 229.4 with the four engines

The own checks printed (``make checks``, 4 threads)::

  CHECK scan-mte_engine PASS 11 chains, 7704 flops, 700 to 701 long, 957 shifts, 1 reset synchronizer stages passed
  CHECK scan-mte_quad PASS 57 chains, 39188 flops, 89 to 701 long, 957 shifts, 8 reset synchronizer stages passed
  CHECK xprop PASS 16 control groups known in all 64 cycles after both resets, 14 unknown before
  CHECK latency PASS 3 to 3 cycles over 32 source, target and vc pairs, limit 4
  CHECK figures-mte_engine PASS 6_final.odb: SLVT 4.7% of 46487 cells, utilization 61.1%
  CHECK figures-mte_quad PASS 6_final.odb: SLVT 4.6% of 34549 cells, utilization 90.0% (37.3% outside the partitions),
    2 plain channels up to 4.344 um with 1 logic cells in them
  CHECK clock PASS clk 39151 sinks, insertion 532.6 ps, skew 86.2 ps; reg_clk 89 sinks, insertion 70.4 ps, skew 2.9 ps
  CHECK flat-func PASS func: setup ss 2.5 ps, hold ss 23.7 ps, setup ff 193.4 ps, hold ff 3.3 ps
  CHECK flat-shift PASS shift: setup ss 715.9 ps, hold ss 31.2 ps, setup ff 798.4 ps, hold ff 5.6 ps
  CHECK power-sources PASS 399 feed points match build/flow/mte_quad/bumps.tsv
  CHECK pins PASS 3623 pins: 512 of the partition, 2048 in 4 copies with 1068 spine links, 1063 of the quad
  CHECK level-drop PASS VDD 1.15% + 0.38% = 1.53%, VSS 1.31% + 0.34% = 1.65% (quad on the engine pins + engine,
    at most 2%); 256 engine M6 pins reached from M7, 55.23 mW per engine spread by cells
  CHECK cells-mte_engine-6_final PASS 315288 instances in 18 kinds, 46487 without taps, end caps, fillers and macros
  CHECK cells-mte_quad-6_final PASS 341682 instances in 17 kinds, 34549 without taps, end caps, fillers and macros

The cell kinds of the other stages passed as well (runs, Cell kinds: what
the flow adds to the synthesized netlist). The whole ``make signoff`` ran
from 08:37 to 09:18 after the flows; the engine's flow took 57 minutes,
the quad's 80 minutes from synthesis to GDS.

What stays open is one pending row, ``level-drop``: sign-off's drop
analysis gives each engine copy's whole current to the V6 stacks at its
centre line and cannot spread it over the copy's supply pins, so the
level-drop check stands in for the drop between the levels. The engine's
worst signal slew, 307.2 ps at SS against the kit's 320 ps, was not
worked on. The SRAM macros have one typical Liberty view each, so their
timing, power and drop figures are estimates. The mutant survivors were
open at this run: the engine's survivor 16 (a descriptor bit that is
never read back) and the quad's survivor 90 (an owed-acknowledgement age
compare) were neither killed by a test nor proved equivalent. Both were
later proved unobservable (runs, Mutant survivors).

``make handoff`` then ran in the same clone and wrote its 34 files with
their manifest.

Release
-------

``signoff run --release`` then ran on both levels in the same clone, with
the pending list that holds only the ``level-drop`` row::

  SIGNOFF PASS mte_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both include the ``record`` check against the figures that the closing
run wrote into ``runs/signoff.csv``. The quad's run noted survivor 90 of
its control mutants (``rtl/mte_responder.sv`` line 278, the compare
``owed_kept == 4'(entry)`` stuck at 1) within its 95%.

Rebuild with signoff 1.6d
-------------------------

On a new machine, with an empty build folder and signoff 1.6d installed,
``make signoff`` ran again in a clean clone of ``5473092`` (the flow and
design sources of the closing run), from 15:02 to 18:16 at 8 flow
threads: the engine's flow took 48 minutes to GDS, and the engine's
views are written one corner to a session, so its fast view carries
the fast clock-to-output (``core_rsp_valid`` 273 ps in the FF view
against 427 ps in the SS view, at the first index of each table).

::

  SIGNOFF PASS mte_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  CHECK flat-func PASS func: setup ss 2.5 ps, hold ss 23.7 ps, setup ff 193.4 ps, hold ff 3.3 ps
  CHECK flat-shift PASS shift: setup ss 715.9 ps, hold ss 31.2 ps, setup ff 798.4 ps, hold ff 5.6 ps
  CHECK level-drop PASS VDD 1.15% + 0.38% = 1.53%, VSS 1.31% + 0.34% = 1.65% (quad on the engine pins + engine,
    at most 2%); 256 engine M6 pins reached from M7, 55.23 mW per engine spread by cells

All 30 own checks of that commit passed (the two mutant proofs came
later and ran on their own), and both ``record`` checks
found the figures of ``runs/signoff.csv``: the same cell counts,
slacks, power and drops as the closing run. The quad's ``ir`` check of
1.6d still gives each engine copy its whole 55.23 mW as the power of
the engine instance and reads the same 1.20% on VDD and 1.00% on VSS, so
the ``level-drop`` row stays open with its reason brought up to date.
The databases of the two builds were not compared byte for byte, since
the first build is gone with its machine.

``signoff run --release`` with 1.6d then ran on both levels in the same
clone, brought to ``54a04ea`` (the pending list with the updated
``level-drop`` reason; no flow or design source changed), each with its
own output folder::

  SIGNOFF PASS mte_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
