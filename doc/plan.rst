Abadan-MTE plan
===============

Abadan-MTE is the message transfer quad of the many-core processor. It
contains four copies of one hardened engine partition (``mte_engine``)
and a top level (``mte_quad``) that holds the spine switch, the register
port and the clock, reset and scan distribution. Software moves data
between tile stores by descriptor. The quad is built in ASAP7 for a main
clock of 1.125 GHz (889 ps). The transaction format follows the
transaction describer of the reference paper on the NoC-based
multiprocessor architecture and programming interface (section III.B.1).
Ports and registers are given in the Abadan-MTE interface manual, and the
layout in the Abadan-MTE floorplan manual.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - levels
     - ``mte_engine`` (partition), ``mte_quad`` (top)
   * - engine instances
     - ``u_engine0`` NW (N), ``u_engine1`` NE (FN), ``u_engine2`` SW (FS),
       ``u_engine3`` SE (S)
   * - clocks
     - ``clk`` 889 ps, ``reg_clk`` 5 ns asynchronous to ``clk``, both
       10 ns in ``shift``
   * - resets
     - ``rst_n`` for the ``clk`` domain, ``reg_rst_n`` for the
       ``reg_clk`` domain, active low, asserted asynchronously and
       released through a synchronizer
   * - modes
     - ``func``, ``shift`` (``scan_en`` 1, resets held inactive)

Network
-------

A node is one engine. Its 7-bit node ID is the 5-bit quad ID followed by
the 2-bit engine index. Every link (engine to spine, spine to engine,
mesh in and out) carries per cycle one flit of 128 bits with ``valid``,
``vc`` and ``last``, and returns one credit pulse per virtual channel in
the other direction. The link from the spine to an engine also carries
``abort``.

There are two virtual channels. VC0 carries requests (WRITE, READ). VC1
carries responses (RDATA, REJECT, NOTIFY), which every engine accepts
without sending anything, so responses always drain. A receiver holds a
VC0 packet only while its answer waits for room. Flits of the two
channels can interleave on a link. Within a channel a packet is never
interleaved with another.

Buffer depths
~~~~~~~~~~~~~

The credit round trip of an engine link is four cycles: the sender's
link register, the receiver's link register, the receiver's credit
register and the sender's credit register. Each receiver therefore holds
four flits per VC, and either VC alone sustains one flit per cycle.

.. list-table::
   :header-rows: 1

   * - receiver
     - flits per VC
     - credits at start
   * - engine receive buffer (``mte_link_rx``)
     - 4
     - spine holds 4 per VC for each engine after reset
   * - spine input from an engine
     - 4
     - engine holds 4 per VC after reset
   * - spine input from the mesh
     - 8
     - announced to the router after link-up
   * - router input
     - router's depth
     - announced by the router after link-up

The mesh input holds eight flits per VC so that a router whose credit
loop is up to eight cycles long still sends one flit per cycle.

Mesh link-up
~~~~~~~~~~~~

The quad drives ``mesh_up`` and the router drives ``mesh_peer_up``.
``mesh_up`` is 1 only while ``rst_n`` is released and the quad enable
bit (``QUAD_CTRL`` bit 0) is 1. The link is active while both levels are
1. While it is inactive the spine sends no flit to the mesh, ignores
flits from the mesh (counting each ignored header in
``MESH_DROP_COUNT``) and returns no credits. The spine's mesh output and
credit registers are loaded with the link's next state, so at the ports
a flit or a credit pulse leaves the quad only in a cycle in which
``mesh_up`` is 1 and two cycles after one in which ``mesh_peer_up`` was
1. A low level of ``mesh_peer_up`` must last at least two cycles,
because a pulse already loaded in the cycle after the first low one
would otherwise reach the router as part of the next announcement. In
``shift`` the mesh outputs carry chain data, and the router ignores
them while ``scan_en`` is 1.

When the link becomes active, the spine sets its mesh credit counters to
zero and announces its own depth by one credit pulse per VC in each of
the first eight cycles. The router does the same with its depth. The
router may send its first pulse in the first cycle in which both levels
are 1 at the quad's ports.

When the link becomes inactive:

* The mesh input buffers are emptied.
* A mesh packet that an output to an engine has started is closed by the
  spine with a flit that has ``last`` and ``abort`` set, sent on the same
  VC when that VC has a credit. The engine then treats the packet as
  cut (see Receive rules).
