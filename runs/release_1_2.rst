Release 1.2: the mended RTL laid out again
==========================================

Release 1.2 mends seven functional defects of the RTL (the Abadan-MTE
design review, Defects after layout) and lays out both levels again from
synthesis, with the flow of release 1.0. Two settings changed with it:
the engine's ECO rounds hold signal slews to 250 ps, as the quad's do,
and the engine's constraints limit fanout to 64, so that the engine
needs no slew ECO of its own. Both sign-off configurations carry the
250 ps bound.

The mends
---------

- Spine (``mte_spine_input``, ``mte_spine``): while the mesh link is
  inactive, an engine packet for the mesh at the head of its input buffer
  is drained and dropped and counted in ``MESH_DROP_COUNT``.
- Spine (``mte_spine``, ``mte_spine_mesh_input``): the mesh output and
  credit registers are loaded with the link's next state.
- Register port (``mte_regport``): the ``reg_clk`` side takes the ``clk``
  reset through a synchronizer of its own, holds ``csr_ack`` until
  ``csr_req`` falls and lowers the request when it acknowledges.
- Receive and responder: the full flags count the push of the cycle, and
  a held last flit takes one entry of each queue.
- Responder and link: a waiting NOTIFY gets the offer, its choice is
  dropped when a header to its node leaves, and its credit offer takes a
  due ring of its node first.
- Completion: a header checked in the cycle in which its slot completes
  does not match.
- Configuration: only ``released`` is reset, so the epoch's enable can
  only fall at the reset's assertion.

Two engine runs that were stopped
---------------------------------

The first engine run of the mended RTL reached detailed routing with
global route at -52.2 ps::

  Startpoint: u_link_tx.vc0_header$_DFF_PN0_
  Endpoint: u_link_tx.vc1_node[4]$_DFF_PN0_
  ...
                                -52.20   slack (VIOLATED)

The path ran from the link's VC0 header flop through the offer, the owed
acknowledgements and the ring credit lookup into the NOTIFY's choice and
on to the responder's header node register, because the take of the
cycle selected the NOTIFY's node. The run was stopped. The choice is now
made from flops, and the take only cancels it (commit ``ad55ba4``).

The second run reached global route at -18.7 ps, from the same flop
through the credit offer to the rings' wait counters
(``u_rings.wait_count[125]``). The preference for due rings had been a
second priority pick after the node compare. It is now a mask from flops
on the owed flags, and a ring's take is its one-hot offer bit (commit
``1e7c334``). The run was stopped.

The engine
----------

The third run, of the RTL and flow of commit ``3428882``, went from
synthesis to GDS and views at eight threads in 87 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS / TNS at SS (ps)
     - hold WNS SS / FF (ps)
   * - repair
     - 45,120
     - +0.1 / 0
     - +25.8 / +10.0
   * - clock tree
     - 47,461
     - -0.2 / -0.6
     - +18.7 / +9.9
   * - global route (no overflow)
     - 47,743
     - 0.0 / 0
     - +28.1 / +2.5
   * - detailed route, extracted (0 DRC)
     - 47,743
     - +1.5 / 0
     - +15.8 / -6.9
   * - first ECO round, extracted
     - 47,768
     - -46.7 / -95.0
     - +19.4 / +4.1
   * - final, extracted
     - 47,770
     - +0.6 / 0
     - +19.4 / +4.1

Release 1.0's engine read -4.2 ps at global route and -17.5 ps after
detailed routing. The first ECO round bounded 23 nets at 250 ps with 22
buffers and added two hold buffers. Its extracted report then read
-46.7 ps at ``u_core_if.outstanding[2]``, behind a delay cell
``hold14744`` (HB4xp67, 170 ps) on ``core_req_valid``::

     1    5.35   37.37   19.53  724.67 v core_req_valid (in)
     1    6.67  128.90  170.45  895.12 v hold14744/Y (HB4xp67_ASAP7_75t_R)
  ...
                                -46.70   slack (VIOLATED)

That cell carried 68 ps more hold than the path needs. A trial on the
round's database gave setup +9.0 ps with HB2xp67 and +28.3 ps with
HB1xp67 in its place, hold +49.6 and +40.7 ps. The second round's setup
repair swapped a threshold voltage on the path and met setup again
(+0.6 ps at SS, +4.1 ps of hold at FF).

