Interface of the retransmit descriptor cache
============================================

This note gives what is seen at the ports and registers of ``rdc_top``. It is
written to be verified from: every field, outcome and latency that a testbench
needs is stated here once. Where two requests can meet on one connection or
resource, the outcome is given, or the order is stated to be free.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 800 MHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous to ``clk``
   * - ``ring_clk``
     - in
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous to ``ring_clk``

Each reset passes a two-flop synchronizer in its own domain and then acts
synchronously. An assertion must last at least four cycles of its clock with the
clock running. Edges below are rising edges of the domain's clock, counted from
the first one after the reset input falls or rises.

- The core's valid and ready outputs take their reset value at the third edge
  after ``rst_n`` falls and are low after it. A transfer can still complete at
  the third edge, and it is the last before the reset.
- The ring node drops every word sampled from the third edge after
  ``ring_rst_n`` falls, and never cuts a frame (see the register ring).
- The logic of each domain takes its reset one edge later, at the fourth edge
  after the fall and at every edge up to the second after the rise. These are
  the edges at which the domain is in reset. A transfer that completes at the
  third edge is therefore taken in before the reset clears it. A write burst
  whose address has left by the third edge loses the data beats that had not
  left by then, so the AXI fabric takes its reset with the core, as AXI's
  reset rule asks.
- The ring node takes words sampled at the third rising edge of ``ring_clk``
  after ``ring_rst_n`` rises, or later.
- A ready output is a flop that leaves reset like any other, so it is first
  high after the third rising edge of ``clk`` after ``rst_n`` rises. The first
  transfer on a valid/ready input port can therefore happen at the fourth
  rising edge. A valid held high from the moment the reset input rises is
  taken there.
- ``plane_up`` is sampled from the third rising edge on.

The reset synchronizer's first stage drives nothing but its second stage, so
no logic leaves reset earlier than this.

Every output is driven from a flop. At every edge at which a domain is in
reset, its valid and ready outputs are low, so no port accepts or offers a
transfer at an edge at which the logic behind it takes its reset. The
exception is ``ring_out_valid``, which is still high after the third edge of a
ring reset with the payload of a frame whose header has left the node.

Post port (north)
-----------------

``post_valid`` (in), ``post_ready`` (out) and ``post_data[159:0]`` (in) form a
valid/ready channel on ``clk``. A transfer happens at a rising edge where both
are high.

.. list-table:: ``post_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - descriptor: buffer address
   * - 95:64
     - descriptor: byte count
   * - 119:96
     - descriptor: PSN
   * - 127:120
     - descriptor: control and status flags
   * - 151:128
     - QPN
   * - 153:152
     - plane
   * - 154
     - start: the post opens the connection at its PSN
   * - 159:155
     - reserved, ignored

Bits 127:0 are the descriptor. It is stored, spilled and reissued unchanged.

A post of PSN ``p`` to a connection with window base ``b``, head ``h`` and
on-chip count ``c`` (all PSN arithmetic is modulo 2^24) has one outcome:

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - start = 1
     - the window is set to ``b = h = p``, ``c = 0``, then the post is accepted
       as below; an evicted-window entry of the QPN is discarded
   * - start = 0, ``p != h``, or no record of the connection
     - dropped, counted in POST_MISMATCH
   * - ``h - b >= ring size``
     - dropped, counted in POST_OVERFLOW
   * - otherwise
     - accepted: ``h = p + 1``; ``c`` rises by one up to 8; at ``c = 8`` the
       descriptor ``p - 8`` is first written to its ring slot

An accepted post sets the connection's plane to the post's plane. When that
plane is sampled low at the post's transfer, or drops at any later sample
before the post is applied, a failover job is started for the connection, as
below. The post is applied a few cycles after its transfer, or later when it
waits behind a miss of its port, so a post whose plane rises again in that time
still gets its job. A post that is dropped gets none.

Plane status (north)
--------------------

``plane_up[3:0]`` is sampled at every rising edge of ``clk``. A bit that was
sampled high and is then sampled low is a plane drop. The first sample after a
core reset is taken as the previous value, so a reset never causes a drop.

Acknowledgment ports (east)
---------------------------

Four channels ``ack0`` to ``ack3`` (``ackN_valid`` in, ``ackN_ready`` out,
``ackN_data[63:0]`` in), each a valid/ready channel on ``clk``.

.. list-table:: ``ackN_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - QPN
   * - 47:24
     - PSN ``a``
   * - 55:48
     - syndrome; bits 55:53 at zero mark a positive acknowledgment
   * - 63:56
     - reserved, ignored

