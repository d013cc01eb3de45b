Abadan-MTE interface
====================

This manual gives what is seen at the ports and registers of the quad
(``mte_quad``) and of the engine partition (``mte_engine``). Packet,
descriptor and notification formats are in the plan, under Formats.
Every output of both levels comes straight from a flip-flop and every
input goes straight into one.

Quad ports
----------

``N`` is the engine index 0 to 3. Widths are in bits.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the ``clk`` domain, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 5 ns, asynchronous to ``clk``. It may be
       stopped while ``reg_rst_n`` is low or between transfers.
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - reset of the ``reg_clk`` domain, active low
   * - ``scan_en``
     - in
     - 1
     - async
     - shift enable, 0 in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 57
     - ``clk`` / ``reg_clk``
     - scan chains: bits 11N to 11N+10 engine N, bits 44 to 55 the quad's
       ``clk`` domain, bit 56 the ``reg_clk`` domain
   * - ``coreN_req_valid``
     - in
     - 1
     - ``clk``
     - core request valid
   * - ``coreN_req_ready``
     - out
     - 1
     - ``clk``
     - request taken when valid and ready are both 1 at an edge
   * - ``coreN_req_write``
     - in
     - 1
     - ``clk``
     - 1 write, 0 read
   * - ``coreN_req_addr``
     - in
     - 13
     - ``clk``
     - 64-bit word address, see Core address map
   * - ``coreN_req_wdata``
     - in
     - 64
     - ``clk``
     - write data
   * - ``coreN_rsp_valid``
     - out
     - 1
     - ``clk``
     - response valid, one for every request, in request order
   * - ``coreN_rsp_ready``
     - in
     - 1
     - ``clk``
     - response taken when valid and ready are both 1
   * - ``coreN_rsp_rdata``
     - out
     - 64
     - ``clk``
     - read data, 0 for a write or an error
   * - ``coreN_rsp_error``
     - out
     - 1
     - ``clk``
     - the request was refused (see the address map)
   * - ``coreN_irq``
     - out
     - 1
     - ``clk``
     - unread notifications exist and the interrupt is enabled
   * - ``mesh_tx_valid``, ``mesh_tx_vc``, ``mesh_tx_last``
     - out
     - 1 each
     - ``clk``
     - flit to the router
   * - ``mesh_tx_flit``
     - out
     - 128
     - ``clk``
     - flit data
   * - ``mesh_tx_credit``
     - in
     - 2
     - ``clk``
     - one credit pulse per VC from the router
   * - ``mesh_rx_valid``, ``mesh_rx_vc``, ``mesh_rx_last``
     - in
     - 1 each
     - ``clk``
     - flit from the router
   * - ``mesh_rx_flit``
     - in
     - 128
     - ``clk``
     - flit data
   * - ``mesh_rx_credit``
     - out
     - 2
     - ``clk``
     - one credit pulse per VC to the router
   * - ``mesh_up``
     - out
     - 1
     - ``clk``
     - this quad's link-up level
   * - ``mesh_peer_up``
     - in
     - 1
     - ``clk``
     - the router's link-up level
   * - ``csr_req``
     - in
     - 1
     - ``reg_clk``
     - four-phase request
   * - ``csr_ack``
     - out
     - 1
     - ``reg_clk``
     - four-phase acknowledge
   * - ``csr_write``
     - in
     - 1
     - ``reg_clk``
     - 1 write, 0 read
   * - ``csr_addr``
     - in
     - 16
     - ``reg_clk``
     - register address, see Register port map
   * - ``csr_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``csr_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``csr_ack`` is 1 after a read; free after
       a write
   * - ``csr_error``
     - out
     - 1
     - ``reg_clk``
     - no register at the address, valid while ``csr_ack`` is 1

Core port
---------

