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
