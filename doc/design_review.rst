Abadan-MTE design review
========================

The plan was reviewed before design work against the requirements alone.
Each finding below came with a failing case, and the plan was changed to
remove it. The last column names the test or run that covers the case.
Bench runs are named by their plusargs (``test=...``) in the quad's
testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A standalone acknowledgement per delivery and a standalone credit
       return per head advance cost the receiver's own outbound link one
       flit each, so two engines streaming both ways send a delivery only
       every 18 to 19 cycles.
     - high
     - Acknowledgements and credit returns ride in the next header for
       that node; a NOTIFY packet is sent only after ``NOTIFY_DELAY``
       cycles. The throughput figure counts delivery flits alone.
     - ``test=workload``, figure ``flits_per_kcycle`` of at least 1000
   * - R2
     - Credits granted when a ring is enabled are lost or doubled, and a
       delivery dropped at a disabled ring never returns its credits.
     - high
     - No grant at enable. Software loads the producer's entry with the
       ring size. Rejects return credits, and disabling a ring returns the
       credits of its unread flits.
     - message model (credit invariant, deadlock); ``test=rings``
   * - R3
     - A ring filled exactly reads as empty, so freeing it returns no
       credit.
     - high
     - Head and tail carry a wrap bit.
     - ``test=rings``
   * - R4
     - A WRITE longer than its ring waits for credits for ever and stops
       the descriptor ring.
     - high
     - The destination entry holds the ring size, and such a WRITE
       completes at once with status 3.
     - ``test=errors``
   * - R5
     - A reset of ``clk`` alone loses flits that the router sends on old
       credits, leaves the router without credits and cuts packets.
     - high
     - Link-up levels each way; nobody sends while either is low; partial
       packets are discarded; credits restart from the announcement.
     - ``test=reset_clk``
   * - R6
     - After a reset an old answer retires a reused slot or writes the
       store, and a silent remote engine blocks retirement for good.
     - high
     - Tags of epoch and sequence, stale answers dropped and counted, and
       a timer on the oldest slot.
     - completion model; ``test=timeout``, ``test=reset_clk``
   * - R7
     - With the quad ID unset, packets from the mesh are routed back to
       the mesh and the router deadlocks on its own tail.
     - high
     - No route from the mesh to the mesh; foreign packets are dropped
       and counted; ``mesh_up`` stays low until the quad is enabled.
     - ``test=mesh``
   * - R8
     - A READ held at the head of the spine's mesh VC0 buffer blocks
       deliveries to other engines.
     - medium
     - A READ that finds the responder's queue full is answered at once
       with a busy reject.
     - ``test=reads``
   * - R9
     - A 12 KiB READ answered as one VC1 packet holds VC1 for 769 cycles.
     - medium
     - Read responses are split into RDATA packets of at most 16 payload
       flits.
     - ``test=reads``; message model
   * - R10
     - The four-cycle credit round trip needs four flits per VC at each
       receiver, which the spine's cell estimate left out.
     - high
     - Depths stated in the plan and counted at both levels.
     - trial synthesis counts in the run records; ``make check-latency``
   * - R11
     - Engines flush with the quad's edges leave no edge for 296
       core-port pins per side and no rows for their buffers.
     - high
     - A strip about 6 um wide along the west and east edges.
     - ``make mte_quad-check`` (floorplan check); sign-off
       ``electrical``, not run yet
   * - R12
     - 250 ps in the quad, 300 ps in the engine and 40 ps of spread
       exceed the 595 ps cap with the late derate.
     - medium
     - Latest sink 566 ps before derating: quad at most 240 ps, engine
       300 ps mean and 320 ps latest.
     - ``make check-clock`` on the routed quad, not run yet
   * - R13
     - The quad's grid with shared bumps drops about 1.8% against a 1.2%
       share.
     - medium
     - Split of 0.4% engine and 1.6% quad, bumps at 40 um per rail with
       feed points under each pad.
     - sign-off ``ir`` at both levels; ``make check-level-drop``, the
       quad's drop at the engines' M6 pins with each engine's current
       spread over them, plus the engine's own

