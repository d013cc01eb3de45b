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
and ends at ``engine_rx_flit[346]``. These paths are those that release
1.0 closed with the same flow (+10.7 ps in sign-off), and the spine's
logic on them is unchanged by the mends; the timing-driven placement of
the spine column came out differently. No pass with a changed floorplan or
placement of the spine has been run, so the quad of release 1.2 is not
signed off. The third pass was left running in its second ECO round when
the record was written, and its final database was not reached.

Not run
-------

- The quad's sign-off, its flat timing with the engines, and the own
  checks that read the quad's final database (clock, scan through the
  quad's chains, pin order, level drop, power sources, cell kinds) were
  not run on release 1.2.
- ``make check-cases`` and ``make model`` were not run in this build.
- The quad's mutant draw was last run before the tests for survivors 28
  and 107; those tests were seen to catch both on sign-off's own mutated
  netlist, but the whole draw was not run again.