The engine's first sign-off run then failed two checks. ``sdc`` wants a
``set_max_transition`` for the 250 ps bound of the configuration, which
now stands in ``constraints/signal_bounds.sdc`` for both levels. With it,
``electrical`` read two pins at 264.4 ps on ``net8521``::

  fail slew/func/SS: 2 pins over; worst _45153_/A2 0.2644 ns (at most 0.25), _44962_/A2 0.2644 ns (at most 0.25)

The flow's own extraction gives the same figure (``10_eco3_nets.tsv``)::

  net      driver                         loads  box_um    length_um  slew_ps  setup_ps  hold_ps
  net8521  place8532/Y BUFx3_ASAP7_75t_L  2      0.4x84.0  175.5      264.4    258.3     153.0

The ECO rounds' ``repair_design`` times a net without its routed wire
(EST-0027), and a third round with ``flow/eco.tcl`` left the net as it
was. The engine's third round is therefore the slew round of release 1.1
(``eco/slew_round.tcl``), which sized ``place8532`` up on the extracted
parasitics. Its rerouting left two pins at 250.2 ps on ``_13940_``
(a NOR2x1 over 90 um), and a fourth round of the same kind sized that
driver up. Setup and hold stayed at +0.6 ps and +4.1 ps in the flow's
report, and the engine's LEF is unchanged.

The engine's whole ``signoff run --record`` on the fourth round's build
then ended::

  SIGNOFF PASS mte_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +0.6 ps at SS, hold +19.4 / +5.3 ps at SS / FF, drop 0.30%,
55.43 mW, 47,770 cells, mutants 86.7% and 100% and coverage 99.5% and
98.6%. Its mutant draw left survivors 6 (a constant of
``ack_almost_full``), 16 (proved unobservable, runs, Mutant survivors)
and 25 (the notify mask of ``mte_rings``). Bench steps added after
the run (``header_stream`` and ``notify_lowest`` in ``test=engines``)
catch both when applied by hand, 25 in the ring-0 form of sign-off's
netlist as well; the draw was not run again.

The engine's own checks that need no quad passed on this build::

  CHECK scan-mte_engine PASS 11 chains, 7705 flops, 700 to 701 long, 957 shifts, 1 reset synchronizer stages passed
  CHECK cells-mte_engine-10_eco4 PASS 51835 instances in 17 kinds, 47770 without taps, end caps, fillers and macros

The quad
--------

The quad's first pass on the mended RTL read -101.6 ps after placement
and -83.7 ps after the clock tree. Its worst path ran from ``mesh_up``
through the link state, which the mend had wired to all four engine
inputs, into the allocation of every output; ``mesh_up`` itself had been
placed at the south end beside the register port. The link state now
gates only the mesh request and the input's own pop (commit
``a7392d4``), and the pass was stopped at the clock tree. The second pass
read -69.0 ps after placement, with 318 of the 400 worst endpoints on the
engine outputs' flit registers (``engine_rx_flit``), and was stopped
there as well. Taking the enable bit into the spine a cycle before
``mesh_up`` (commit ``499a0aa``) did not help: the third pass read::

  stage                  setup WNS / TNS at SS (ps)   hold WNS SS / FF (ps)
  repair                 -97.5 / -50,924              +29.9 / +10.0
  clock tree             -86.8 / -38,909              +30.2 / +15.0
  global route           -65.8 / -17,293              +26.3 / +14.7
  detailed route         -74.2 (extracted)            +4.1 at FF
  first ECO round        -180.7 (extracted)           +13.0 at FF

The worst path now starts at ``quad_id[4]`` in the register port, passes
the route compare of a spine input and the allocation of an engine output,
and ends at ``engine_rx_flit[346]``. The third pass was stopped in its
second ECO round.

The quad's fourth pass
----------------------