The kit's simulation model of ``fakeregfile_128x64`` has a single
address port while its LEF and Liberty are two-port. The project uses its
own behavioural model of the macro.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A mesh link loss in mid-packet leaves 8 of 17 flits of a WRITE in
       an engine. The spine's output stays allocated, the engine stays in
       mid-packet, and the next mesh packet's header is stored as payload.
     - high
     - The spine closes each open mesh packet with a flit that has
       ``last`` and ``abort`` set. The engine leaves the ring's tail as it
       was and answers with a REJECT (reason 7).
     - ``test=mesh``
   * - S2
     - A 34-credit return delayed past a ring's reconfiguration is added to
       the new 64-credit count, and five deliveries overrun the ring.
     - high
     - A session number per ring and destination entry, carried by
       deliveries, credit returns and rejects. Credits apply only by
       session match, whatever the tag says.
     - ``test=rings``; message model
   * - S3
     - A WRITE that waits for credits is timed out, and is sent later
       after software has reused its buffer.
     - high
     - A slot is allocated only when the header leaves, and the timer
       starts once the packet has left. A waiting WRITE holds no slot.
     - ``test=timeout``, ``test=rings``; completion model
   * - S4
     - With one generation bit, a late answer to a timed-out READ
       completes the READ that reuses its slot two allocations later.
     - high
     - The tag holds a 16-bit sequence, which repeats only after 65,536
       allocations; the plan bounds a packet's life in the network at
       65,536 cycles.
     - ``test=timeout``, ``test=engines``; completion model
   * - S5
     - Shifting a 0 through the last flop of a reset synchronizer resets
       the flops behind it and clears the chains.
     - high
     - Every synchronized reset is ORed with ``scan_en``.
     - ``make check-scan`` (the shift simulation through every chain),
       which fails on ``tests/cases/scan_reset`` where the OR is missing
   * - S6
     - A reset of ``reg_clk`` alone in mid-transfer clears the held address
       and data while the ``clk`` side still captures them.
     - high
     - The crossing's address and data registers have no reset and load
       only while the request and the returned acknowledge are both low.
     - ``test=reset_reg``

Layout findings
---------------

These came from the routed layouts and changed how the hierarchy is
closed, not the plan's units or budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The engine's timing views carry no on-chip variation and lump each
       input's load, so the quad's own analysis read hold at
       ``core_req_valid`` and ``core_rsp_ready`` 14.5 ps or more while
       flat timing read -6.6 ps at FF.
     - high
     - The quad is closed on flat timing: its ECO rounds take each engine
       input's hold target from flat timing of the round's own database.
     - ``make check-flat``
   * - L2
     - Sign-off's drop analysis gives each engine copy's whole current to
       the V6 stacks at its centre line, which reads the quad's VSS drop
       lower (1.00%) than with the current where the engine's cells draw
       it (1.31%).
     - medium
     - The quad's share is judged at the engines' M6 pins with the
       current spread over them, plus the engine's own drop.
     - ``make check-level-drop``

Defects after layout
--------------------

These defects were found by running the laid-out design against the
plan and the interface manual. The RTL was mended and both levels were
laid out again, and the plan's rules changed where the design had
followed a rule that contradicted another (F1, F4).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With the mesh link down, a NOTIFY for the mesh stops at the head of
       an engine's VC1 input in the spine. An RDATA of that engine for
       another engine waits behind it, and the READ times out. A WRITE to
       the mesh held the same way leaves after 65,536 allocations and
       takes the sequence of a later WRITE.
     - high
     - While the link is inactive, the spine drains and drops every
       engine packet for the mesh at the head of its input buffer and
       counts it in ``MESH_DROP_COUNT``.
     - ``test=mesh`` (an answer behind a NOTIFY for the mesh, a WRITE
       for the mesh dropped at once)
   * - F2
     - A register port transfer meets ``rst_n``: ``csr_ack`` rises during
       the reset, falls under a raised ``csr_req``, and the write is made
       again after the release on the reset engine.
     - high
     - The ``reg_clk`` side sees the ``clk`` reset through its own
       synchronizer, holds ``csr_ack`` until ``csr_req`` falls, and lowers
       the request as soon as it acknowledges.
     - ``test=regport`` (``rst_n`` swept from 0 to 49.5 ns after
       ``csr_req``)
   * - F3
     - A READ one cycle behind another READ is rejected as busy with
       three entries of the queue free.
     - medium
     - The responder's full flags count the push of the cycle, and a held
       last flit reserves one entry.
     - ``test=reads`` (two READs one cycle apart)
   * - F4
     - A NOTIFY leaves empty when the offer goes to a VC0 header that
       waits without a credit, and one chosen for an acknowledgement that
       another header takes leaves with a newer one.
     - medium
     - A waiting NOTIFY always gets the offer, and its choice is dropped
       when a header to its node leaves.
     - ``test=engines``, and a model check on every NOTIFY of every run
   * - F5
     - In the first cycle of ``mesh_up`` 0 the spine sends a credit pulse
       and a flit to the mesh.
     - medium
     - The mesh output and credit registers are loaded with the link's
       next state.
     - a check on every cycle of every run; ``test=mesh`` (the quad
       enable bit cleared in mid-stream)
   * - F6
     - An RDATA whose header is taken in the cycle after the packet that
       completed its slot still matches and is neither stored nor counted.
     - medium
     - A header check does not match a slot that completes in that cycle.
     - ``test=answers``
   * - F7
     - ``released_late`` cleared before ``released`` opens the epoch's
       enable at the reset's assertion, so the epoch steps or loads some
       of its bits.
     - medium
     - Only ``released`` is reset, so the enable can only fall at the
       assertion.
     - ``make check-epoch`` (a proof with every reset leaf skewed), which
       disproves the previous ``mte_cfg``
   * - F8
     - A one-cycle low of ``mesh_peer_up`` lets a credit pulse loaded
       before it reach the router in the first cycle of the next
       announcement, which then counts nine credits.
     - low
     - The router holds its level low for at least two cycles.
     - the router model's count of each announcement, in every run; a
       one-cycle low level is not run