Each tile has a request channel and a response channel, each with valid
and ready. A request is taken at a rising edge of ``clk`` where both
``req_valid`` and ``req_ready`` are 1. Every request gets exactly one
response, and responses come in request order. A tile must hold a
request's fields stable while ``req_valid`` is 1 and ``req_ready`` is 0.
The engine holds up to four requests whose responses are not yet taken.
``req_ready`` is 1 exactly while fewer than four are held, once it has
risen after reset. A write returns a response with ``rsp_rdata`` 0. An
error response has ``rsp_error`` 1 and ``rsp_rdata`` 0, and the request
has no effect.

Store reads and writes from the core port compete for the banks with
the inbound and outbound streams. The inbound stream wins, then the
outbound stream, then the core port. A core request that has waited 16
cycles for its bank wins over the outbound stream from then on, and
takes the first cycle in which the inbound stream is on another bank
pair. The latency of a store read is therefore at least 4 cycles from the
request edge to ``rsp_valid`` and at most 22 cycles while ``rsp_ready``
is 1.

Core address map
~~~~~~~~~~~~~~~~

Addresses are 64-bit word addresses.

.. list-table::
   :header-rows: 1

   * - words
     - region
     - read
     - write
   * - 0x0000 to 0x07FF
     - message store, 2048 words
     - data
     - data
   * - 0x0800 to 0x08FF
     - descriptor ring, entry ``(addr - 0x800) / 2``; the even word holds
       descriptor bits 63:0, the odd word bits 127:64
     - error
     - data
   * - 0x0900 to 0x09FF
     - completion queue, entry ``addr - 0x900``, notification in bits
       31:0, bits 63:32 read 0
     - notification
     - error
   * - 0x0A00 to 0x0A7F
     - engine registers, see Engine registers
     - register
     - register
   * - any other
     -
     - error
     - error

Store word ``w`` is half ``w mod 2`` of flit ``w / 2``. Flit ``f`` lies
in row ``f / 4`` of the bank pair ``f mod 4``; bank ``2 (f mod 4)`` holds
bits 63:0 and bank ``2 (f mod 4) + 1`` bits 127:64. A flit address is 10
bits wide and counts 16-byte flits.

Engine registers
~~~~~~~~~~~~~~~~

