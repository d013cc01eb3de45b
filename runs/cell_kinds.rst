Cell kinds: what the flow adds to the synthesized netlist
=========================================================

The engine grows from 33,543 synthesized standard cells to 46,487 placed
cells, and the quad's own level from 21,814 to 34,549. These are sign-off's
``synth_cells`` and ``placed_cells`` of both levels in the closing run
(runs, Closing run). ``scripts/cell_kinds.tcl`` counts the instances of one
database by kind, and ``make cell-kinds`` runs it on each level's
synthesized netlist and on each stage's database, 2 threads, 31 seconds for
both levels. It writes ``build/checks/cells/<level>.tsv`` and a readable
``<level>.txt``.

Each instance is given its kind by its name and its master, as the flow's
scripts and OpenROAD's commands name what they add (``place*``, ``wire*``,
``rebuffer*``, ``hold*``, ``clkbuf_*`` and so on). The kinds exclude one
another. An instance that no kind claims, or more than one, stops the count,
so every column adds up to the stage's instances. Every instance counted as
synthesized logic must also be a cell of ``1_synth.v`` under the same name,
and every netlist cell still present must be counted as synthesized logic,
or the count stops as well.

Databases
---------

Every figure below comes from ``build/flow/<level>/<stage>.odb``, where
``<stage>`` is the column's name, and the ``synth`` column from
``build/flow/<level>/1_synth.v``, as they stood when the target ran: the
engine's fifth pass and the quad's fifth pass (closing run). Each level's
``6_final.odb`` has the SHA-256 that the closing run's sign-off recorded
(``41c3b272...`` for the engine, ``8c330288...`` for the quad), and the
``6_final`` column's cells without taps, end caps, fillers and macros equal
sign-off's ``placed_cells`` on both levels. Stage
``9_grt`` is listed as well, because the repair after global routing adds
cells. Detailed routing adds none (``9_grt`` and ``10_route`` are equal).

Engine (``mte_engine``):

================================================  ======  =======  ========  ======  ======  ========  ======  =======  =======
kind                                               synth  6_place  7_repair   8_cts   9_grt  10_route  10_eco  10_eco2  6_final
================================================  ======  =======  ========  ======  ======  ========  ======  =======  =======
synthesized logic                                 33,543   33,532    33,530  33,530  33,530    33,530  33,530   33,530   33,530
tie cells                                              0        0     2,576   2,576   2,576     2,576   2,576    2,576    2,576
end caps                                               0    3,288     3,288   3,288   3,288     3,288   3,288    3,288    3,288
tap cells                                              0      766       766     766     766       766     766      766      766
scan muxes                                             0    2,425     2,425   2,425   2,425     2,425   2,425    2,425    2,425
scan enable tree                                       0      798       798     798     798       798     798      798      798
port buffers                                           0      489       489     489     489       489     489      489      489
placement buffers                                      0    3,832     3,824   3,817   3,804     3,804   3,804    3,804    3,804
slew and wire repair buffers                           0        4         6       6      79        79      79       79       79
setup repair buffers                                   0        0        32      51      81        81      81       81       81
setup repair clones                                    0        0        15      19      33        33      33       33       33
hold cells                                             0        0       236     925   1,080     1,080   1,082    1,082    1,082
clock tree buffers                                     0        0         0   1,067   1,067     1,067   1,067    1,067    1,067
clock tree dummy loads                                 0        0         0     486     486       486     486      486      486
clock buffers of the flow                              0        0         0      36      36        36      36       36       36
ECO hold cells                                         0        0         0       0       0         0       1        1        1
SRAM macros                                           11       11        11      11      11        11      11       11       11
fillers                                                0        0         0       0       0         0       0        0  264,736
all instances                                     33,554   45,145    47,996  50,290  50,549    50,549  50,552   50,552  315,288
cells without taps, end caps, fillers and macros  33,543   41,080    43,931  46,225  46,484    46,484  46,487   46,487   46,487
netlist cells under their own name                33,543   33,532    33,530  33,530  33,530    33,530  33,530   33,530   33,530
of these on another master                             0    5,461     5,698   5,780   6,018     6,018   6,019    6,019    6,019
of these swapped to scan flops                         0    5,279     5,279   5,279   5,279     5,279   5,279    5,279    5,279
netlist cells gone                                     0       11        13      13      13        13      13       13       13
================================================  ======  =======  ========  ======  ======  ========  ======  =======  =======

Quad level (``mte_quad``):