The first row that holds gives the outcome. A NAK is dropped at its port
register, whatever the connection's state.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - syndrome 55:53 not zero
     - dropped, counted in ACK_NAK
   * - the connection is neither resident nor in the evicted-window table, and
       no miss is being handled
     - dropped without a slot being allocated, counted in ACK_UNKNOWN
   * - the connection is neither resident nor in the evicted-window table, and a
       miss is being handled
     - waits at its port like a miss and is judged again when the miss is
       done, so an acknowledgment of the connection being fetched is applied
   * - ``(a - b) mod 2^24 < (h - b) mod 2^24``
     - ``b = a + 1``, ``c = min(c, h - (a + 1))``; every descriptor up to ``a``
       is freed
   * - otherwise
     - dropped, counted in ACK_OUT_OF_RANGE

With no contention, an acknowledgment taken at a port updates the window state
within 7 cycles of its port register.

Reissue ports (east)
--------------------

Four channels ``reissue0`` to ``reissue3`` (``reissueN_valid`` out,
``reissueN_ready`` in, ``reissueN_data[159:0]`` out). Channel N carries the
descriptors to be sent again on plane N. Valid and data hold until the transfer,
with one exception: when plane N drops, the port is flushed and valid falls
without a transfer, since the descriptors will be replayed on another plane.

.. list-table:: ``reissueN_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - the descriptor as posted
   * - 151:128
     - QPN
   * - 153:152
     - the plane that the connection was moved from
   * - 154
     - last: the descriptor of PSN end - 1 of the job; no descriptor of the
       job carries it when that one is discarded, and for a job cut short by
       a post (see Failover) whether any descriptor carries it is free
   * - 155
     - host: the descriptor was read from the host ring
   * - 159:156
     - job number, modulo 16; the first job after a core reset is 0

AXI4 master (west)
------------------