Release 1.0's spine files, placed with the same flow on the same engine
views, read -34.1 ps after placement, against -313.4 ps for the mended
spine. The mends themselves add little logic to the allocation path.
What differed was where the placer put the four outputs' allocation
registers. In release 1.0 their centres stood at y = 102 um. With the
mended spine they stood at y = 61 to 66 um, beside the south engines'
inputs and the register port. The mesh input (y = 247 um) and the north
engines' inputs (y = 183 um) then reached them across most of the column
and back in one cycle::

  Startpoint: quad_id[4]$_DFFE_PN0P_            @(186,48)
    _22099_/Y (AO221x1_ASAP7_75t_L)             @(186,220)   route compare, mesh input
    _22157_/Y (OA211x2_ASAP7_75t_L)             @(185,63)    allocation
    _23076_/Y (AO221x2_ASAP7_75t_R)             @(180,113)
    _32905_/Y (NAND2x1_ASAP7_75t_L)             @(176,245)   pop, mesh input
  Endpoint: u_spine.u_mesh_input.g_vc[1].u_buffer.read_select[7]
                                               -313.4   slack (VIOLATED)

Two trials ruled out the scan chains (placement with every scan input
disconnected still put the allocation at y = 52 to 62 um) and the
placer's buffering of the reset net (held with ``set_dont_touch``, it put
them at y = 40 to 54 um). The fixes that went in (commit ``f092155``):

- The route is computed from the arriving flit and registered with it in
  each spine input, so ``quad_id`` at the south end no longer feeds the
  head bypass. A flit taken in at the edge of a ``QUAD_ID`` write is
  routed with the previous ID (interface manual, Register port).
- The cut and drop flags are registered before they are counted, so the
  counters reach the south end from flops (the counts arrive in the same
  cycle as before).
- During global placement the quad holds each output's 35 allocation
  registers at the middle of the spine, on its own engine's side of the
  channel (``flow/allocation_quad.tcl``), and legalizes them with the rest.

Trials from the same scan database gave these figures at placement and
after repair:

.. list-table::
   :header-rows: 1

   * - trial
     - allocation registers at y (um)
     - placement WNS (ps)
     - repair WNS (ps)
   * - mended spine (third pass)
     - 61 to 66
     - -313.4
     - -97.5
   * - route with the flit, flags registered
     - 68 to 75
     - -168.5
     - not run
   * - and the registers held at 150 and 130
     - 150 and 130
     - -140.3
     - -0.8
   * - held at 168 and 162
     - 168 and 162
     - -130.5
     - -1.5
   * - held at 160 and 154
     - 160 and 154
     - -175.8
     - not run

The flow's placement script gained the step that holds the registers.
For the engine, which holds none, it does nothing: the engine's
placement, run again from its scan database at eight threads, was
byte for byte the database of its signed-off build, so the engine's
later stages were not run again.

The fourth pass ran from synthesis at eight threads::

  stage                  setup WNS / TNS at SS (ps)   hold WNS SS / FF (ps)
  placement              -140.3 / -42,288             +16.0 / -32.6
  repair                 -0.8 / -0.8                  +27.1 / +10.0
  clock tree             -1.6 / -5.0                  +29.8 / +12.5
  global route           -40.0 / -298 (no overflow)   +30.5 / +15.0
  detailed route         -36.3 / -347 (extracted)     +23.6 / +8.4
  first ECO round        -103.5 / -3,007 (extracted)  +31.0 / +11.1
  second ECO round       -23.7 / -118 (extracted)     +32.5 / +11.1

The first round's 202 hold buffers and its rerouting lengthened the
select nets from the allocation to the outputs' flit multiplexers: its
worst path crossed one 39-load net for 207 ps. Its second round sized
them back to -23.7 ps. The worst path then was::

  Startpoint: u_spine.g_input[0].u_input.g_vc[1].u_buffer.empty$_DFF_PN1_
    place6889/Y (BUFx10_ASAP7_75t_L)   45 loads
    _30031_/Y (AO222x2_ASAP7_75t_SL)   174.98 ps
  Endpoint: engine_rx_flit[326]$_DFF_P_
    clock network delay 496.21 launch, 438.90 capture, 44.63 pessimism removed
                                -23.67   slack (VIOLATED)

Three third rounds were tried on the second round's database:

.. list-table::
   :header-rows: 1

   * - third round
     - repair
     - nets routed again
     - setup WNS / TNS at SS, extracted (ps)
   * - margin 10 ps, as the first two
     - 4 cells sized, 6 pin swaps
     - 30
     - -49.8 / -663
   * - margin 10 ps, 13 select nets split by location (trial)
     - 13 buffers
     - 34
     - -42.9 / -265
   * - margin 40 ps (trial, four threads)
     - 363 cells sized, 288 of them to a faster threshold voltage
     - 946
     - -5.8 / -7.1

The split buffers sat 23 to 33 um from their drivers and took 125 ps of
wire themselves, so they were not kept. The flow then ran a third and a
fourth timing round with a 40 ps margin (commit ``d32647f``). At eight
threads the third round gave the trial's figures exactly (-5.8 / -7.1 ps,
hold +32.9 / +10.9 ps). The fourth sized 58 cells to +40.2 ps on the
third round's parasitics and read -23.3 / -45.6 ps once its 232 nets were
routed again, so the third round's database is final (commit ``94e4d19``).

Its worst path is no longer on the allocation. It runs from the mesh
port into the route register that commit ``f092155`` put behind the
mesh input, through two hold cells that the port's hold budget needs::

  Startpoint: mesh_rx_flit[121] (input port clocked by clk)
  Endpoint: u_spine.u_mesh_input.g_vc[0].u_buffer.write_route[4]$_DFF_P_
                        507.15  507.15   clock network delay (propagated)
                        445.00  952.15 v input external delay
     1    3.33   76.09  138.00 1101.43 v hold15561/Y (HB4xp67_ASAP7_75t_R)
     1    7.10   28.18   49.17 1150.61 v hold13642/Y (BUFx4_ASAP7_75t_SL)
     1    0.84   13.60   39.36 1246.85 ^ _32922_/Y (XOR2x2_ASAP7_75t_L)
     1    1.13   20.94   30.14 1276.98 ^ _32928_/Y (AND3x1_ASAP7_75t_L)
                        431.78 1320.78   clock network delay (propagated)
                                 -5.84   slack (VIOLATED)

The input budget counts from the mean arrival of the port registers'
clock (507 ps), while this register is clocked 75 ps earlier. Taking the
own-quad compare of the mesh input back behind its link register, with
``quad_id`` registered beside that input, or moving this register onto
a later clock leaf, were the fixes at hand. The fifth pass took the
first, since a later leaf would give the allocation path that skew.

Sign-off of the quad's fourth pass
----------------------------------

``signoff run`` on the fourth pass, with the engine's run of ``a952bfd``,
ended::

  SIGNOFF FAIL mte_quad (not signed off): 26 passed; failed: crossings, electrical; open: slack
  fail unlisted/func: 2 crossings with no [[crossing]] entry: u_reset_sync.stages[1] (clk) to u_regport.u_clk_live_sync.stage1 (reg_clk)
  fail slew/func/SS: 10 pins over; worst _23383_/A1 0.2718 ns (at most 0.25), _26823_/C2 0.2718 ns (at most 0.25)
  fail setup/func/SS: -0.004516 ns (at least 0), mesh_rx_flit[121] to u_spine.u_mesh_input.g_vc[0].u_buffer.write_route[4]$_DFF_P_/D; 3 of 17333 endpoints miss

The crossing is the register port's own synchronizer of the ``clk``
reset, which the mend of the register port added. It now has its
``[[crossing]]`` entry, and ``signoff run --only lock,design,crossings``
passes (9 of 9). The ten slews come from the ECO rounds, whose
``repair_design`` times new wires from the global route; the engine
needed two slew rounds for the same reason, and none has been run on the
quad. Both misses stood in ``signoff/pending`` with their figures until
the fifth pass. The
other checks passed, among them drc (0 violations), lvs, ir (1.20% VDD,
1.01% VSS), power (230.2 mW in the workload at TT) and hold (+13.6 ps at
FF). The run's figures were not written into ``runs/signoff.csv``, which
keeps the quad's figures of release 1.0.