Review of the changed rules
---------------------------

The changes of F1, F2 and F4 were reviewed in the same way as the plan,
against the requirements and the plan alone.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - WRITEs dropped on an inactive link take their credits with them.
       The producer's next WRITE to that ring waits for credits for ever,
       and nothing behind it is issued.
     - high
     - The recovery after a loss covers every ring whose producer and
       consumer lie on opposite sides of the link that was inactive, in
       whichever quad it is.
     - ``test=mesh``, ``test=answers`` (rings taken to a new session
       after dropped packets); the rule is software's
   * - C2
     - After a reset, WRITEs for another quad posted before the link is
       up are dropped, and software has no rule for when remote traffic
       is safe.
     - medium
     - Software posts to other quads only while ``MESH_STATUS`` reads
       both levels 1, and a change of the mesh counters tells it of a
       loss.
     - ``test=mesh`` (a READ dropped before the quad is enabled)
   * - C3
     - A header for the mesh that reached the head while the link was
       active and then waits when the link goes down is covered by
       neither drop rule as written.
     - medium
     - The drop is a condition of every cycle in which the link is
       inactive.
     - not run as a case of its own; the drop in ``mte_spine_input`` is
       a condition of each cycle
   * - C4
     - In ``shift`` the mesh outputs carry chain data while ``mesh_up``
       is 0.
     - low
     - The rule holds in ``func``; the router ignores the port while
       ``scan_en`` is 1.
     - none; a rule of the system
   * - C5
     - A NOTIFY whose acknowledgement leaves first in an RDATA header has
       nothing to carry and, kept at the head of VC1, stops the engine's
       responses.
     - medium
     - The NOTIFY is chosen again in every cycle and withdrawn.
     - ``test=engines`` (a header that takes the acknowledgement in the
       cycle of the choice)
   * - C6
     - With ``NOTIFY_DELAY`` over about 135 cycles, a one-way WRITE
       stream waits on eight owed acknowledgements and loses rate, and a
       short ``TIMEOUT`` retires WRITEs whose acknowledgement is on its
       way.
     - medium
     - The interface manual gives the bound of ``NOTIFY_DELAY`` for full
       rate and the least ``TIMEOUT``.
     - none; a rule of the settings
   * - C7
     - ``rst_n`` falls while ``csr_ack`` is up: ``csr_ack`` falls under
       the request and the transfer is made again.
     - medium
     - As F2.
     - ``test=regport``
   * - C8
     - An acknowledge already in the synchronizer reaches ``csr_ack``
       after ``rst_n`` has fallen.
     - medium
     - As F2.
     - ``test=regport``
   * - C9
     - With both resets, or ``reg_rst_n`` alone under a request held high,
       a transfer is lost or made twice where the plan promises it once.
     - medium
     - The plan gives the outcome of each order, and the control block
       lowers ``csr_req`` while ``reg_rst_n`` is low.
     - ``test=reset_reg`` (``reg_rst_n`` alone in mid-transfer); the
       overlap of both resets and a request held high through
       ``reg_rst_n`` are not run

Model checking
--------------

The protocol models found these cases before the RTL was written to
them. Each is settled in the plan and covered by a bench run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A READ slot times out while its RDATA is being stored, and the
       packet's last flit completes it a second time.
     - high
     - A done slot takes no more flits, and a last flit taken before the
       timer fires holds the timer until it completes.
     - ``test=answers``, ``test=expiry``
   * - M2
     - An acknowledgement arrives in the cycle in which the timer expires,
       and both complete the slot.
     - medium
     - The answer is taken and the timeout is not.
     - ``test=expiry``
   * - M3
     - The first of two RDATA packets is lost at a link loss, and the
       final packet completes the READ with status 0.
     - high
     - Each READ slot holds the address its next RDATA must carry; a
       differing packet completes it with status 5.
     - ``test=answers``
   * - M4
     - Credits owed before a ring is re-enabled with a new session leave
       under the new session, and the producer holds more credits than
       the ring has room.
     - high
     - Owed credits belong to their session; a change of producer or
       session drops them.
     - ``test=rings``, ``test=engines``
   * - M5
     - A whole WRITE is lost with its credits at a link loss, and the
       producer waits for credits for ever.
     - medium
     - After a link loss software reconfigures the rings whose producers
       lie across the mesh, with a new session.
     - message model; the rule is software's
   * - M6
     - A packet held between its header and last flit outlives the
       sequence wrap.
     - low
     - The lifetime bound counts a packet until its last flit is taken.
     - completion model