Offsets are from word 0x0A00 of the core port. Offsets 0x00 to 0x0F are
also reached from the register port, at the engine's window, as 32-bit
registers (bits 31:0). Unused bits read 0 and ignore writes. A counter
saturates at its largest value and is cleared by any write. A write that
the table calls refused gets an error response and changes nothing.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``NODE_ID``
     - RW
     - 0
     - 6:0 this engine's node ID (quad ID in 6:2, engine index in 1:0)
   * - 0x01
     - ``ENGINE_CTRL``
     - RW
     - 0
     - 0 send enable: descriptors are fetched only while it is 1
   * - 0x02
     - ``EPOCH``
     - RO
     - not reset
     - 3:0 epoch, advanced at every release of ``rst_n``
   * - 0x03
     - ``STALE_COUNT``
     - RO, write clears
     - 0
     - 15:0 answers dropped because no outstanding slot matched the tag
   * - 0x04
     - ``REJECT_COUNT``
     - RO, write clears
     - 0
     - 15:0 incoming deliveries and read requests answered by a reject
   * - 0x05
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - 15:0 packets dropped unanswered (wrong node, unknown kind,
       stale credit return)
   * - 0x06
     - ``TIMEOUT``
     - RW
     - 0x10000
     - 23:0 cycles that the oldest sent slot may wait for its answer; 0
       disables the timer
   * - 0x07
     - ``NOTIFY_DELAY``
     - RW
     - 32
     - 7:0 cycles that an owed acknowledgement or credit return waits
       for a header before a NOTIFY packet carries it. Eight
       acknowledgements can be owed, so a WRITE stream in one direction
       keeps one flit per cycle only while ``NOTIFY_DELAY`` is under
       eight deliveries of its WRITEs (128 cycles for 17-flit WRITEs),
       and ``TIMEOUT`` must exceed the longest WRITE plus twice
       ``NOTIFY_DELAY`` plus the round trip. A NOTIFY packet leaves
       ``spine_tx`` at least three cycles after the engine's previous one
   * - 0x08
     - ``STATUS``
     - RO
     - 0x300
     - 6:0 outstanding slots, 8 descriptor ring empty, 9 send unit idle
   * - 0x10
     - ``DESC_HEAD``
     - RO
     - 0
     - 7:0 next descriptor to fetch, with the wrap bit in bit 7
   * - 0x11
     - ``DESC_TAIL``
     - RW
     - 0
     - 7:0 doorbell: one past the last written descriptor, wrap bit in
       bit 7. Refused if it would move backwards past ``DESC_HEAD`` or
       more than 128 ahead of it.
   * - 0x12
     - ``CQ_HEAD``
     - RW
     - 0
     - 8:0 next notification to read, wrap bit in bit 8. Refused if it
       would move backwards or pass ``CQ_TAIL``.
   * - 0x13
     - ``CQ_TAIL``
     - RO
     - 0
     - 8:0 one past the newest notification, wrap bit in bit 8
   * - 0x14
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 0 interrupt enable
   * - 0x20 + 4r
     - ``RING_BASE_SIZE`` of ring r (0 to 15)
     - RW
     - 0
     - 9:0 base flit address, 26:16 size in flits (1 to 1024). Refused
       while the ring is enabled.
   * - 0x21 + 4r
     - ``RING_CTRL``
     - RW
     - 0
     - 0 enable, 14:8 producer node, 19:16 session. Producer and session
       change only while the ring is disabled or in the write that
       enables it; otherwise the write is refused.
   * - 0x22 + 4r
     - ``RING_HEAD``
     - RW
     - 0
     - 10:0 offset in 9:0 and wrap bit in 10. Software writes it to free
       the flits it has read. Refused if it would move backwards or pass
       ``RING_TAIL``, or while the ring is disabled.
   * - 0x23 + 4r
     - ``RING_TAIL``
     - RO
     - 0
     - 10:0 one past the newest stored flit, offset in 9:0 and wrap bit
       in 10
   * - 0x60 + 2e
     - ``DEST_CFG`` of destination entry e (0 to 15)
     - RW
     - 0
     - 0 valid, 14:8 target node, 19:16 ring at the target, 23:20
       session
   * - 0x61 + 2e
     - ``DEST_CREDIT``
     - RW
     - 0
     - 10:0 credits, 26:16 ring size in flits. A write loads both.

Offsets 0x09 to 0x0F and 0x15 to 0x1F hold no register, and an access
there gets an error response. A write to a read-only register is ignored
without an error. Where two destination entries match a lookup or a
credit return, the lowest-numbered one is used.

Ring pointers are an offset from 0 to size - 1 and a wrap bit that
changes each time the offset returns to 0. A ring is empty when head
equals tail and full when the offsets are equal and the wrap bits
differ. Enabling a ring sets head and tail to 0 and grants no credit. A
write of enable 1 to an enabled ring with its own producer and session
changes nothing. Disabling a ring owes its producer the credits of its
unread flits and sets head to tail. A ``RING_CTRL`` write that changes
the producer or the session drops the credits that the ring still owes,
so that none leave under the new session. A ``RING_HEAD`` write whose
offset is not below the ring size is refused.

Mesh port
---------

The mesh port joins the spine to the router. It carries flits and credit
pulses as every link does (Abadan-MTE plan, Network), and the two
link-up levels ``mesh_up`` and ``mesh_peer_up``. No flit
(``mesh_tx_valid``) and no credit pulse (``mesh_rx_credit``) leaves the
quad in a cycle in which ``mesh_up`` is 0. The link-up sequence, the
other conditions at the ports and the handling of a link loss are given
in the Abadan-MTE plan (Mesh link-up). The router must announce at most
31 credits per VC, must discard every flit that arrives while its own
level is low, and must hold its level low for at least two cycles when
it drops it.

