Quad fourth pass: bump grid for the lumped engines, ECO buffers without HB cells, partition-input hold
======================================================================================================

The quad was built from its floorplan to GDS and views on the views of the
engine's fifth pass (runs, Engine fifth pass), with the flow of commit
``67e6f05`` (8 threads; 58 minutes from floorplan to GDS for the first run,
25 minutes for the ECO rounds, final stage and GDS of the second).

Causes found in the third pass
------------------------------

Slews and setup. The final database of the third pass held 101 ``HB1xp67``
delay cells named ``wire*``: the two ECO rounds' slew repair had taken the
hold cells, which stay usable for hold repair, as buffers. On the worst
path, ``cfg_req_wdata[16]`` into ``u_engine0``, five of them in a row
carried the net, one driving 15.7 fF with a slew of 360.6 ps, and they
drove all 53 pins over 320 ps and the one output over its capacitance.
The ECO rounds now bar the HB cells from slew and setup repair and free
them again for hold repair.

Static drop. In the sign-off analysis the current of each engine copy
leaves at the middle of each of the copy's 32 M6 supply straps, on the
copy's centre line (x = 86.4 um for ``u_engine0`` and ``u_engine2``), so
every copy's whole current runs along its M6 straps from the nearest quad
M7 straps (2.8 um and 8.0 um away) and down those two M7 straps from M8
straps 40 um apart. The branch currents of the third pass's analysis show
it: 3.3 mA on single M6 pieces into x = 86.4 um, and 9.5 mA on M8 pieces
near x = 71 um. A trial on the quad's power stage, with only the engines'
current (55.2 mW each) and the bumps as the only sources, read:

.. list-table::
   :header-rows: 1

   * - quad grid above the engines
     - VDD drop
   * - third pass: M7 0.544 um every 10.8 um, M8 1.6 um every 40 um a rail
     - 4.57%
   * - M8 every 10 um a rail
     - 2.67%
   * - M8 every 10 um, and an M7 VDD and VSS pair over each copy's centre line
     - 1.96%
   * - M8 every 10 um, and a 1.6 um M7 pair over the centre line
     - 2.43%
   * - M8 every 5 um a rail
     - 1.86%
   * - M8 every 5 um and the 0.544 um centre pair (taken)
     - 1.07%
   * - M8 3.2 um every 10 um
     - not built: M8 is at most 2.0 um wide (PDN-0107)

M8 carries no signals, so its straps cost no routing; the centre pair takes
about two M7 tracks over each copy. The bumps stay where they were (the
power stage's ``bumps.tsv`` is byte for byte the third pass's), since
they are now placed on the 40 um array by row rather than where an M8 strap
of their net runs. An engine draws its current over its whole area, so the
lumped analysis bounds the drop from above.

Hold at the engines' inputs. ``write_timing_model`` ignores on-chip
variation: the engine's FF view gave ``core_req_valid`` a hold value of
136.07 ps with the engine's derates of 0.95 and 1.05, with 0.8 and 1.2,
and with none. Flat timing of the third pass read hold at that input
25.1 ps worse than the quad's own analysis. The ECO rounds now put delay
cells in front of each engine input with less hold slack than a set bound,
while its setup slack keeps 80 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS SS (ps)
     - setup TNS (ps)
     - hold WNS SS / FF (ps)
     - standard cells
   * - placement
     - -59.1
     - -6,493
     - +15.1 / -24.5
     - 27,989
   * - repair
     - 0.0
     - 0
     - +26.6 / +10.6
     - 29,098
   * - clock tree
     - -10.7
     - -10.9
     - +29.1 / +1.3
     - 32,442
   * - global route, no overflow
     - +0.5
     - 0
     - +27.7 / -3.0
     - 32,596
   * - detailed route, 0 violations, extracted
     - +2.1
     - 0
     - +19.6 / -9.3
     - 32,596
   * - first run, ECO round 1 (84 slew buffers, 237 hold buffers, 219 input delay cells at 35 ps), extracted
     - -2.5
     - -8.0
     - +28.9 / +14.8
     - 33,151
   * - first run, ECO round 2 and final, extracted
     - +2.2
     - 0
     - +28.9 / +15.0
     - 33,157
   * - second run, ECO round 1 (input delay cells at 60 ps, setup margin 10 ps), extracted
     - -0.8
     - -1.2
     - +29.0 / +14.8
     - 33,639
   * - second run, ECO round 2 and final, extracted
     - +14.0
     - 0
     - +29.0 / +14.5
     - 33,647

The first run
-------------

Its ECO rounds repaired setup to zero and held the engines' inputs to
35 ps. Its whole ``signoff run --record`` (6 jobs, 25 minutes) ended::

  SIGNOFF FAIL mte_quad (not signed off): 28 passed; failed: slack
  FAIL  slack   output_setup/func/SS: -0.001106 ns, u_engine0/scan_out[0] to scan_out[0]; 1 of 497 endpoints miss
  PASS  ir      drop/VDD 1.20%, drop/VSS 1.00% (at most 1.6)
  PASS  drc, lvs, electrical, clocks, levels and the rest