* A packet that an engine has started to the mesh is drained from the
  engine's input and dropped up to its ``last`` flit.

In every cycle in which the link is inactive, a packet from an engine
for the mesh whose header stands at the head of the spine's input buffer
is drained and dropped up to its ``last`` flit, whether the header
arrived there before or after the link went down, and its header counts
once in ``MESH_DROP_COUNT``. A packet for the mesh therefore never holds
back the packets behind it for other engines, and no packet waits in the
spine for the link. A dropped WRITE takes its credits with it, and no
REJECT returns them. The sender's timer retires a WRITE or READ lost
this way, and the rings and destination entries on both sides of the
link are recovered as after a link loss (see Acknowledgements and credit
returns).

Software posts descriptors for nodes in other quads only while
``MESH_STATUS`` reads both levels 1. A change of ``MESH_DROP_COUNT`` or
``MESH_ABORT_COUNT`` tells it that packets were lost.

Each cut packet counts once in ``MESH_ABORT_COUNT``. The spine never
routes a packet from the mesh back to the mesh. A packet from the mesh
whose target is in another quad is dropped and counted in
``MESH_DROP_COUNT``.

Formats
-------

Header flit
~~~~~~~~~~~

Every packet starts with a header flit. A WRITE and an RDATA carry
payload flits after it, each 128 bits of store data.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 127:124
     - kind: 1 WRITE, 2 READ, 3 RDATA, 4 REJECT, 5 NOTIFY
   * - 123:117
     - target node
   * - 116:110
     - source node
   * - 109:90
     - tag: epoch in 109:106, sequence in 105:90. WRITE and READ carry
       the sender's own tag, RDATA and REJECT the tag that they answer,
       NOTIFY zero.
   * - 89
     - acknowledgement valid
   * - 88:69
     - acknowledged tag
   * - 68
     - credit return valid
   * - 67:64
     - credit return ring, the ring number at the sender of this header
   * - 63:60
     - credit return session
   * - 59:49
     - credit return count in flits
   * - 48:0
     - fields of the kind, below; other bits are 0

.. list-table::
   :header-rows: 1

   * - kind
     - bits
     - field
   * - WRITE
     - 48:45, 44:41, 40:30
     - ring, session, payload length in flits (0 to 1023)
   * - READ
     - 48:39, 38:28, 27:18
     - source address in the responder's store, length in flits (1 to
       1024), target address in the requester's store
   * - RDATA
     - 48:39, 38:34, 33
     - target address of this packet's first payload flit, payload flits
       in this packet (1 to 16), final packet of the READ
   * - REJECT
     - 48:46, 45:42, 41:38, 37:27
     - reason, ring, session, credits returned

Reject reasons are 1 busy (responder queue full), 2 range (read beyond
the store), 3 ring disabled, 4 source is not the ring's producer, 5
session differs, 6 no room in the ring, 7 delivery cut by a link loss.
A REJECT of a WRITE returns the WRITE's credits (its length plus one)
with the WRITE's ring and session. A REJECT of a READ returns none.

Descriptor
~~~~~~~~~~

A descriptor is 128 bits, four 32-bit words as in the transaction
describer: the network word, then the source address, the target address
and the length.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - transaction ID, returned in the notification
   * - 11:8
     - opcode: 1 WRITE, 2 READ
   * - 22:16
     - target node
   * - 41:32
     - source address (flits)
   * - 73:64
     - target address (flits); for a WRITE, bits 67:64 name the ring
   * - 106:96
     - length (flits)

Other bits are ignored. For a WRITE the source is in the local store and
the target is a ring at the target node. For a READ the source is in the
target node's store and the target is in the local store.

Notification
~~~~~~~~~~~~

A notification is 32 bits: transaction ID in 7:0, opcode in 11:8,
status in 15:12, zero above. Status 0 is success, 1 unknown opcode, 2 no
destination entry, 3 bad length, 4 timeout, 5 read response cut by a link
loss, and 8 plus the reason for a reject.

Transactions
------------

Sending
~~~~~~~

The tile writes descriptors into the 128-entry descriptor ring and
writes ``DESC_TAIL``. While send enable is 1 the send unit fetches
descriptors in order, ahead of need, and handles one at a time:

#. An unknown opcode completes with status 1. A WRITE whose length is
   over 1023, or whose source range passes the end of the store,
   completes with status 3. A READ whose length is 0 or over 1024, or
   whose target range passes the end of the store, completes with
   status 3.