Register port
-------------

A transfer on the register port is four-phase on ``reg_clk``. The
control block sets ``csr_write``, ``csr_addr`` and ``csr_wdata`` and
raises ``csr_req``, and holds them until ``csr_ack`` rises. The quad
raises ``csr_ack`` once the access has been made in the ``clk`` domain,
with ``csr_error`` valid and, after a read, ``csr_rdata``. The control
block then lowers ``csr_req``. Once ``csr_ack`` has risen it stays 1
until ``csr_req`` falls, whatever ``rst_n`` does, and it falls at the
second ``reg_clk`` edge at which ``csr_req`` is low. A new transfer
starts only after ``csr_ack`` has fallen. While ``reg_rst_n`` stays
high, every transfer is acknowledged exactly once, and a write takes
effect once per transfer except as below.

``csr_ack`` never rises while the ``clk`` domain is in reset. The
``reg_clk`` side sees that reset through a synchronizer of its own,
asserted at once with ``rst_n`` and released two ``reg_clk`` edges after
the ``clk`` domain leaves reset. A transfer acknowledged before ``rst_n``
fell is not made again. A transfer not yet acknowledged when ``rst_n``
falls gets its ``csr_ack`` only after the release, and its access is made
after the release on the freshly reset registers. If that access had
already been made just before ``rst_n`` fell, it is made a second time.

Mesh packets still in the spine's mesh input buffer that no output has
started are discarded at a link loss without a count. An event reaches
``MESH_DROP_COUNT`` or ``MESH_ABORT_COUNT`` one cycle after its drop or
cut, and a write that clears the counter in that cycle is made first,
so the event is counted after it. ``QUAD_ID`` applies to every flit
that the spine takes in after the edge at which the write is made. A
flit taken in at that edge is routed with the previous ID.

Register port map
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``QUAD_ID``
     - RW
     - 0
     - 4:0 quad ID used by the spine's routes
   * - 0x0001
     - ``QUAD_CTRL``
     - RW
     - 0
     - 0 quad enable; ``mesh_up`` is 1 only while it is 1 and ``rst_n``
       is released
   * - 0x0002
     - ``MESH_STATUS``
     - RO
     -
     - 0 ``mesh_up``, 1 ``mesh_peer_up``
   * - 0x0003
     - ``MESH_DROP_COUNT``
     - RO, write clears
     - 0
     - 15:0 packets dropped at their header: packets from the mesh
       whose target is in another quad or that arrive while the link is
       inactive, and engine packets for the mesh whose header reaches the
       head of the spine's input buffer while the link is inactive
   * - 0x0004
     - ``MESH_ABORT_COUNT``
     - RO, write clears
     - 0
     - 15:0 packets cut by a link loss: mesh packets that an output to
       an engine had started, closed there with an abort flit, and engine
       packets that had started to the mesh, whose rest is drained
   * - 0x1000 + 0x1000N + k
     - engine N register k (0x00 to 0x0F)
     - as the engine's
     -
     - the engine's ``cfg_`` port
   * - any other
     -
     -
     -
     - ``csr_error`` 1, ``csr_rdata`` 0

Requests that meet
------------------

The table gives the outcome where two requests meet. Where a register
access meets an event, the outcome depends on the offset between the two
at the engine's ports. The offset is the number of ``clk`` cycles from
the edge that takes the register request (at the core port or at the
``cfg_`` port) to the edge that takes the event's flit at ``spine_rx``,
which is its header, or the last flit of a delivery or an RDATA. A
negative offset means that the flit is taken first. The offsets hold for
a core request taken while no other is held, and for a flit that the
receive unit takes in the cycle after ``spine_rx`` delivers it. A
request or a flit that waits meets the other that many cycles later. A
core request waits one cycle behind a ``cfg_`` request taken at the same
edge, and a WRITE header for another ring than the WRITE before it
waits two cycles.