The flow read that path at +3.3 ps. Its data arrived at 989.3 ps in both,
but the output delay counts from the clock arrival of the register nearest
the mean, which each tool picks from its own extraction: the flow took
``u_spine...entry_flit[192]`` at 483.6 ps, sign-off ``engine_rx_flit[484]``
at 479.2 ps. The second run's ECO rounds keep setup 10 ps above zero.

Flat timing of the first run (``make check-flat-func``) read setup +2.2 ps
and hold +23.3 ps at SS, and hold -8.1 ps at FF on ``core0_req_valid`` into
``u_engine0/u_core_if.tail[1]``. One ``HB2xp67`` stood in front of that
input: the quad's analysis timed it at 55.2 ps, driving the 12.48 fF that
the engine's view gives the pin, and read +42.5 ps of hold there, while
flat timing timed it at 15.0 ps. The second run holds the engines' inputs
to 60 ps; it put 707 delay cells in front of them in three passes, and left
8 inputs under 60 ps whose setup slack was under 80 ps (the four
``core_rsp_ready`` at 32.7 to 46.0 ps, and ``core_req_valid`` of three
copies after two cells).

Sign-off of the second run
--------------------------

``signoff run signoff/mte_quad.toml --record`` (6 jobs, 34 minutes, DRC
most of it) on the second run's GDS, with the engine's fifth-pass run as
its engine report::

  SIGNOFF PASS mte_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  slack       setup +15.3 ps at SS (engine_rx_flit[283]), output scan_out[0] +14.4 ps;
                    hold +29.0 ps SS, +22.7 ps TT, +14.5 ps FF
  PASS  ir          drop/VDD 1.1996 % (at most 1.6), 8.4 mV at u_engine2 (86.4, 70.884); drop/VSS 1.003 %
  PASS  electrical  0 pins over; worst slew 292.3 ps at SS, worst load 12.56 fF
  PASS  clocks      port skew 13.0 ps at SS, clock slew 50.2 ps at TT, 8,372 register clock pins
  PASS  drc (0), lvs, levels, equiv, gatesim, crossings, power, mutants, coverage and the rest

Figures: 33,647 cells, 5,938.8 um2 of cells, utilization 89.9%, power
229.3 mW with the four engines (220.9 mW in macros), clock insertion
447.8 ps at SS (mean), mutants 100% and 95%, lines 99.6% and branches
98.9%. ``runs/signoff.csv`` holds the figures that this run recorded.

Own checks on the second run, in this folder's build: flat timing in func
mode (``make check-flat-func``) reads setup +2.5 ps and hold +23.7 ps at
SS and hold -6.6 ps at FF, on ``core_req_valid`` and ``core_rsp_ready``
inputs that kept no further delay cell for lack of setup slack
(``u_engine3/u_core_if.tail[1]``, ``u_engine1/core_rsp_valid``); flat
shift mode passes (setup +712.5 ps, hold +31.2 ps at SS and +1.8 ps at FF).
The picture ``mte_quad_fourth_pass.png`` shows the final database's cells
and its M7 and M9 wiring and straps; the engine copies' abstracts show no
cells.

make signoff from a clean clone
-------------------------------

A clean clone of the repository, with an empty build folder, built the
engine from synthesis to GDS and views (``make mte_engine-gds
mte_engine-views``, commit ``92d090c``), then ran ``make -j2 signoff`` on
commit ``67e6f05``, whose first step ran the engine's two ECO rounds again
for the changed ``flow/eco.tcl``, and was brought to commit ``12ce0b3``
(records and pending list only) before its quad sign-off started. From
synthesis to the last check it took 3 hours 48 minutes next to the other
runs of this pass. Its engine netlist, reports and Liberty views equal
this folder's byte for byte, and its quad's final report equals the
second run's.

::

  SIGNOFF PASS mte_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS mte_quad: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  CHECK scan-mte_engine PASS 11 chains, 7704 flops, 700 to 701 long, 957 shifts
  CHECK xprop PASS 16 control groups known in all 64 cycles after both resets
  CHECK latency PASS 3 to 3 cycles over 32 source, target and vc pairs, limit 4
  CHECK figures-mte_engine PASS SLVT 4.7% of 46487 cells, utilization 61.1%
  CHECK figures-mte_quad PASS SLVT 4.7% of 33647 cells, utilization 89.9% (36.3% outside the partitions),
                         2 plain channels up to 4.344 um
  CHECK clock PASS clk 39151 sinks, insertion 541.8 ps, skew 92.7 ps; reg_clk 89 sinks, insertion 69.9 ps, skew 2.5 ps
  CHECK scan-mte_quad PASS 57 chains, 39188 flops, 89 to 701 long, 957 shifts
  CHECK flat-func FAIL func: setup ss 2.5 ps, hold ss 23.7 ps, setup ff 167.5 ps, hold ff -6.6 ps
  CHECK flat-shift PASS shift: setup ss 712.5 ps, hold ss 31.2 ps, setup ff 796.8 ps, hold ff 1.8 ps

``make signoff`` failed on the flat func check, the one listed miss, and
make stopped before ``check-power-sources``, which then ran alone in the
same clone: ``CHECK power-sources PASS 399 feed points match bumps.tsv``.
The own checks now run under ``make -k``, so that one failing check leaves
the others to run. The quad's sign-off in this run compared its figures
with ``runs/signoff.csv`` (``record`` passed).