================================================  ======  =======  ========  ======  ======  ========  ======  =======  =======
kind                                               synth  6_place  7_repair   8_cts   9_grt  10_route  10_eco  10_eco2  6_final
================================================  ======  =======  ========  ======  ======  ========  ======  =======  =======
synthesized logic                                 21,814   21,798    21,797  21,797  21,797    21,797  21,797   21,797   21,797
tie cells                                              0        0       532     532     532       532     532      532      532
end caps                                               0    6,262     6,262   6,262   6,262     6,262   6,262    6,262    6,262
tap cells                                              0      596       596     596     596       596     596      596      596
scan muxes                                             0      530       530     530     530       530     530      530      530
scan enable tree                                       0      126       126     126     126       126     126      126      126
port buffers                                           0    1,053     1,053   1,053   1,053     1,053   1,053    1,053    1,053
placement buffers                                      0    4,479     4,479   4,474   4,471     4,471   4,471    4,471    4,471
slew and wire repair buffers                           0        3     1,728   1,730   1,730     1,730   1,735    1,735    1,735
setup repair buffers                                   0        0         0       1       1         1       1        1        1
hold cells                                             0        0       577   2,074   2,219     2,219   2,457    2,464    2,464
clock tree buffers                                     0        0         0   1,154   1,154     1,154   1,154    1,154    1,154
clock tree dummy loads                                 0        0         0     655     655       655     655      655      655
clock buffers of the flow                              0        0         0      21      21        21      21       21       21
ECO flat-timing hold cells                             0        0         0       0       0         0       8       10       10
partition macros                                       4        4         4       4       4         4       4        4        4
fillers                                                0        0         0       0       0         0       0        0  300,271
all instances                                     21,818   34,851    37,684  41,009  41,151    41,151  41,402   41,411  341,682
cells without taps, end caps, fillers and macros  21,814   27,989    30,822  34,147  34,289    34,289  34,540   34,549   34,549
netlist cells under their own name                21,814   21,798    21,797  21,797  21,797    21,797  21,797   21,797   21,797
of these on another master                             0    8,016     8,243   8,264   8,279     8,279   8,280    8,280    8,280
of these swapped to scan flops                         0    7,842     7,842   7,842   7,842     7,842   7,842    7,842    7,842
netlist cells gone                                     0       16        17      17      17        17      17       17       17
================================================  ======  =======  ========  ======  ======  ========  ======  =======  =======