.. list-table::
   :header-rows: 1

   * - case
     - offset
     - outcome
   * - core port, inbound and outbound streams on one bank in one cycle
     -
     - inbound first, outbound second, core port last; a core request
       that has waited 16 cycles goes ahead of the outbound stream. No
       request is lost.
   * - core port and register port write one engine register
     - 0, from the core request to the ``cfg_`` request
     - the register port's write is made first and the core port's one
       cycle later, so the core port's value is kept. With the ``cfg_``
       request one cycle later or more, the register port's value is
       kept.
   * - software advances ``RING_HEAD`` as a delivery stores into the same
       ring
     - 0
     - both take effect. The new head is checked against the tail before
       the delivery, and the freed flits are counted from the old head.
   * - software writes ``DEST_CREDIT`` as a credit return for the entry
       arrives
     - 0, and -1 for the credits of a REJECT whose header also carries a
       credit return
     - the written value is kept and the return is discarded, also for a
       write taken later. A write taken earlier gets the return added.
   * - a credit return or reject for an entry whose session differs
     -
     - the credits are dropped and counted in ``DROP_COUNT``
   * - ``RING_CTRL`` disables a ring as a delivery enters it
     - 0, to the delivery's last flit
     - at 0 the delivery is stored and its flits count as unread. A
       disable taken one cycle or more before the last flit rejects the
       delivery with reason 3 and returns its credits.
   * - ``ENGINE_CTRL`` send enable cleared while a packet streams
     -
     - the packet completes, and the descriptors already fetched (those
       before ``DESC_HEAD``) are still handled; no further descriptor is
       fetched
   * - core read of a completion queue entry as the completion unit
       writes one
     - -3 from the acknowledgement or REJECT header that completes the
       oldest slot, -4 from the last flit of its final RDATA
     - the write goes first, the read waits one cycle
   * - a counter written as its event comes
     - 0 from the header of a dropped packet, of a stale RDATA or
       REJECT, of a rejected WRITE or READ, or with a stale credit
       return, and from the abort flit of a cut WRITE. -1 from a header
       with a stale acknowledgement, for the credits of a REJECT whose
       header also carries a credit return, and from the last flit of a
       WRITE cut by a ring disable.
     - the counter is cleared and then counts the event. A write taken
       one cycle later or more clears the event with the rest.

Engine ports
------------

The engine partition has the quad's core signals with the prefix
``core_``, the link to the spine, the configuration port, ``clk``,
``rst_n``, ``scan_en`` and eleven scan chains.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``core_*``
     - as the quad's ``coreN_*``
     -
     - core port
   * - ``spine_tx_valid``, ``spine_tx_vc``, ``spine_tx_last``,
       ``spine_tx_flit``
     - out
     - 1, 1, 1, 128
     - flits to the spine
   * - ``spine_tx_credit``
     - in
     - 2
     - credit pulses from the spine's input buffer, one per VC
   * - ``spine_rx_valid``, ``spine_rx_vc``, ``spine_rx_last``,
       ``spine_rx_flit``
     - in
     - 1, 1, 1, 128
     - flits from the spine
   * - ``spine_rx_abort``
     - in
     - 1
     - with ``last``: the packet was cut by a mesh link loss; the flit
       carries zero data
   * - ``spine_rx_credit``
     - out
     - 2
     - credit pulses for the engine's receive buffer, one per VC
   * - ``cfg_req_valid``, ``cfg_req_write``, ``cfg_req_addr``,
       ``cfg_req_wdata``
     - in
     - 1, 1, 4, 32
     - register port request, one cycle long
   * - ``cfg_rsp_valid``, ``cfg_rsp_rdata``, ``cfg_rsp_error``
     - out
     - 1, 32, 1
     - its response, exactly four cycles after the request
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the quad's synchronized reset
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 11, 11
     - scan

The quad issues at most one ``cfg_`` request at a time. The engine's
``spine_rx_credit`` starts at zero after reset, and the spine starts with
four credits per VC for each engine; the engine starts with four per VC
for the spine.