#. A WRITE searches the destination table for a valid entry with its
   target node and ring. With none it completes with status 2. A WRITE
   whose length plus one exceeds the entry's ring size completes with
   status 3.
#. A WRITE waits until the entry holds credits for all its flits, header
   included. Nothing behind it is issued while it waits.
#. The descriptor waits for a slot. A slot is free when fewer than
   ``TXN_COUNT`` slots are outstanding and the completion queue has room
   for every outstanding slot and this one.
#. The send unit allocates the slot, deducts the credits, builds the
   header and streams the payload from the store.

A descriptor that completes at once with an error still takes a slot, in
order, and is marked done when it is allocated. A slot is allocated only
when its header leaves, so a WRITE that waits for credits holds no slot
and is never timed out.

Tags
~~~~

Slots are allocated in issue order from a 16-bit sequence counter. The
slot index is the sequence modulo ``TXN_COUNT``. The tag is the engine's
epoch followed by the sequence. The epoch is a 4-bit counter that advances
at every release of ``rst_n`` and that the reset does not clear. An
answer matches when its epoch equals the current epoch, its sequence lies
between the oldest outstanding sequence and the newest, and its slot is
not done. A slot counts as done from the cycle in which it completes (by
the final, cut or lost RDATA of a READ, a REJECT, an acknowledgement or
its timer), so an RDATA or REJECT whose header is checked in that cycle
does not match. Any other answer is dropped and counted in
``STALE_COUNT``, and a stale REJECT still applies its credits. A tag
therefore repeats only after 65,536 allocations within one epoch,
and the engine allocates at most one slot per cycle. A packet must not
live longer than 65,536 cycles (73.7 us) in the network, counted until
its last flit is taken by the receiver, and no answer may survive 16
resets of its sender. After a reset the sequence restarts at 0.

Acknowledgements and credit returns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver owes an acknowledgement to the sender when the last flit of
a stored WRITE is written. When software frees ring space by writing
``RING_HEAD``, the freed flits are added to the ring's owed credits, which
go to the ring's producer. Both ride in the next header of any kind that
leaves for that node, one acknowledgement and one credit return per
header, with the whole owed count of one ring. When headers wait on both
VCs, the offer is made to a waiting NOTIFY, and otherwise to the header
that the VC alternation favours. A header that leaves on the other VC
carries neither, and what it would have carried waits for the next. An
acknowledgement that has waited ``NOTIFY_DELAY`` cycles, or credits that
a ring has owed for ``NOTIFY_DELAY`` cycles, leave in a one-flit NOTIFY
packet on VC1 to that node, unless another header to that node takes
them first. A NOTIFY leaves only while it has such an acknowledgement or
such credits to carry, and it carries them. The choice of a NOTIFY is
made again in every cycle in which it has not left, so a NOTIFY whose
contents leave first in another header is withdrawn and never holds VC1. It takes the oldest
acknowledgement owed to its node, and the credits of a ring whose return
is due before those of one that has not waited. The engine holds up to
eight owed acknowledgements. While all eight are owed, a WRITE whose last
flit would owe a ninth waits in the receive buffer.

A credit return or reject applies its credits to the destination entry
whose target node is the packet's source node, whose ring is the returned
ring and whose session is the returned session. If no valid entry
matches, the credits are dropped and counted in ``DROP_COUNT``. The
session is chosen by software for each ring and written into the
producer's entry, so that credits from before a ring was reconfigured are
never added to a new count. Owed credits belong to the session under
which they were owed, and a ring that changes its producer or session
drops them. A reconfigured ring must take a session different from its
last one, and a packet must not outlive 16 reconfigurations of its ring.

A mesh link loss can lose whole packets in the spine's mesh input buffer,
and an inactive link drops the engines' packets for the mesh (see Mesh
link-up). The credits, acknowledgements and credit returns of these
packets are lost with them. After a link loss or a time in which the
link was inactive, every ring whose producer and consumer lie on
opposite sides of that link is recovered, in whichever quad it is:
software disables the ring, enables it again with a new session and
reloads the producer's destination entry with the ring size. A WRITE
that waits for credits on the old entry then proceeds. Telling the other
quad's software is the task of the system software. Re-enabling with
the same session is safe only when no packet was lost.