Kinds that are zero at every stage are left out: setup repair clones on the
quad, clock gate copies (``flow/clock_quad.tcl`` copied none, "clock: 0
clock gates copied for their flops in another region" in the quad's
``8_cts.log``), ECO hold cells on the quad, ECO flat-timing hold cells on
the engine, ECO partition-input hold cells (``eco_partition_hold_*``, which
the quad's fourth pass placed and no database of this build holds), and the
macros of the other level. The flow places no decap cells, and a decap
would stop the count as an unknown kind.

Of the engine's 12,944 added cells, placement buffers (3,804), tie cells
(2,576), scan muxes (2,425), the clock tree (1,589 with its dummy loads and
the flow's own buffers) and hold cells (1,082) make up 11,476. Of the
quad's 12,735, placement buffers (4,471), hold cells (2,464), the clock
tree (1,830), slew and wire repair buffers (1,735) and port buffers (1,053)
make up 11,553.

Quad against its fourth pass
----------------------------

The quad's fifth pass changed two steps of the flow (runs, Quad fifth
pass), and the engine is unchanged: its table above is the one of the
fourth pass, figure for figure. The quad's columns up to ``6_place`` are
also those of the fourth pass. From the repair stage on, these final
counts changed:

.. list-table::
   :header-rows: 1

   * - kind
     - fourth pass
     - fifth pass (closing run)
   * - cells without taps, end caps, fillers and macros
     - 33,647
     - 34,549
   * - slew and wire repair buffers
     - 90
     - 1,735
   * - ECO partition-input hold cells
     - 709
     - 0
   * - ECO flat-timing hold cells
     - 0
     - 10
   * - hold cells
     - 2,512
     - 2,464
   * - placement buffers
     - 4,472
     - 4,471
   * - clock tree dummy loads
     - 652
     - 655
   * - clock buffers of the flow
     - 19
     - 21
   * - fillers
     - 306,060
     - 300,271
   * - netlist cells on another master
     - 8,081
     - 8,280

The repair stage now holds every net with 50 ps of setup room to 150 ps
slew. ``7_repair.log`` reports the buffers that this added::

  [INFO RSZ-0038] Inserted 1725 buffers in 1069 nets.

The slew and wire repair buffers therefore rise from 3 to 1,728 at this
stage, where the fourth pass added none. The clock tree stage adds 2 more
and the first ECO round 5, for the 4 nets over the rounds' 250 ps slew
bound (RSZ-0038 of each stage). The same repair resized 409 instances for
slew (RSZ-0039), and 227 synthesized cells took another master at this
stage, against 20 in the fourth pass.

The ECO rounds no longer hold every engine input to 60 ps on the engine's
timing view. Each round times the quad flat and puts ``eco_flat_hold_*``
cells in front of the engine inputs under 5 ps of flat hold slack. The
first round's ``10_eco.log`` and the second's ``10_eco2.log`` count them,
10 in place of the fourth pass's 709 ``eco_partition_hold_*`` cells::

  eco: 8 delay cells in front of partition inputs, 0 inputs short of 5 ps
  eco: 2 delay cells in front of partition inputs, 0 inputs short of 5 ps

The clock tree and hold repair ran on the changed netlist. The clock tree
stage built 3 more dummy loads (CTS-0207) and 2 more gate delay buffers
("clock: 7 delay buffers in front of 7 clock gates, 2 trimmed"), and 48
fewer hold cells stand in the final database. With 902 more cells in the
rows, the filler step placed 5,789 fewer fillers.

Causes
------

The table gives the step that makes each kind and the report line that
counts it, for the stages where the kind grows.

.. list-table::
   :header-rows: 1

   * - kind
     - names and masters
     - made by
     - report
     - count supported
   * - synthesized logic
     - ``_N_``, ``...$_DFF..._``, ``....u_icg``
     - synthesis, then sizing and the scan swap under the same name
     - ``synth_stat.rpt``: 33,554 cells with 11 macros, 21,818 with 4
       partitions; removals below
     - yes
   * - tie cells
     - the load's name and a number, ``TIEHIx1``, ``TIELOx1``
     - ``repair_tie_fanout``, ``flow/repair.tcl``
     - RSZ-0042: 21 and 2,555 (engine), 532 (quad)
     - yes
   * - end caps
     - ``PHY_EDGE_ROW_*``, ``TAPCELL_ASAP7_75t_L``
     - ``tapcell``, ``flow/tapcell.tcl``
     - TAP-0004: 2,944 (engine), 6,262 (quad)
     - quad yes, engine no (below)
   * - tap cells
     - ``TAP_TAPCELL_ROW_*``, ``TAPCELL_ASAP7_75t_L``
     - ``tapcell``
     - TAP-0005: 766, 596
     - yes
   * - scan muxes
     - ``scan_mux_N``, ``AO22x1``
     - ``flow/scan.tcl``, in front of each flop with an asynchronous
       reset
     - "scan: 2425 scan muxes", "530 scan muxes"
     - yes
   * - scan enable tree
     - ``scan_enable_buffer_N`` (``BUFx4``), ``scan_enable_inverter_N``
       (``INVx2``)
     - ``flow/scan.tcl``
     - "scan: 546 buffers in 3 levels on scan_en" on both levels; no line
       counts the inverters
     - buffers yes, inverters no (below)
   * - port buffers
     - ``inputN``, ``outputN``, ``BUFx2``
     - ``buffer_ports``, ``flow/place.tcl``
     - RSZ-0027 and RSZ-0028: 259 and 241 (engine), 563 and 497 (quad);
       11 and 7 of them were taken out again by placement
     - yes, in the stage's total
   * - placement buffers
     - ``placeN``, ``BUF*``
     - the repair inside ``global_placement -timing_driven``, whose
       changes are kept (GPL-0101)
     - RSZ-0038 and the removed and inserted buffers of both timing-driven
       iterations: net 3,825 (engine) and 3,927 (quad). These equal the
       stage's new ``place*``, ``wire*`` and ``load_slew*`` cells (3,836 and
       4,482) less the buffers taken out, 11 port buffers on the engine and
       on the quad 7 port buffers, 2 synthesized ``BUFx2`` and the 546 scan
       enable buffers
     - yes, in the stage's total
   * - slew and wire repair buffers
     - ``wireN``, ``load_slewN``, ``BUF*``
     - ``repair_design`` in placement, repair, clock tree, global route
       and the ECO rounds
     - RSZ-0038 of each stage: 2 and 74 (engine), 1,725, 2 and 5 (quad)
     - yes; at global route the engine holds 73, and RSZ-0059 reports one
       removal more than the earlier cells that are gone
   * - setup repair buffers
     - ``rebufferN``, ``split``, ``splitN``, ``BUF*``
     - ``repair_timing -setup`` in repair, clock tree and global route
     - RSZ-0045 and RSZ-0040: 32, 22 and 30 (engine), 1 (quad), less
       the removals of RSZ-0059
     - yes; at the clock tree the engine holds 21 new, with one removal
       more reported than the earlier cells that are gone
   * - setup repair clones
     - ``cloneN`` on the cloned cell's master
     - gate cloning of ``repair_timing -setup``
     - RSZ-0049: 15, 4 and 15, one clone removed again at global route
     - yes
   * - hold cells
     - ``holdN``, ``HB4xp67`` (a few ``BUFx2``, one ``BUFx4`` on the
       quad)
     - ``repair_timing -hold`` in repair, clock tree, global route and the
       ECO rounds
     - RSZ-0032 of each stage
     - partly (below)
   * - clock tree buffers
     - ``clkbuf_*``, ``delaybuf_N_clk``, ``BUFx12``, ``BUFx16f``
     - ``clock_tree_synthesis`` in ``flow/clock_engine.tcl`` and
       ``flow/clock_quad.tcl``
     - CTS-0018 lines add up to 1,051 and 1,135 buffers, CTS-0036 to 15
       and 18 delay buffers
     - partly (below)
   * - clock tree dummy loads
     - ``clkloadN``, ``INV*``, ``CKINVDC*``, ``BUF*``; every output
       unconnected
     - ``clock_tree_synthesis``
     - CTS-0207 lines add up to 486 and 655
     - yes
   * - clock buffers of the flow
     - ``clock_pin_buffer``, ``clock_macro_N``, ``clock_delay_N``;
       ``clock_trunk_N``, ``clock_arm_N``, ``clock_tap_u_engineN``,
       ``clock_spine_delay_N``
     - ``flow/clock_engine.tcl``, ``flow/clock_quad.tcl``,
       ``flow/clock_gates.tcl``
     - "clock:" lines: 13 macro pin buffers and 22 gate delay buffers
       (engine), 3 spine delay buffers and 7 gate delay buffers (quad)
     - partly (below)
   * - ECO hold cells
     - ``eco_hold_N``, ``HB2xp67``
     - ``flow/eco.tcl``, at endpoints that hold repair left
     - "eco: 1 delay cells in front of hold endpoints" (engine, first
       round)
     - yes
   * - ECO flat-timing hold cells
     - ``eco_flat_hold_10_eco_N``, ``eco_flat_hold_10_eco2_N``,
       ``HB1xp67`` to ``HB4xp67``
     - ``flow/eco.tcl``, hold at the partitions' inputs from flat timing
     - "eco: 8 delay cells in front of partition inputs" in the first
       round, "eco: 2 delay cells in front of partition inputs" in the
       second
     - yes
   * - SRAM and partition macros
     - ``*.u_macro``, ``fakeram*``, ``fakeregfile*``; ``u_engineN``,
       ``mte_engine``
     - synthesis
     - ``synth_stat.rpt``
     - yes
   * - fillers
     - ``FILLER_*``, ``FILLER*``
     - ``filler_placement``, ``flow/final.tcl``
     - DPL-0001: 264,736 and 300,271
     - yes