One AXI4 master on ``clk`` with a 256-bit data bus and 64-bit addresses. The ID,
size, burst, lock, cache, protection, QoS, region and user signals are not
ports: every transfer has one ID, a size of 32 bytes and incrementing bursts.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
   * - write address
     - ``axi_awvalid`` out, ``axi_awready`` in, ``axi_awaddr[63:0]``,
       ``axi_awlen[7:0]`` out
   * - write data
     - ``axi_wvalid`` out, ``axi_wready`` in, ``axi_wdata[255:0]``,
       ``axi_wstrb[31:0]``, ``axi_wlast`` out
   * - write response
     - ``axi_bvalid`` in, ``axi_bready`` out, ``axi_bresp[1:0]`` in
   * - read address
     - ``axi_arvalid`` out, ``axi_arready`` in, ``axi_araddr[63:0]``,
       ``axi_arlen[7:0]`` out
   * - read data
     - ``axi_rvalid`` in, ``axi_rready`` out, ``axi_rdata[255:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast`` in

Host memory layout, with the core's geometry:

- Ring of connection ``q``: ``ring_base + q * 16 * 2^RING_LOG2``. The descriptor
  of PSN ``p`` lies at byte offset ``16 * (p mod 2^RING_LOG2)`` in it. Descriptor
  bytes are little-endian (bits 7:0 at the lowest address).
- Context record of connection ``q``: 32 bytes at ``ctx_base + q * 32``.

.. list-table:: Context record
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - window base
   * - 47:24
     - window head
   * - 49:48
     - plane
   * - 50
     - valid; a record with this bit clear is empty
   * - 54:51
     - plane mask, bit 51 + p for plane p (see Failover)
   * - 255:55
     - zero

Bursts are at most 8 beats (256 bytes) and never cross a 4 KB boundary, since
rings and records are aligned as the geometry registers require. A ring burst
that would pass the end of the ring is split in two. Descriptors outside a
burst's range have their strobes low. Write addresses are 16-byte aligned and
read addresses 32-byte aligned.

Ordering rules on the bus:

- A read is issued only after every earlier write that overlaps its range has
  its response. Ring writes, ring reads and record writes and reads all follow
  this rule.
- Writes to one address leave in the order in which the block produced them.
- A response other than OKAY is counted in AXI_ERRORS; the data is used as
  returned.

The fabric port must be reset together with ``rst_n`` (AXI has no abort).

Register ring (west)
--------------------

``ring_in_valid``, ``ring_in_data[31:0]`` (in) and ``ring_out_valid``,
``ring_out_data[31:0]`` (out), on ``ring_clk``. The instances of a NIC form one
ring. A frame is two words on two consecutive cycles with valid high, a header
and a payload, and frames are separated by at least one cycle with valid low.
A sender never cuts a frame (valid low between header and payload); the node's
behaviour for a cut frame is not defined.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - hop count
   * - 23
     - write (1) or read (0)
   * - 22
     - response
   * - 21
     - error
   * - 20:8
     - reserved, passed on unchanged
   * - 7:0
     - register byte address (bits 1:0 ignored)

Every word leaves the node exactly two ``ring_clk`` cycles after it arrived.

- A request frame (response = 0) with a hop count other than zero leaves with the
  hop count lowered by one and the rest unchanged.
- A request frame with hop count zero is for this node. A write is performed.
  The frame leaves with response = 1, the same hop count and address, error = 1
  for an unknown address or a write to a read-only register, and as payload the
  register's value after the access, or zero when error = 1.
- A response frame leaves unchanged.
- A ring reset never cuts a frame. A frame whose payload is sampled at the
  second edge after ``ring_rst_n`` falls, or earlier, leaves whole, with its
  payload after the third edge, and a write in it is performed before the
  registers are reset. Every word sampled from the third edge on, until the
  node takes words again, is dropped, and a frame with a dropped word is
  dropped whole. ``ring_out_valid`` is low after the fourth edge.

Registers
---------

Register values live in the ring domain. Counters are kept in the core and
copied to the ring domain continuously; a copy is at most 16 ``ring_clk`` cycles
old. During a core reset the counters read zero and STATUS bit 0 reads one.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ID
     - RO
     - 0x52444301
     - block identity and version
   * - 0x04
     - RING_BASE_LO
     - RW
     - 0
     - staged ring base, bits 31:12 (11:0 read as zero)
   * - 0x08
     - RING_BASE_HI
     - RW
     - 0
     - staged ring base, bits 63:32
   * - 0x0C
     - CTX_BASE_LO
     - RW
     - 0
     - staged record base, bits 31:5 (4:0 read as zero)
   * - 0x10
     - CTX_BASE_HI
     - RW
     - 0
     - staged record base, bits 63:32
   * - 0x14
     - RING_LOG2
     - RW
     - 8
     - staged ring size as a power of two, bits 3:0; a value below 4 is stored
       as 4 and one above 8 as 8
   * - 0x18
     - GEOMETRY
     - RW
     - 0
     - write bit 0 = 1 to commit the staged geometry to the core. Read: bit 0
       commit pending, bit 1 last commit refused, bit 2 last commit accepted
   * - 0x1C
     - STATUS
     - RO
     - 
     - bit 0 core in reset; bits 4:1 ``plane_up`` as last sampled; bit 5 a
       failover walk or job is active; bit 6 the evicted-window table is full
   * - 0x20
     - ACK_OUT_OF_RANGE
     - RO
     - 0
     - counter
   * - 0x24
     - ACK_UNKNOWN
     - RO
     - 0
     - counter
   * - 0x28
     - ACK_NAK
     - RO
     - 0
     - counter
   * - 0x2C
     - POST_OVERFLOW
     - RO
     - 0
     - counter
   * - 0x30
     - POST_MISMATCH
     - RO
     - 0
     - counter
   * - 0x34
     - TABLE_FULL_WAITS
     - RO
     - 0
     - misses that waited for room in the evicted-window table
   * - 0x38
     - AXI_ERRORS
     - RO
     - 0
     - counter
   * - 0x3C
     - JOBS
     - RO
     - 0
     - failover jobs started
   * - 0x40
     - REISSUED
     - RO
     - 0
     - descriptors sent on the reissue ports
   * - 0x44
     - DISCARDED
     - RO
     - 0
     - descriptors found acknowledged during a replay and not sent

Counters are 32 bits, wrap, and clear with the core reset.

The core keeps its own copy of the geometry, which takes the reset values at a
core reset. A commit reaches the core only while no slot is valid and no AXI
transfer is open; otherwise it is refused, and the core copy is unchanged. A
ring reset returns the staged registers to their reset values but leaves the
core copy alone.

Failover
--------

Each connection has a plane mask of the planes that may carry its
unacknowledged descriptors:

- An accepted post adds its plane, except a post that owes a job, whose job
  replays it. A post with the start bit first empties the mask, since the
  window before it is given up.
- A job adds its plane when it sends its first descriptor.
- The mask is emptied when an acknowledgment leaves ``b = h``.
- A drop of plane ``d`` removes ``d`` from every mask, after the drop's walk
  has used it. Whether a post or job that adds ``d`` within a few cycles of
  the drop keeps it is free. It decides only whether a later drop of ``d``
  replays the connection once more.
- An evicted connection keeps its mask, and drops remove planes from it as from
  any other. The mask is also written into the context record at eviction.
  The record and the table entry take the mask without the planes that are
  down at the record write; the entry's refetch bit stands for those. It
  includes the plane of every operation that completed on the connection after
  it was chosen as a victim, and a drop of any plane in the mask between that
  choice and the record write replays the connection once it is fetched back.
  When the record's mask names a plane that is down at the fetch, a job is
  started for the connection and the down planes are removed.

A plane drop starts a walk. Every resident connection with an open window
(base != head) whose mask holds the dropped plane gets a failover job, and so
does every connection in the evicted-window table whose mask holds it, which
is first fetched back into a slot. Planes that drop in the same sample are
walked together, and a connection whose mask holds several of them gets one
job. A connection that moved to another plane while descriptors sent on the
dropped plane were unacknowledged is therefore replayed. Each job moves its
connection to a plane that is up, chosen round-robin, and sends the window
from its base to its head at job start, in PSN order, on that plane's reissue
port. A connection whose slot is held only by a job that a start post ended is
walked like any other. Each descriptor is judged as it leaves the staging
buffers or the banks for the plane's reissue queue. The descriptor of PSN
``q`` is sent when ``(q - b) mod 2^24 < (h - b) mod 2^24`` with the
connection's base ``b`` and head ``h`` at that moment, and is otherwise
discarded (counted in DISCARDED).
A descriptor that has passed that point is sent even if its acknowledgment
arrives meanwhile. An acknowledgment without contention takes effect at most 7
cycles after its port register, and the queue holds at most REISSUE_DEPTH
entries and the port register, so at most ``7 + REISSUE_DEPTH + 1`` (13)
descriptors covered by it are sent on a reissue port after it was taken. Under
contention an acknowledgment waits for its own turn of the round-robin arbiter
and for the turn of every operation ahead of it in its port's queue of eight,
and the bound then counts from the cycle in which it updates the window
state, which the ports do not show. An acknowledgment that waits behind a held
port (a miss) takes effect only once its turn comes. A port held by a miss
keeps ready low until every operation it took has been applied, so for such an
acknowledgment the bound counts from the first cycle at which its port is ready
again.

- A job sends its connection's descriptors on one reissue port in PSN order.
  The order between connections is free.
- A post accepted for a connection with a job running is held back from the
  replay if it lies past the job's end. If that post owes a job (see Post port),
  or a plane in the connection's mask drops while the job runs, a second job
  for the connection follows the first. A post that only names another plane
  than the job's starts no second job. The second job sends from the first
  job's end, or from the base when acknowledgments have passed that end, to
  the head at its own start, on the first job's plane while that plane is
  up. When that plane drops before the second job has taken its own plane, the
  second job starts from the connection's base instead, so what the first job
  sent is sent again. After a post with the start bit it also starts from the
  base.
- A post that hits is never held for a job. A post that spills a descriptor
  which a running job has not yet sent goes on. Either the job reads the spilled
  descriptor back from the ring itself, or it stops before the spilled PSN and
  a further job on the same plane sends from that PSN (or from the base, when
  acknowledgments have passed it) to the first job's end, reading it back
  from the ring after the spill's write. Which of the two
  happens is free, and a further job counts in JOBS. A further job can be cut
  the same way. When a second job is owed as above, it starts from the
  spilled PSN and runs to the head, which covers this range.
- When the plane of a running job drops, the job's undelivered descriptors are
  flushed and the job restarts from the connection's current base on another
  plane. With no plane up, jobs wait until a plane comes up, and posts to their
  connections are still accepted.
- A post with the start bit to a connection with a running job ends the job.
  A job that has not yet read the window is not ended: it reads the new window
  and replays it. Descriptors of the job that have not reached
  the point at which they are judged (above) when the post is applied are not
  sent. Whether they are counted in DISCARDED is free. An ended job is not
  restarted when its plane drops, and the rules above decide whether a second
  job follows.

Ordering where requests meet
----------------------------

- Ports: the operation arbiter serves the post port, the four acknowledgment
  ports and the failover sequencer round-robin, one operation a cycle. The order
  between ports is free; within one port it is kept.
- Post and acknowledgment of one connection in one cycle: the order is free.
  Either order gives the same window, except that an acknowledgment of the PSN
  being posted is dropped as out of range if it goes first.
- Operations on a victim: operations that passed the tag compare before the
  victim was chosen complete and are in its spilled window and record. Later
  ones miss, and fetch the record after its write has its response. The slot
  of a start post that missed is filled with base = head = p before the post
  is applied. When it is chosen as a victim in between, its record holds that
  window, and the post is applied after its own refetch.
- Spill and fill of one ring or record: as the AXI ordering rules above.
- A port whose operation misses is held (ready low) until the miss is handled.
  Other ports go on with hits. A miss that must wait (all ways of the set held by
  jobs, or the evicted-window table full and every victim open) does not block
  other misses. A post, with or without the start bit, that misses into a set
  whose four ways are held by jobs holds the post port until one of those jobs
  ends. With no plane up that lasts until a plane comes up, so the post port
  can stay held without bound (a known limit). Port misses and the refetches of
  evicted windows after a drop are served one at a time in the order in which
  they win the arbiter, so a port miss can wait for several refetches.