The own checks on the same build (``make -k checks``)::

  CHECK flat-func FAIL func: setup ss -0.9 ps, hold ss 19.4 ps, setup ff 194.7 ps, hold ff 5.3 ps
  CHECK flat-shift PASS shift: setup ss 710.7 ps, hold ss 31.8 ps, setup ff 796.6 ps, hold ff 8.0 ps
  CHECK clock PASS clk 39195 sinks, insertion 527.7 ps, skew 64.0 ps; reg_clk 91 sinks, insertion 73.8 ps, skew 2.3 ps
  CHECK scan-mte_quad PASS 57 chains, 39234 flops, 91 to 701 long, 957 shifts, 8 reset synchronizer stages passed
  CHECK figures-mte_quad PASS 6_final.odb: SLVT 7.3% of 34190 cells, utilization 90.0%, 2 plain channels up to 4.344 um
  CHECK pins PASS 3623 pins: 512 of the partition, 2048 in 4 copies with 1068 spine links, 1063 of the quad
  CHECK level-drop PASS VDD 1.15% + 0.30% = 1.45%, VSS 1.31% + 0.28% = 1.59%
  CHECK power-sources PASS 399 feed points match build/flow/mte_quad/bumps.tsv

and scan, figures and cell kinds of the engine, xprop, latency, the
mutant proofs and the epoch proof passed. The ``level-drop`` row was
tried again with this run: sign-off's ir check still reads 1.20% VDD and
1.01% VSS at ``u_engine2`` (86.4, 70.884), with each copy's current on its
centre line.

The quad's fifth pass
---------------------

Commit ``1fd3a8c`` takes the mesh input's own-quad compare behind its
link register, so the mesh port's inputs go straight into registers.
The compare reads a copy of ``quad_id`` taken at the edge that takes the
flit, so every flit is routed with the same ID as before. The quad's
function checks on that RTL passed (bench, coverage, mutants 100% and
95% with survivor 90 as before). Commit ``890d403`` makes the fourth ECO
round the slew round of release 1.1 (``eco/slew_round.tcl``), after a
trial on the fourth pass's third round had taken its worst slew from
280.7 to 246.7 ps with setup at +1.2 ps and no DRC.

The fifth pass ran from synthesis at eight threads::

  stage                  setup WNS / TNS at SS (ps)   hold WNS SS / FF (ps)
  placement              -174.3 / -64,942             +15.0 / -32.6
  repair                 -0.4 / -0.9                  +25.4 / +10.0
  clock tree             -0.8 / -1.5                  +31.9 / +0.6
  global route           -2.1 / -2.6 (no overflow)    +35.1 / +9.6
  detailed route         -28.1 / -255 (extracted)     +20.8 / -1.6
  first ECO round        -76.3 / -2,419 (extracted)   +19.9 / +7.6
  second ECO round       -28.2 / -198 (extracted)     +38.7 / +15.0
  third ECO round        -8.8 / -37.0 (extracted)     +38.7 / +15.0
  fourth round (slews)   +3.4 / 0 (extracted)         +30.2 / +3.6

Global route read 38 ps better than in the fourth pass, where the mesh
port's compare led. The rounds again ended on the outputs' flit select
nets (``u_buffer.read_select`` to ``engine_rx_flit``, with a 55-load
select net), and the slew round split four nets of up to 85 pins over
250 ps by place (16 buffers) and routed 20 nets again. Its database had
no signal pin over 250 ps (worst 249.6 ps) and no routing violation.

``signoff run`` on it, with the engine's run of ``a952bfd``, ended::

  SIGNOFF FAIL mte_quad (not signed off): 27 passed; failed: clocks, levels
  fail slew/func/TT: 66.993 ps (at most 60), u_spine.g_input[1].u_input.g_vc[0].u_buffer.entry_route[15]$_DFF_P_/CLK; 17 of 8414 pins over
  fail mte_engine: build/signoff/run/mte_engine/report.json says PASS, but changed since: rtl/mte_spine_mesh_input.sv

Setup (+3.4 ps), hold (+3.6 ps at FF), electrical and drc (0) passed, so
the rows ``mte_quad:slack`` and ``mte_quad:electrical`` left
``signoff/pending``. The engine's record predates the spine's change and
was run again. The 17 clock pins sat on six leaf nets of the clock gates
of engine 1's input buffers, whose tree builder had clustered registers
with others up to 80 um away: the placer had drawn them south, towards
the allocation of the south outputs. One leaf buffer at (204.4, 187.9) um
drove six registers near y = 152 um and one at y = 109 um over 88.6 um
of wire. A fifth round (``flow/clock_leaves.tcl``) gives the registers of
such a leaf that lie more than half the farthest one's distance from the
buffer a clock buffer of their own at their centre. It added six
buffers, on 2 to 11 registers each, and routed 12 nets again. The
buffers clocked their registers up to 30 ps later, so hold at FF fell
to -29.3 ps on their inputs, and a sixth round, the slew round again,
put 23 hold cells in front of them (hold +29.8 / +9.9 ps). But one
buffer had been placed at (205.7, 129.9) um, between a register at
y = 109 um and one at y = 150 um, and the leaf that fed it left three
registers at 84.9 ps at TT.