Synthesized logic against the netlist
-------------------------------------

Sizing and the scan swap keep a cell's name, so they keep the count: by the
final database 6,019 of the engine's synthesized cells stand on another
master, 5,279 of them flops swapped from ``DFFHQN`` to ``SDFH`` by
``flow/scan.tcl`` and 740 sized or moved to another threshold voltage by the
repair steps (8,280 on the quad, 7,842 swaps and 438 sized). Cloning leaves
the original where it was and adds a ``clone*`` instance, which is counted
as a setup repair clone. Only removal lowers the count:

- the scan stitch in ``flow/scan.tcl`` drops the ``BUFx2`` between the
  block's tie cell and each ``scan_out`` port once the chain's last flop
  drives the port: 11 on the engine (11 chains), 13 on the quad, with the
  quad's ``TIELOx1`` behind them;
- ``repair_tie_fanout`` replaces the synthesized ``TIEHIx1`` and
  ``TIELOx1`` (2 on the engine, the quad's ``TIEHIx1``) by a tie cell for
  every load;
- the quad's timing-driven placement removed 2 synthesized ``BUFx2``.

This gives 33,543 - 13 = 33,530 and 21,814 - 17 = 21,797. The synthesized
netlist's buffers and ties are counted with the synthesized logic until
they go.

The quad's scan enable tree is gone from placement on: the timing-driven
placement took out all 546 ``scan_enable_buffer_N`` and drove the
``SE`` pins of the 7,842 scan flops from ``place*`` buffers (7,841) and one
``wire*`` buffer instead, as a look at ``6_place.odb`` showed. Only the 126
inverters of the scan muxes' select are left. The engine kept its 546
buffers.

Counts without a supported cause
--------------------------------

Engine end caps. ``3_tapcell.log`` reports 2,944 end caps (TAP-0004), and
the database holds 3,288, two on each of its 1,644 rows (1,770 rows after
cutting, less the 126 that ``flow/tapcell.tcl`` removes under placement
blockages). The count follows from the rows, but no report line gives it.
The quad's 6,262 are two on each of its 3,131 rows, as TAP-0004 says.

Hold cells of the clock tree stage and the quad's first ECO round.
RSZ-0032 in ``8_cts.log`` reports 423 hold buffers on the engine and 1,297
on the quad, while the stage added 689 and 1,497 ``hold*`` cells. The
resizer numbers new instances from one counter, and the stage's new hold
cells stand in two runs of it, 266 then 423 on the engine and 200 then
1,297 on the quad. Both runs are numbered after the setup repair's cells
with nothing of the stage between them, so both come from the one
``repair_timing -hold``, and the report matches the last run alone. The
quad's first ECO round goes further: it added 238 hold cells, numbered
after the round's slew repair buffers in runs of 6, 65 and 155 and 12
single numbers, and RSZ-0032 and the repair's own table report 1, the last
of them. The numbers between the runs belong to no instance. In the other
stages RSZ-0032 equals the new cells. At the quad's global route it
reports 149, and the 7 buffers that RSZ-0059 removed there are 4 earlier
hold cells and 3 placement buffers.

Clock tree buffers. Each level has one ``clkbuf_*`` cell more than its
CTS-0018 lines add up to (1,052 against 1,051, and 1,136 against 1,135).
Each level has exactly one ``clkbuf_regs_0_clk``, the buffer that drives
the register tree apart from the macro tree, which is likely the one
uncounted, but no line shows it.

Clock buffers of the flow. ``clock_pin_buffer`` (1 on the engine) and the
quad's 5 ``clock_trunk_N``, 2 ``clock_arm_N`` and 4
``clock_tap_u_engineN`` are made by ``flow/clock_engine.tcl`` and
``flow/clock_quad.tcl`` without a log line, so their counts rest on the
names alone.

Scan enable inverters. ``flow/scan.tcl`` adds one ``INVx2`` for each group
of the scan enable tree that holds scan muxes and prints no count of them
(252 on the engine, 126 on the quad).

Engine-input hold cells
-----------------------

The quad's 10 ``eco_flat_hold_*`` cells are counted apart from the hold
cells: 8 from the first ECO round and 2 from the second, in front of the
``core_req_valid`` and ``core_rsp_ready`` inputs of the four engine copies.
Before it repairs, each round times the quad flat and gives every engine
input under 5 ps of flat hold slack (``mte_quad_ECO_FLAT_HOLD``) a target
on the engine's view from its flat slack. It inserts an ``HB1xp67`` and
sizes it up to ``HB4xp67`` before it adds another, which leaves 2
``HB1xp67``, 1 ``HB2xp67``, 3 ``HB3xp67`` and 4 ``HB4xp67`` in the final
database. Their target comes from flat timing, so they stand apart from
the hold cells that repair places against the quad's own analysis. The
kind ECO partition-input hold cells counts the fourth pass's cells of the
same place, whose target was a blanket 60 ps on the engine's view.

Bad input
---------

``make cell-kinds-case`` reads
``tests/cases/cell_kinds/stray.def``, five recognised cells with a
``hold4`` on an ``AND2x2`` master and a ``spare_nand_0``, and passes only
when the count stops on them::

  CHECK cells-case FAIL 2 instances of no kind: hold4 (AND2x2_ASAP7_75t_L), spare_nand_0 (NAND2x1_ASAP7_75t_L)

Not checked
-----------

The stages before placement (floorplan, tap cells, power grid, scan) are
not listed, and their additions show from ``6_place`` on. The names that
OpenROAD's repair commands could give but that no database of this build
holds (``max_cap*`` among them) have no kind, so a database with one stops
the count until a kind is added. How sign-off counts its cells was not
examined; the ``6_final`` figures match its ``placed_cells``.