Receive rules
~~~~~~~~~~~~~

A header whose target node is not this engine's ``NODE_ID``, or whose kind
is unknown, is dropped with its payload and counted in ``DROP_COUNT``. Its
acknowledgement and credit fields are ignored.

A WRITE is stored when its ring is enabled, its source node is the ring's
producer, its session is the ring's session and the ring has room for its
length plus one. Every flit, header included, is written from the ring's
tail. The ring's tail is moved only when the last flit is stored, so a
packet cut by a link loss (``abort``) leaves the ring as it was and is
answered by a REJECT with reason 7. A WRITE that fails a check is dropped
with its payload and answered by a REJECT with the reason.

A READ is queued for the responder when its length is not 0,
``source + length`` does not pass the end of the store, and the
responder's queue of four, the READ in service included, has room.
Otherwise it is answered at once by a REJECT with reason 2 or 1.

Where several checks fail, a WRITE gets the first of reasons 3, 4, 5 and
6 in that order, and a READ past the end of the store gets reason 2
whatever the responder's queue holds.

An RDATA is checked against the slots at its header. A matching packet
is written from its target address, and the slot completes when the last
flit of the final packet is stored. A packet that does not match is
dropped with its payload. Each READ slot holds the target address that
its next RDATA packet must carry. An RDATA whose address differs, because
an earlier packet of the READ was lost at a link loss, completes the slot
with status 5 and is dropped. An RDATA cut by a link loss completes its
slot with status 5, and later packets of that READ no longer match. A
slot that becomes done while one of its RDATA packets is being stored
(by its timer, for example) takes no more flits of it, and the packet's
last flit completes nothing.

The acknowledgement and credit fields of a header are applied when the
header is taken, even if its packet is then rejected or cut. A WRITE gets
exactly one answer. A WRITE that fails a check is rejected at its header,
and a cut WRITE is rejected at its abort flit.

A REJECT applies its credits and completes its slot with status 8 plus
the reason. A REJECT of a READ carries no credits and applies none. A
NOTIFY carries only acknowledgement and credit fields.

Responses
~~~~~~~~~

The responder serves its READ queue in order. It splits each READ into
RDATA packets of at most 16 payload flits, each with its own target
address, so that no VC1 packet holds a link for more than 17 cycles.
REJECTs wait in a queue of four. Every WRITE or READ header, and the
last flit of a WRITE, waits in the receive buffer while that queue is
full, because it may need an entry.

Completion
~~~~~~~~~~

A WRITE slot is done when its acknowledgement or reject arrives. A READ
slot is done when its last flit is stored or its reject arrives. A timer
runs on the oldest outstanding slot once its packet has left, and marks
it done with status 4 when it reaches ``TIMEOUT``. The timer restarts
whenever the oldest slot changes. An answer whose completion is made in
the cycle in which the timer expires is taken, and the timeout is not. A
WRITE that timed out may still have been stored, so status 4 tells
software that the outcome is unknown. The completion unit writes one
notification per slot into the 256-entry completion queue,
oldest slot first, and raises ``core_irq`` while ``CQ_HEAD`` differs from
``CQ_TAIL`` and ``IRQ_ENABLE`` is 1.

Resets
------

Each domain has a reset synchronizer in the quad, and the engine
registers ``rst_n`` once more. The last flop of every reset synchronizer
drives its domain's reset through an OR with ``scan_en``, so that shifting
a 0 through it never resets the flops behind it.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_n`` low
     - The whole ``clk`` domain is reset: engines, spine, quad registers
       and the ``clk`` side of the register port. ``coreN_req_ready``,
       ``coreN_rsp_valid`` and all credit outputs are 0 and ``mesh_up``
       is 0. Core requests whose responses were not taken are lost.
       Packets in the spine and engines are lost. ``csr_ack`` does not
       rise, and a register port transfer not yet acknowledged is made
       and acknowledged after the release (Abadan-MTE interface manual,
       Register port).
   * - ``rst_n`` released
     - The epoch of each engine advances. ``coreN_req_ready`` rises
       within four cycles. The mesh link restarts from link-up.
   * - ``reg_rst_n`` low
     - The ``reg_clk`` side of the register port is reset and
       ``csr_ack`` is 0. The ``clk`` domain runs on. A transfer whose
       request had reached the ``clk`` side is made there exactly once,
       with the held address and data, and is not acknowledged. The
       control block lowers ``csr_req`` while ``reg_rst_n`` is low, since
       a request still high at the release is a new transfer. If
       ``rst_n`` is also low before the access is made, the transfer is
       dropped and never made. The address and data registers
       of the crossing have no reset and load only while both the request
       and the returned acknowledge are low, so that a reset never changes
       them under a transfer.
   * - ``reg_rst_n`` released
     - A new transfer is taken once the acknowledge of the previous one
       has fallen on the ``clk`` side.