The fifth round now splits a leaf's loads into groups wherever two
neighbours along the longer side lie more than 20 um apart, and gives
each group with no load within 20 um of the leaf buffer a buffer of its
own at its centre. It added nine buffers and routed 15 nets again; no
register clock pin was then over 55 ps at TT, and hold at FF read
-10.5 ps. The sixth round put 22 hold cells in front of the moved
registers and routed 44 nets again::

  stage                  setup WNS / TNS at SS (ps)   hold WNS SS / FF (ps)
  fourth round (slews)   +3.4 / 0 (extracted)         +30.2 / +3.6
  fifth round (clock)    +3.4 / 0 (extracted)         +11.2 / -10.5
  sixth round (hold)     +3.4 / 0 (extracted)         +30.2 / +10.5

``signoff run --record`` on the sixth round's database, with the
engine's run again on the spine RTL of ``1fd3a8c`` (``SIGNOFF PASS``, 28
checks, figures unchanged), ended::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  figures: ... cell_area_um2=6155.3 ... power_mw=230.22 ... setup_slack_ns=0.003437 hold_slack_ns=0.010484 ...
  SIGNOFF PASS mte_quad: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with ir at 1.20% VDD and 1.01% VSS, mutants 100% and 95% (survivor 90)
and coverage 99.6% of lines and 98.8% of branches. The own checks on the
same build (``make -k checks``) passed, except ``make cell-kinds`` on the
quad (below)::

  CHECK flat-func PASS func: setup ss 0.6 ps, hold ss 19.4 ps, setup ff 216.8 ps, hold ff 5.3 ps
  CHECK flat-shift PASS shift: setup ss 708.4 ps, hold ss 31.8 ps, setup ff 795.7 ps, hold ff 8.0 ps
  CHECK clock PASS clk 39195 sinks, insertion 540.8 ps (u_spine.g_input[1].u_input.g_vc[0].u_buffer.entry_route[3]$_DFF_P_/CLK), skew 88.2 ps
  CHECK figures-mte_quad PASS 6_final.odb: SLVT 7.0% of 34419 cells, utilization 90.1% (37.6% outside the partitions), 2 plain channels up to 4.344 um
  CHECK scan-mte_quad PASS 57 chains, 39234 flops, 91 to 701 long, 957 shifts, 8 reset synchronizer stages passed
  CHECK level-drop PASS VDD 1.15% + 0.30% = 1.45%, VSS 1.31% + 0.28% = 1.59%

The latest register of the flat clock check is one of the moved ones:
the fifth round's buffers raised the quad's latest flop from 481.6 to
515.0 ps in the flow's extracted report, and the flat skew from 67.1 to
88.2 ps, within the 100 ps of the specification. The ``level-drop`` row was tried again on this run, with
the same reading as before.

``make cell-kinds`` stopped on the quad's final database, since no kind
claimed the fifth round's buffers, and its stage list, written for a
last round of ``10_eco4`` at most, had left out the quad's rounds after
the second::

  CHECK cells-mte_quad-10_eco2 PASS 41233 instances in 18 kinds, 34371 without taps, end caps, fillers and macros
  CHECK cells-mte_quad-6_final FAIL 9 instances of no kind: clock_leaf_15425 (BUFx12_ASAP7_75t_SL), clock_leaf_15426 (BUFx12_ASAP7_75t_SL), ...

Commit ``f4b70b8`` takes each level's stages up to its last ECO round and
counts the buffers of ``flow/clock_leaves.tcl`` as a kind of their own.
On the same build both levels then pass, the quad over 13 stages::

  kind                         10_eco2   10_eco3   10_eco4   10_eco5   10_eco6   6_final
  hold cells                      2563      2564      2564      2564      2586      2586
  ECO slew buffers                   0         0        16        16        16        16
  ECO clock leaf buffers             0         0         0         9         9         9
  cells without taps, ...        34371     34372     34388     34397     34419     34419
  CHECK cells-mte_quad-6_final PASS 339954 instances in 21 kinds, 34419 without taps, end caps, fillers and macros

Until ``f4b70b8`` the README and this record said that every own check
passed on this build, which was wrong for ``make cell-kinds``.

The engine again
----------------

The spine's RTL and the bench changed after the engine's recorded run,
so ``signoff run --record`` ran again on the same engine build. It gave
``SIGNOFF PASS`` with 28 checks and the recorded figures unchanged. Its
mutant draw left survivors 16 (proved), 25 and 26, both in the credit
offer mask of ``mte_rings``, each applied to a single ring of the
netlist, while the bench had tried ring 0 only. ``test=engines`` now walks
engine 0 through all sixteen rings (commit ``a952bfd``), and both fail it
when applied by hand to ring 7. The run after that gave ``SIGNOFF PASS``
again, mutants 96.7% (29 of 30, survivor 16 alone) and 100%, coverage
99.5% and 98.6%.

The quad's function checks on the RTL of commit ``f092155`` passed:
bench, coverage and mutants 100% (30 of 30) and 95% (survivor 90,
proved by ``make check-mutants``). ``make check-xprop``,
``check-latency`` (3 cycles on all 32 pairs), ``check-mutants`` and
``check-epoch`` passed. ``.ci/run`` on clean clones of ``d32647f`` and ``9a32f74``
passed.

Not run
-------

- ``make model`` (both models, no error, 122 s and 144 s) and ``make -k
  check-cases`` (each of the 14 checks fails on its bad input) ran in
  this build, and ``make handoff`` wrote the 35 hand-off files of release
  1.2 from it.
- On the kept build ``signoff run --release`` gave ``SIGNOFF PASS`` on
  the engine (29 checks) and the quad (30), with the comparison with
  ``runs/signoff.csv`` (``record``) passing on both. It was not run in the
  clean clone below.
- ``make handoff``, ``make model`` and ``make check-cases`` were not run
  in the clean clone below.

make signoff from an empty build folder
---------------------------------------

In an empty build folder ``make signoff`` stopped at once::

  sha256sum: build/flow/mte_engine/mte_engine.lef: No such file or directory
  make: *** [mk/flow.mk:26: build/flow/stamps/build/flow/mte_engine/mte_engine.lef.sha] Error 1

The quad's floorplan takes content stamps of the engine's views, and the
stamp rule did not wait for the views' own rule. Since commit
``2d19c72`` a stamp has its file as a prerequisite. A clean clone of that
commit then ran ``make -j2 signoff SIGNOFF_JOBS=6`` (eight flow threads)
in an empty build folder, beside a CI run, in 4 hours 55 minutes::

  SIGNOFF PASS mte_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_quad: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff mte_engine: PASS
  signoff mte_quad: PASS
  CHECK flat-func PASS func: setup ss 0.6 ps, hold ss 19.4 ps, setup ff 216.8 ps, hold ff 5.3 ps
  CHECK clock PASS clk 39195 sinks, insertion 540.8 ps, skew 88.2 ps; reg_clk 91 sinks, insertion 69.1 ps, skew 2.6 ps
  CHECK level-drop PASS VDD 1.15% + 0.30% = 1.45%, VSS 1.31% + 0.28% = 1.59%
  CHECK cells-mte_quad-6_final PASS 339954 instances in 21 kinds, 34419 without taps, end caps, fillers and macros

and every other own check passed (scan, xprop, latency, figures,
flat-shift, power-sources, pins, cell kinds, the mutant and epoch
proofs). Both levels' ``6_final.odb``, ``6_final.v`` and final reports,
and the engine's LEF and Liberty views, equal those of the kept build
byte for byte. The GDS files have the same sizes, and the engine's
differs in 1,480 bytes from its library header's date on (not examined
further). The figures are those of the kept
build, and ``record`` passed on both levels. ``lock`` was not applicable
there, since that clone's location has no locked limits beside it; on
the kept build it passes.