No port accepts a transfer while the logic behind it is in reset.

Engine units
------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``mte_core_if``
     - core port registers, address decode, four outstanding requests,
       in-order responses
   * - ``mte_bank_xbar``
     - four requesters (inbound, send, responder, core) onto eight banks
       with lane registers
   * - ``mte_store``
     - eight ``fakeram_256x64`` behind ``mte_sram_256x64``
   * - ``mte_desc_ring``
     - two ``fakeregfile_128x64`` behind ``mte_regfile_128x64``,
       ``DESC_HEAD``, ``DESC_TAIL``
   * - ``mte_send``
     - descriptor checks, destination lookup, slot allocation, header
       build, payload read-ahead FIFO
   * - ``mte_responder``
     - READ queue, RDATA packets, REJECT queue, owed acknowledgements,
       NOTIFY packets
   * - ``mte_link_tx``
     - VC arbitration, credits, acknowledgement and credit fields in
       headers, link register
   * - ``mte_link_rx``
     - link register, four flits per VC, credit pulses
   * - ``mte_receive``
     - header decode and checks, ring deposit, RDATA deposit, answers
   * - ``mte_rings``
     - 16 ring registers, owed credits
   * - ``mte_dest_table``
     - 16 destination entries and credit counts
   * - ``mte_completion``
     - slots, tag match, timer, retirement into ``fakeram7_256x32``
       behind ``mte_sram_256x32``, interrupt
   * - ``mte_cfg``
     - configuration port, register bus, engine registers 0x00 to 0x0F,
       counters, epoch

Wrappers: ``mte_clock_gate`` (``ICGx1_ASAP7_75t_R``, test enable on
``scan_en``), ``mte_sync`` (two-flop synchronizer), ``mte_reset_sync``
(asynchronous assertion, synchronous release, ``scan_en`` override).
The kit's model of ``fakeregfile_128x64`` has a single address port while
its LEF and Liberty are two-port, so the project's own behavioural model
of the macro is used in simulation.

Store and banks
~~~~~~~~~~~~~~~

Flit ``f`` lies in row ``f / 4`` of bank pair ``f mod 4``, so a stream of
consecutive flits visits the four pairs in turn. In each cycle the
crossbar grants one request per bank pair, inbound first, then send and
responder in turn, then the core port. A core request that has waited 16
cycles is granted ahead of send and responder. The inbound stream always
wins, so that its grant is known early, and because it moves to the next
pair every cycle it delays an aged core request by at most a cycle or
two. A granted request is held in the
pair's lane registers for one cycle before the macro's edge, and read
data returns to the requester exactly three cycles after the grant.

The outbound stream of a WRITE needs 16 store reads for 17 flits, so one
lost grant per packet is absorbed by the four-flit read-ahead FIFO and
costs no link cycle. Two streams that meet on one pair once are a cycle
apart from then on.

Register bus
~~~~~~~~~~~~

``mte_cfg`` merges the configuration port and the core port's register
accesses onto one register bus, one access per cycle, configuration port
first. Every unit that owns registers decodes the bus and returns read
data and a refusal flag in the same cycle, and ``mte_cfg`` registers the
merged result before it answers. A configuration request is answered
exactly four cycles after it is taken, and a core port register read two
cycles after its grant.

Quad units
----------

``mte_spine`` is the five-port switch: ports 0 to 3 are the engines and
port 4 is the mesh. Each input has a link register, a buffer per VC of
the depth above, and route computation: the own quad to the engine
index, any other quad to the mesh, never from the mesh back to the mesh.
At an engine's input the route is computed as a flit enters the link
register. The mesh port's inputs go straight into the mesh input's link
register, so there the own-quad compare follows that register, against
a copy of the quad ID taken at the same edge. Both ways the route is
kept with the flit in the buffer.
Each output has a round-robin allocator per VC, held from header to
``last``, a credit counter per VC and an output register. Flits of the
two VCs alternate at an output when both are ready. From an engine's
output register to another engine's input register, without contention,
takes three cycles (spine link register, spine output register, engine
input register) with the input buffer bypassed when empty, and at most
four. An output takes the next packet's header in the cycle after the
previous ``last``.

``mte_regport`` takes four-phase transfers on ``reg_clk``, passes the
request to ``clk`` through ``mte_sync`` with the address and data held
stable, and reaches the quad registers and each engine's ``cfg_`` port.
The read data and error return in ``clk`` registers, held while the
acknowledge is up and qualified by the synchronized acknowledge. The
``reg_clk`` side takes the ``clk`` domain's reset through a synchronizer
of its own, so that it never acknowledges a transfer while that domain
is in reset.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - per engine
     - size (um)
   * - message store bank
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
   * - descriptor ring half
     - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
   * - completion queue
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0

The quad holds 44 macros, all inside the engines. Their SRAM area is
6,530 um2 per engine. Each macro has a single typical Liberty view, so
timing derates its cells by 10% and figures that rest on it are
estimates.

Trial synthesis
---------------

The engine was synthesized with the project's flow at each end of the
``TXN_COUNT`` range. The tracked-transaction count moves the engine by
about 10% across the range, and the engine stays well above its estimate
of 26,000 cells at every setting, mainly because of its register count.

.. list-table::
   :header-rows: 1

   * - ``TXN_COUNT``
     - cells
     - flip-flops
     - area (um2, macros included)
   * - 16
     - 33,066
     - 7,502
     - 11,380
   * - 32
     - 33,911
     - 7,806
     - 11,552
   * - 64
     - 36,360
     - 8,414
     - 11,944

``TXN_COUNT`` is set to 16, the setting nearest the estimate. Sixteen
slots of 17-flit deliveries cover a round trip of 272 cycles at full
bandwidth. The engine's registers (16 rings and 16 destination entries
visible to software, receive and read-ahead buffers, the answer queues)
make up about a quarter of its cells, so the gap to the estimate is not
closed by the parameter and no function is cut to close it.

Test structures
---------------

Every flip-flop is on scan. Each engine has eleven chains, the quad's
``clk`` domain twelve and the ``reg_clk`` domain one, each inside one
partition and one clock domain, at most about 700 flops long. Engine
chains leave on the spine side. Eight engine chains were planned, but
trial synthesis gave the engine about 7,700 flops, so it takes eleven to
keep each chain near 700. Clock gates are ``mte_clock_gate``
instances with their test enable on ``scan_en``.

Sizes and margins
-----------------

The derivations of the outline, the clock insertion split and the drop
split are given in the Abadan-MTE floorplan manual. The budgets that the
plan fixes are these.

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - clock insertion, quad to an engine clock pin
     - at most 240 ps
   * - clock insertion inside an engine
     - 300 ps mean, 320 ps latest, 40 ps skew
   * - latest sink before derating
     - 566 ps, so 595 ps with the 5% late derate
   * - skew across the quad
     - 100 ps
   * - static drop, engine
     - 0.4% of the supply
   * - static drop, quad
     - 1.6% of the supply
   * - utilization of a partition at the start
     - 53% (cells and macros over the core area)

RTL freeze
----------

The RTL is frozen at commit ``acfa11e``. The engine of that commit was
routed to GDS with +2.0 ps of setup slack at SS and +5.1 ps of hold
slack at FF, and the quad reached global route at +0.2 ps, so no run
calls for a further RTL change. From here on an RTL change needs a reason
from a report, a review or a failing test.

The outlines at freeze follow from the engine's floorplan at 53%
utilization (52.6% at the floorplan) and from the spine's minimum width
for the mesh pins.

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - die (um2)
     - core (um)
     - core (um2)
   * - ``mte_engine``
     - 160.704 x 139.272
     - 22,382
     - 159.84 x 138.24
     - 22,096
   * - ``mte_quad``
     - 376.704 x 284.04
     - 107,000
     - 375.84 x 283.23
     - 106,449

.. list-table::
   :header-rows: 1

   * - region of the quad
     - size (um)
   * - core port strip, west and east
     - 6.048 wide, full height
   * - spine column
     - 43.20 wide, full height
   * - channel between the north and south engines
     - 4.344 high, the width of each engine column
   * - margins below the south engines and above the north engines
     - 0.576 each
