Triglyph-RDC specification
==========================

Triglyph-RDC is the retransmit descriptor cache of one transport engine of a
multi-plane RDMA NIC. It keeps the newest eight unacknowledged descriptors of
up to 256 resident connections on chip, spills older descriptors to a ring per
connection in host memory, and replays the open windows of a dropped plane in
PSN order on the planes that are still up. The NIC carries eight instances, one
per transport engine.

The engine posts 128-bit descriptors in PSN order on the post port, and the four
planes return acknowledgments on four acknowledgment ports. Posts and
acknowledgments share one pipeline that looks up the connection, reads its
window state, updates it and writes it back, one operation a cycle. Descriptors
sit in eight single-port banks, one per window position. A post to a full window
first moves the oldest on-chip descriptor to the host ring (an overflow spill).
A connection that loses its slot to another is written out with its on-chip
window and a 32-byte context record, and is fetched back when it is used again.

When a plane drops, the failover sequencer gives a job to every open window
with descriptors on that plane. A job moves its connection to a plane that is
up and sends the window from its base on that plane's reissue port. The host
part of the window is read back over AXI into the staging buffers, and the
on-chip part is then read from the banks over the read crossbar. Up to 16 jobs
are in flight.

The block is one flat hardened level named ``rdc`` with top module
``rdc_top``. We use no partitions, since at about 140,000 placed cells and 14
macros a flat level is still the least work. Ports, fields, registers and the outcome of every
request are given in *Interface of the retransmit descriptor cache* and are not
repeated here. This document gives the structure behind them and the budgets
that the implementation is held to.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.25 ns (800 MHz)
     - everything but the ring node and its registers
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - ring node, registers and the ring side of each crossing

The two clocks are asynchronous. Each reset input (``rst_n`` for the core,
``ring_rst_n`` for the ring) passes a two-flop synchronizer in its own domain
and then acts as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. What each reset does alone is given under reset behaviour
below.

There are two modes:

- ``func`` times ``clk`` at 1.25 ns and ``ring_clk`` at 10 ns as asynchronous
  groups, with ``scan_en`` at 0.
- ``shift`` times both clocks at 10 ns from one tester source, with ``scan_en``
  at 1. The clocks are then synchronous, and the 16 scan chains shift at 100
  MHz.

Data organization
-----------------

Slots and banks
~~~~~~~~~~~~~~~

A connection is identified by its 24-bit QPN. The set is QPN[5:0] and the tag
is QPN[23:6]. A resident connection holds one slot, numbered
``slot = set*4 + way`` (0 to 255).

The on-chip window of a slot holds the PSNs ``head - count`` to ``head - 1``,
with ``count`` from 0 to 8. The descriptor of PSN ``p`` in slot ``set*4 + way``
is stored at address ``slot`` of bank::

   bank = (p + 2*(set + way)) mod 8

The bank has the parity of the PSN, so banks ``2k`` and ``2k + 1`` hold an even
PSN and the odd one above it. Each bank pair is then one aligned 256-bit beat of
the host ring, in the ring's byte order (even PSN in bits 127:0). Eight
consecutive PSNs fill the eight banks once. The term ``2*(set + way)`` spreads
connections that post in step over the four pairs, whether they share a set or
a way.

Tag and state arrays
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Array
     - Word address
     - Word layout
   * - tag array 0
     - set
     - way 0 in bits 31:0, way 1 in bits 63:32
   * - tag array 1
     - set
     - way 2 in bits 31:0, way 3 in bits 63:32
   * - state array 0
     - slot / 2, even slots
     - base 23:0, head 47:24, count 51:48, zero 63:52
   * - state array 1
     - slot / 2, odd slots
     - as state array 0

A way holds its tag in bits 17:0 and zero above. A tag is written with the
write mask of its way alone. The base is the oldest unacknowledged PSN, on the
host or on chip, and the head is the next PSN expected from the post port.

Slot summary
~~~~~~~~~~~~

Ten flops per slot hold what must be seen for all slots at once:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - valid
     - the slot holds a connection, and is the tag's valid bit
   * - open
     - base != head
   * - plane (2 bits)
     - the plane of the last accepted post, or the plane a job moved the
       connection to, whichever came later
   * - mask (4 bits)
     - the planes that may carry unacknowledged descriptors of the
       connection (see plane mask under failover)
   * - busy
     - a failover job holds the slot, pending or running
   * - follow
     - a further job is wanted once the running one ends

The core reset clears every valid bit, so no pass over the arrays is needed to
initialize them. The victim choice and the failover walk read the summary and
take no pipeline cycle. Replacement state is a 2-bit round-robin pointer per
set, also in flops.

Evicted-window table
~~~~~~~~~~~~~~~~~~~~

The table has 64 entries in flops, each a valid bit, a QPN, a plane, a plane
mask and a refetch bit for the walk. It records every connection that was evicted with an
open window, and is the only record that such a connection exists on a plane,
so failover can reach it. It is searched by QPN in stage 2, in parallel with the
tag read.

We sized it from the expected overflow of the sets. With 256 active connections
on random QPNs, each set sees a Poisson load of mean 4, whose excess over four
ways averages 0.78. Across 64 sets that is about 50 non-resident connections,
and 64 entries leave room for the spread.

Host memory
~~~~~~~~~~~

Each connection has a ring of 16 to 256 descriptors (``RING_LOG2``) and a
32-byte context record, at the addresses given in the interface note. Bursts
are at most 256 bytes, one PCIe maximum payload at the size that NIC buffers
are commonly built for (*Optimised Data Handling Strategy for High Throughput*,
sections 3.3.2 and 3.3.3). The base and head in a record are written at
eviction and read at refetch. The record's plane and plane mask are the summary's
at eviction.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - operation arbiter
     - ``rdc_op_arbiter``
     - round-robin over the post port, the four acknowledgment ports and the
       failover sequencer, one operation a cycle into the pipeline
   * - post path
     - ``rdc_post_path``, ``rdc_tag_store``
     - post port register and queue, tag lookup and allocation, miss handler,
       evicted-window table
   * - acknowledgment pipeline
     - ``rdc_ack_path``, ``rdc_window_state``
     - four port registers and queues, slot-state read, compute and write,
       slot summary
   * - descriptor banks
     - ``rdc_bank_array``, ``rdc_read_bus``
     - bank scheduler with a read address per bank, posted-write buffers,
       read crossbar (channel registers and plane selects), overflow spill
       select, beat select and 256-bit read bus west
   * - reissue queues
     - ``rdc_reissue_queue`` (four)
     - one queue per plane of ``REISSUE_DEPTH`` entries, one write of up to two
       descriptors and one read a cycle, with the port register
   * - spill and fill engine
     - ``rdc_axi_engine``
     - AXI4 master, spill queue, outstanding-write table
   * - failover sequencer
     - ``rdc_failover``
     - drop detection, plane masks, walk, 16 job entries, three lanes,
       staging buffer control, host path, crossbar requests, discard
   * - register ring
     - ``rdc_reg_ring``
     - ring node, registers, crossings to the core

SRAMs sit behind ``rdc_sram_bank``, ``rdc_sram_tag``, ``rdc_sram_state`` and
``rdc_sram_fill``, clock gates behind ``rdc_clock_gate`` and synchronizers
behind ``rdc_sync`` and ``rdc_reset_sync``.

Shared pipeline
---------------

Stages are counted from the port register (cycle 0).

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1 arbitration
     - one requester wins, round-robin
   * - 2 tag read
     - both tag arrays read at the set, table searched by QPN
   * - 3 tag compare
     - tags compared with the summary's valid bits and forwarded allocations,
       giving the hit way and slot, or a miss
   * - 4 state read
     - the state array of the slot read at ``slot / 2``
   * - 5 state compute
     - the slot-state loop, and the bank and spill decision of a post
   * - 6 state write
     - state array and summary written, bank write or read started

An acknowledgment that meets no contention therefore updates its window at
cycle 6, inside the bound of 7 cycles.

Forwarding and the slot-state loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The state compute stage takes the array output, or the update of stage 5 or 6
for the same slot that the array does not yet hold, selected by a slot compare.
It then does the 24-bit serial-number compares (modulo 2^24 within a window of
2^23) and selects the new state. Its result feeds the next operation in the
following cycle, so this select, compare and select must close in one cycle.
Its budget is derived under timing budgets. Tag allocations and cleared valid
bits are forwarded to stage 3 in the same way.

Order within a port
~~~~~~~~~~~~~~~~~~~

An operation that misses at stage 3, or is held at stage 5, leaves the pipeline.
The later operations of its port in stages 1 to 4 are cancelled and re-enter
behind it, which keeps the order within a port. Nothing is written before
stage 6, so a cancelled operation leaves no trace. Each port queue therefore
keeps an operation until it has passed stage 5, and needs six entries to take
one operation a cycle with ready taken from a flop.

Posts, acknowledgments and misses
---------------------------------

Post
~~~~

A post with the start bit first sets its window to ``base = head = p`` with
count 0, on a hit or a miss, and then proceeds as any post. On a hit, stage 5
checks ``p == head`` and ``head - base`` against the ring size, with the
outcomes listed in the interface note. An accepted post sets head to ``p + 1``,
sets the slot's plane to the post's plane, sets that plane's bit in the plane
mask and starts its bank write at stage 6.
When count is below 8 it rises by one. At count 8 the oldest on-chip descriptor
(PSN ``p - 8``) sits at the same bank and address, so the bank reads it before
the write and it leaves as a 16-byte write to its ring slot.

An accepted post whose plane is down at its transfer, or drops before the post
is applied, starts a failover job for its connection. When the slot already has
a job that has read its state, its follow bit is set instead (see posts naming a
down plane under failover).

Acknowledgment
~~~~~~~~~~~~~~

An acknowledgment of PSN ``a`` with ``(a - base) mod 2^24 < (head - base) mod
2^24`` sets ``base = a + 1`` and ``count = min(count, head - (a + 1))``, which
frees every entry up to ``a``. Banks are not touched. An acknowledgment that
leaves ``base == head`` clears the plane mask. Other outcomes are in the
interface note.

Miss and eviction
~~~~~~~~~~~~~~~~~

A miss at stage 3 holds its port (ready low) and goes to the miss handler. The
port stays held until its queue is empty, because the entries behind the miss
were taken before it was known and wait for it. The handler chooses a victim in the set in this order: an invalid way, a way that
is neither busy nor open, then the round-robin way that is not busy. The
victim's valid bit is cleared at once and forwarded to stage 3, so later
operations on the victim miss. Operations on the victim already past stage 3
complete. A slot chosen as a victim never gets its busy bit, from the cycle
of the choice until the handler has written the slot again. The victim keeps
its summary mask until its record is written, and the record and the table
entry take the mask at the record write, so it holds the plane of every
operation that completed on the victim. A post that names a down plane and
completes on the victim between the choice and the record write, and a drop
of any plane in the victim's summary mask in that time, set the refetch bit
of the victim's evicted-window entry instead, so the connection gets exactly
one job once it is fetched back. A slot whose fetched window starts a job in
the cycle of a victim choice is no candidate. The handler then takes these
steps:

#. When the victim's count is not zero, it reads the on-chip window in one
   1,024-bit read into the channel registers and writes those descriptors to
   the victim's ring (up to 128 bytes, split in two at the end of the ring).
#. It writes the victim's context record.
#. It fetches the new connection's record. The AXI ordering rules hold the
   read back until any write of that record has its response.
#. It writes the tag and re-enters the operation at stage 1 carrying the
   fetched base, head and plane, which take the place of the array output at
   stage 5. The operation's own state write then stores the slot with count 0.

A refetch sets count to 0 because the banks still hold the previous
occupant's descriptors. A post with the start bit skips the fetch and enters
with ``base = head = p``. A post whose fetched record is empty is dropped
(POST_MISMATCH) and leaves the slot invalid. The handler keeps that slot for
the post alone until it has been dropped there, and takes no other miss
meanwhile. A miss of another post ends this wait early, and the post then
fetches the record again when it misses. A fetched record whose plane mask
names a plane that is down starts a failover job for the connection. A miss for a QPN that the
handler is already fetching waits for that fetch and then hits.

Evicted-window table rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

- An entry is taken when the victim's valid bit clears, if the victim is open
  or an operation on it is in stages 4 to 6. If the requester has an entry of
  its own, the victim takes that entry over. An entry taken for a victim that
  is found closed once its operations complete is released.
- The requester's own entry is removed at the state write that fills the slot
  and its summary mask, so a drop sees either the entry or the slot. When the
  victim takes that entry over, the victim is written into it in the same
  cycle, and until then the handler applies drops to the victim's mask and
  refetch bit. A post with the start bit removes its QPN's entry.
- An acknowledgment whose QPN is neither resident nor in the table is dropped
  at stage 3 (ACK_UNKNOWN). It allocates no slot and holds no port. An
  acknowledgment that misses therefore always has an entry to give its victim,
  and never waits for the table.
- A miss must wait when every way of its set is busy, or when the table is full,
  every victim candidate is open and the requester has no entry. It is counted
  in TABLE_FULL_WAITS when the table is the cause. The handler sets it aside
  and retries it after each change of that set's summary or of the table, and
  takes other misses meanwhile. Only the waiting miss's port stays held.

Descriptor banks and read crossbar
----------------------------------

Banks are single-port, and each bank has its own read address (a slot) in every
cycle. A bank access is one of:

- the miss handler's window read of all eight banks at one slot, for an
  eviction spill
- the overflow read of a post at stage 6, in the bank of its write
- a crossbar read of one on-chip descriptor of a failover job
- the drain of a posted write.

Every post write enters its bank's two-entry write buffer at stage 6. A read of
an address that the buffer holds takes the buffered word. The match is judged
in the read's grant cycle (c0) against the entries held then, and the word of
the matched entry is the one captured at c2. An entry written after the grant
never replaces the read's word. A drain after the grant cannot lose it either,
because a drained entry keeps its data until c2, since a new write lands in it
no earlier than the end of the cycle after its drain. The overflow spill read
follows the same rule. When both entries hold the read's address, the read
takes the newer. In each cycle a bank serves the first of these that wants
it:

#. the miss handler's window read
#. the overflow spill read of the post at stage 6
#. the drain of a write buffer that holds two entries
#. crossbar reads, round-robin between the planes that want the bank
#. the drain of a write buffer that holds one entry

A window read goes out only in a cycle in which no post at stage 6 spills. When
one waits, the arbiter skips the post port for a cycle to make such a gap, so
the first two never meet. The crossbar decision and the bank grant are made in
the same cycle. A crossbar read that loses is not issued and retries in a later
cycle, and the job's read pointer and the plane's credit move only on a grant.

The bank of a post is known at stage 5. When its write buffer will be full as
the post reaches stage 6, stages 1 to 5 hold until the buffer has room. Stage 6
and the drains go on, and no operation enters the pipeline during the hold. A
full buffer drains ahead of crossbar reads, so the hold is short and does not
depend on failover (see post port holds under throughput).

Crossbar
~~~~~~~~

Each bank has a 128-bit channel register in its pair's channel. It captures the
macro output, or the buffered word that replaces it, at the end of the second
cycle after a crossbar or window read is granted. The eight channel registers
together are the window read register. The crossbar has three kinds of output:

.. list-table::
   :header-rows: 1

   * - Output
     - Width
     - Source
     - Destination
   * - plane select, one per plane
     - 128
     - 8:1 of the channel registers
     - the plane's select register at the east end of the bank row, then its
       reissue queue
   * - overflow spill select
     - 128
     - its own capture registers, one per bank pair and one for a buffered
       word
     - the spill queue of the AXI engine
   * - window beat select
     - 256
     - 4:1 of the bank pairs' channel registers
     - the read bus west to the AXI write data register

A window read loads all eight channel registers, and its beats (up to four)
then leave over the read bus. No crossbar read is granted from the cycle of the
window read until the write channel has taken its last beat. The engine keeps
writes in the order in which they were produced. A window spill's burst is
accepted only while fewer than four bursts await their responses, and its
beats then wait for every overflow spill whose data was queued before the
burst, at most 16, one beat each. With the fabric taking a beat every cycle,
an eviction therefore stops the crossbar for at most the 16 spill beats and
its own 4, about 20 cycles and the handshakes, and a window split at the ring
end waits once more for the spills queued during its first burst. The present
miss handler offers a window beat every third cycle, which makes 4 beats take
12 cycles. While the fabric holds ``axi_wready`` low, the stop lasts as long.
We share the window read register with the crossbar rather than keep separate
channel registers. Those would cost 1,024 flops (about 1,500 cells) and help
only where evictions and failover meet.

Overflow spills keep their own capture registers, so that posts go on spilling
while a window waits in the channel registers for its beats. A spill takes its
entry in the 16-entry spill queue, with its ring address, in the cycle of its
bank read at stage 6, and its data follows 3 cycles later. A post that would
spill is held at stage 5 while fewer than 3 entries are free. Two entries cover
its own spill and that of the post at stage 6, which the registered count does
not show yet, and the third is a spare.

An even PSN always sits in an even bank, so every beat of a window spill is one
bank pair, and the beat select needs only the four pairs. The read bus carries
window spills alone, and the plane selects are the only data path from the
banks east.

Spill and fill engine
---------------------

The engine carries overflow spills, window spills and record writes on the
write channels, and fills and record fetches on the read channels, with one
AXI ID. Writes to one address leave in the order in which the block produced
them.

The engine keeps a table of the writes that the block has produced and whose
response it has not yet taken. A write enters the table when it is produced,
before it can be queued or sent. For an overflow spill that is the cycle of its
bank write, although its data reaches the engine 3 cycles later. A window spill
or record write enters at its address handshake with the engine, and the miss
handler issues no read that depends on it before that handshake.

The table has 20 entries. The 16 entries of the spill queue serve as its spill
part, each kept from the spill's bank read until its write response, and 4
entries hold window spills and record writes until theirs. Posts meet a full
spill part through the spill queue's hold at stage 5 (see crossbar). A window
spill or record write waits at its address handshake while all 4 burst entries
are taken, so only the miss handler waits, and with it the port that missed.

A read reaches the engine's wait stage one cycle or more after its request
handshake. There it holds a mask of the writes in the table that overlap it.
The mask is loaded from the table as the read enters the stage, and every
overlapping write that enters the table while the read waits, or in the cycle
it moves in, is added to it. A spill is compared in the cycle it enters. A burst
is compared one cycle later from its table entry, because its address reaches
the engine late in the cycle, and no read is issued in that cycle. A response
clears its write from the mask, and the read is issued once the mask is empty.
Overlap is judged on 32-byte blocks within the 4 KB page, and pages that alias
above address bit 31 only add waits.

The read address and the write addresses leave through separate registers, and
the fabric may take them in either order. No write address is pushed toward the
bus while a read address waits for its handshake, so a write produced after a
read never reaches the bus ahead of it. Together with the mask this gives bus
order: a read's address handshake never comes after, or in the same cycle as,
the address handshake of an overlapping write whose response is still owed.
A fill or fetch therefore never reads a ring slot or record that a spill or
record write has yet to reach, even when a post spills into a job's range while
the job's fill waits.

Writes that arrive during the wait can delay a read, but only a bounded number
of them. A read covers at most 8 beats, and a ring slot is written again only
after a full turn of the ring, which the overflow rule of the post path does
not allow while the slot is unacknowledged.

Read data of one ID returns in order, so fills land in PSN order. Bursts follow
the rules of the interface note.

Failover
--------

The sequencer keeps up to 16 jobs in flight. A job replays one connection's
window on one plane that is up. Three lanes each send their jobs in order. A
job first sends its host part, which is read back over AXI into the two staging
buffers and leaves them on the host path. It then sends its on-chip part
straight from the banks over the crossbar, one descriptor per plane per cycle.
The staging buffers hold host rows alone, and nothing of the on-chip part is
copied. A row is two consecutive PSNs of a host part (two descriptors).

Plane mask
~~~~~~~~~~

A connection can move between planes while descriptors that it sent on the old
plane are unacknowledged, and every such descriptor must be replayed when that
plane drops. Each connection therefore has a 4-bit mask of the planes that may
carry its unacknowledged descriptors, bit ``p`` for plane ``p``.

.. list-table::
   :header-rows: 1

   * - Copy
     - Flops
   * - slot summary, 4 bits a slot
     - 1,024
   * - evicted-window table, 4 bits an entry
     - 256
   * - context record, bits 54:51
     -

The mask is set and cleared as follows:

- An accepted post adds its plane, except a post that owes a job, whose job
  replays it. A post with the start bit first clears the mask, since the window
  before it is given up.
- A job's first descriptor sets the bit of the job's plane, with the write that
  records the job's plane in the summary, two cycles after the decision of its
  first host row or crossbar read.
- A state write that leaves ``base == head`` clears the mask.
- A drop of plane ``d`` clears bit ``d`` in every slot and every table entry in
  the cycle in which the walk reads them. Sets of the same cycle are applied
  after the clear.
- Eviction writes the mask into the context record and into the table entry.
  The record and the table entry take the mask without the planes that are
  down at the record write; the entry's refetch bit stands for those. A fetch takes the mask from the connection's table entry when it has one,
  and from the record otherwise. When the fetched record's mask names a plane
  that is down, the fetch starts a job, and the bits of the down planes are
  cleared.

The summary keeps its plane field, the plane of the last accepted post or of
the last job's first descriptor. When a post and a job's first descriptor write
it in one cycle, the job's plane is kept. It gives the old plane of a job and
the record's plane. The walk uses only the mask.

Walk and pending set
~~~~~~~~~~~~~~~~~~~~

``plane_up`` is sampled on ``clk``. A bit seen high and then low is a drop. The
cycle after the drop the walk marks busy every valid, open slot that is not
busy and whose mask holds the dropped plane's bit, from the summary flops in
one cycle. When two planes drop in one sample, one walk marks the slots and
entries whose mask holds either bit, and then both bits are cleared. The walk
skips the slot that the miss handler holds as a victim. Every table entry whose
mask holds the bit gets its refetch bit, and the sequencer hands it to the miss
handler, which fetches it into a slot that is not busy and marks it busy there.
This also holds when an operation of the connection fetches it first, and when
the plane has come up again meanwhile. A post that owes a job (see posts naming
a down plane below) marks its slot busy in the same way when the slot is not
busy.

A slot that is already busy keeps the rules of its job: a job on the dropped
plane dies and restarts from the base, and a dropped plane in the entry's mask
sets the follow bit of the entry that has read its state or waits for a rest
job's state read. Any other job replays
from the base, or follows a job that did, so it covers what the connection sent
earlier on the dropped plane.

A busy slot without a job entry waits in the pending set (256 flops). While a
plane is up and an entry is free, the lowest pending slot takes an entry and
leaves the set. While no plane is up, no slot takes an entry. A start post to
a pending slot leaves it pending, and its job replays the new window.

Job entries
~~~~~~~~~~~

Each of the 16 entries holds one job in flops:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - phase
     - 3
     - free, read (state read requested), wait (state read in the pipeline),
       setup (parts worked out), place (waiting for lane rows), run (placed),
       end (last descriptor in the send pipeline)
   * - slot
     - 8
     - the job's slot
   * - qpn
     - 24
     - from the tag, for the ring address and the reissue data
   * - from
     - 24
     - first PSN of the job: the base, or the end of the job before for a
       chained job
   * - split
     - 24
     - first on-chip PSN: ``head - count`` at the state read, or ``from`` when
       that lies before ``from``
   * - end
     - 24
     - one past the last PSN of the job: the head at the state read, or the
       PSN at which a post cut the job
   * - rest end
     - 4
     - the end before the first cut, which the rest job keeps, as its
       distance past the cut (at most 8, since a cut lies in the on-chip part)
   * - base
     - 24
     - the slot's base, kept current from the state write port
   * - next
     - 4
     - the crossbar read pointer, as an offset of 0 to 8 from ``split``
   * - number
     - 4
     - job number, modulo 16
   * - old plane, new plane, post plane
     - 2 + 2 + 2
     - the plane the connection is moved from, the plane the job sends on, and
       the post plane: the summary's plane field at the state read, then the
       plane of each post accepted for the slot since
   * - mask
     - 4
     - the slot's plane mask at the state read, and the plane of each post
       accepted for the slot since (a start post first clears it)
   * - lane
     - 2
     - the lane
   * - host rows
     - 8
     - rows of the host part (up to 128)
   * - flags
     - 11
     - planed, prior, dead, ended, follow, chained, rebased, restart, rest,
       and two end-count bits

That is 174 bits an entry, 2,784 flops for the 16. The flags mean:

- planed: the job has its plane. prior: a chained job that has no plane yet
  still answers for the plane of the job before it.
- dead: its plane dropped, and a restart replaces it. ended: a start post ended
  it. restart: its slot still has to go back to the pending set.
- follow: a further job is owed when it ends. chained: the job follows another
  one. rebased: a start post was accepted since the job before read its state.
- rest: a post cut the job, so a rest job follows. At the rest job's state read
  the flag keeps its end at the rest end unless the follow bit is set, and it
  is then cleared.

An on-chip part is at most 8 descriptors, because the split is at least
``end - 8``, so the read pointer is a 4-bit offset.

Jobs in flight
~~~~~~~~~~~~~~

A job lives from its state read to its last descriptor. Its state read takes the
arbitration turn and stages 1 to 6 (6 cycles), setup and placement 2, the read
request and the engine's wait stage 2, the read latency ``L``, the beats of its
host part (1 to 4 in the failover run) and 2 more before its first row can be
read. It then sends at up to one descriptor a cycle on its plane, and its last
descriptor leaves the send pipeline 4 cycles after its decision.

.. list-table::
   :header-rows: 1

   * - Window (host + on chip)
     - Sends
     - Life at ``L`` = 32 (cycles)
   * - 10 (2 + 8)
     - 1 host row, 8 crossbar reads
     - about 60
   * - 16 (8 + 8)
     - 4 host rows, 8 crossbar reads
     - about 75

Over the failover run's windows (13 descriptors on average) a job lives about
``L + 35`` cycles. Two descriptors a cycle start a job every 6.5 cycles, so
``2 x 67 / 13``, about 10 jobs, are in flight at ``L`` = 32. The 16 entries
leave room for the lanes' imbalance and for jobs that wait for lane rows, and
they set the read latency up to which the rate holds (see throughput).

State reads and setup
~~~~~~~~~~~~~~~~~~~~~

An entry in phase read requests one pipeline operation that reads the slot's
base, head and count, and the tag for the QPN. The sequencer is a requester of
the arbiter, which gives it a turn in every eight cycles at worst and in every
six with every port busy. State reads of several entries can be in the
pipeline at once. Results return at stage 6 in grant order, and a list of the
granted entries gives each result its entry and then the placement order.

The list has 16 positions, and placement frees a position as it passes it. An
entry that dies before its result leaves its position to be skipped there, but
is freed at once and can be granted again. A state read is therefore withheld
while all 16 positions are in use.

At the result the entry takes ``from``, ``split``, ``end`` and ``base``. A
chained job takes the end of the job before as ``from``, unless the rebased
flag is set or that end lies past the head or before the base, and then takes
the base. A rest job keeps its end at the rest end, and takes the base as
``from`` as well when its ``x`` lies before the base. Every other job takes
the head as its end. The old plane of a job that is not chained is the
summary's plane field in the cycle of the result. When
``head - count`` lies before ``from``, fewer posts than the count came since
the job before, and ``split`` is ``from``: the host part is empty and the
on-chip part is ``[from, end)``. When ``head - count`` lies past ``end``, as it
can for a rest job, ``split`` is ``end`` and the on-chip part is empty. A job
whose ``from`` is not before its ``end`` (modulo 2^24 within a window of 2^23)
has no rows and ends as soon as it reaches the head of its lane.

The host part is ``[from, split)`` and the on-chip part ``[split, end)``. A
host part of ``n`` descriptors takes ``(n + 1) / 2`` rows of two consecutive
PSNs. When ``n`` is odd, the low half of its first row lies before the part and
is not sent. The failover run's host parts of 2 and 8 take 1 and 4 rows.

Lanes and staging rows
~~~~~~~~~~~~~~~~~~~~~~

Each lane has one circular queue of 42 host rows spread over both staging
buffers. Row ``k`` of lane ``l`` lies in buffer ``k mod 2`` at address
``21 l + k div 2``, so consecutive rows of a lane alternate between the
buffers. Rows are reserved at the tail and freed at the head, in the order in
which the lane reads or skips them. Each lane keeps a ready bit for each of its
42 rows, set by the write and cleared by the read.

Read data, one beat a cycle, writes the buffer of its row. The host path reads
one host row a cycle, round-robin over the lanes whose next row is a ready host
row, from a buffer that no beat writes in that cycle. A single-port macro does
one access a cycle, so a read never meets a write in one buffer, and the two
buffers are used alternately.

A job in phase place goes to the lane with the fewest jobs (ties to the fewest
host rows reserved), when that lane has room for its rows. Entries are placed
in grant order. A host part of more than 16 rows is reserved in pieces of up
to 16 rows, the next piece once the lane has room for it. A dead entry goes
on reserving and reading its further pieces, and its lane skips them. A lane
takes a
further job only once the job before it has reserved all its rows. A lane that
is stuck behind a plane whose ready stays low keeps its jobs, so it does not
draw the following jobs, also those without host rows, which a count of
reserved rows alone would send to it.

Host reads follow the reservation of the pieces, job after job, in bursts of
up to 8 beats that are split at the end of the ring. When the host part's rows
start at an odd PSN, the reads start one beat earlier, and each row joins the
high half of one beat with the low half of the next. A queue of 16 bursts
(lane, first row, beats, the first beat only giving its high half) follows the
bursts in flight and gives each returning beat its row. The engine allows 16
read bursts in flight.

Send pipeline
~~~~~~~~~~~~~

In each cycle the sequencer makes one send decision per plane. For the head
jobs of the lanes on that plane it takes one of:

- a host row, when the job is in its host part and its next row is ready
- a crossbar read of the job's next on-chip PSN, when the job has sent its
  host rows.

The host path takes at most one host row a cycle over all planes. When two
lanes' head jobs are on one plane (fewer than three planes up), they take
turns, round-robin. A decision needs its plane's credits (two for a host row,
one for a crossbar read), and a crossbar read also needs its bank's grant in
the same cycle. A host row is not decided for a plane that had a crossbar read
decided in the cycle before. The bank of PSN ``p`` of slot ``set*4 + way`` is
``(p + 2*(set + way)) mod 8``, read at address ``slot``.

The host path is one cycle shorter than the crossbar path. A host row decided
in the cycle after a crossbar read of its plane would reach the queue in the
same cycle as that read, which the rule above prevents. A plane's queue
therefore has at most one writer a cycle, and its descriptors are written in
the order of their decisions. The stages are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Host path
     - Crossbar
   * - c0
     - decision, buffer access
     - decision and bank grant
   * - c1
     - buffer input flops beside the macro
     - bank input flops in the pair's channel
   * - c2
     - row out of the buffer, captured in the row register
     - macro output or buffered word, captured in the bank's channel register
   * - c3
     - discard check against the job's current base, written into the
       plane's queue
     - 8:1 select per plane, captured in the plane select register
   * - c4
     - port register, transfer when ready is high
     - discard check against the job's current base and end, written into the
       plane's queue
   * - c5
     -
     - port register, transfer when ready is high

A write into an empty queue loads the port register directly. A host row whose
low half is not sent writes its high half alone, as the queue's first write.
The PSN, the entry and the bank of each crossbar read travel with it, so the
check and the last and host bits need no field of the descriptor.

Plane choice
~~~~~~~~~~~~

The job at the head of a lane takes its plane when its first host row or its
first crossbar read is about to be decided. It chooses round-robin over the
planes that are up, skipping the planes of the other lanes' head jobs while
another plane is up. A chained job keeps the plane of the job before while that
plane is up, so the connection stays on one reissue port. The job also takes
the next job number then and counts in JOBS, so a job that dies before it sends
takes no number. A rest job takes a number and counts in JOBS like any chained
job. The slot records the new plane, and the mask its bit, with the
job's first descriptor. A job whose plane drops before that leaves the
connection on its old plane. No job takes a plane that is down, and a job
without a plane sends nothing.

A lane whose plane's ready stays low stops at its head job, but the other lanes
keep their planes, and placement sends new jobs to the lanes with the fewest
jobs. The other planes therefore keep their rate.

Credits
~~~~~~~

Each plane keeps ``REISSUE_DEPTH + 1`` credits, for its queue and its port
register. A host row takes two at its decision and a crossbar read one. A
credit returns with each transfer on the port. Every descriptor that was
granted and is then not written into the queue (discarded, outside its part,
or of an ended job) also returns its credit, unless its plane's credits were
reset by a drop after its grant. A drop of the plane sets its credits
back to ``REISSUE_DEPTH + 1``. Descriptors of the plane's jobs still in the
send pipeline then belong to dead jobs, return no credit and are not written
into the queue. The loop that sets the depth is derived under reissue queue
depth.

Discard and acknowledgments during the fill
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each descriptor is checked against its job's current base and its part's
range, a host row at c3 and a crossbar descriptor at c4. The check uses the PSN
of its place in the job, since a descriptor is carried unchanged and its fields
are not read. Every entry snoops the state write port for its slot, so an
acknowledgment applied before the descriptor reaches the check discards it
(counted in DISCARDED). A state write in the cycle after the state read is
newer than the read, and the entry takes its base. The half of a host row
outside its part is dropped without being counted. A bank position that a
later post overwrote without a spill belongs to a PSN that was acknowledged
before the overwrite, so the base check also discards it.

The last bit is set on the descriptor of PSN ``end - 1``, with the end current
at the check. No descriptor of the job carries it when that one is discarded,
or when a cut comes after the descriptor before the new end has passed the
check. The host bit is set on the descriptors of host rows.

Posts during a job
~~~~~~~~~~~~~~~~~~

Posts to a busy slot are accepted and are never held for a job. Once the job
has read its state they lie past its end and are not part of it. An accepted
post sets the post plane of the slot's entry that has read its state and is not
dead. Dead entries take no post updates, and a slot has at most one entry that
is neither dead nor free.

A post at count 8 spills PSN ``x = PSN - 8`` at stage 6 and writes its own
descriptor at the same bank and address. When ``x`` lies in the on-chip part
``[split, end)`` of the slot's live entry, the job would otherwise read the new
descriptor in place of ``x``:

- Before placement counts the job's rows, its split moves to ``x + 1``, so ``x``
  joins the host part and is read back from the ring. The spill enters the
  engine's write table at stage 6, before any host read of the job is issued,
  so that read returns it. The job counts its rows again after each move.
- After that, when the crossbar has not yet read ``x`` (``x`` is at or past
  the job's next on-chip PSN), the job's end is cut back to ``x``. The rest end
  keeps the end from before the first cut, and the rest flag is set. When the
  crossbar has read ``x``, the post changes nothing.

The boundary is the row count that placement uses. The split moves only for a
spill at stage 6 in a cycle before the one in which placement counts the job's
rows. A spill in the counting cycle or later cuts the job instead. A job is
therefore placed in the first cycle in which its rows fit, however many posts
reach its slot.

A job with the rest flag is followed by a rest job. It is chained like any
other job, in the same entry, from ``x`` (or from the base, when the base has
passed ``x``) and with its end fixed at the rest end, so posts past the rest
end stay out of it. The rest job reads the state
again. Its host part ``[x, min(rest end, head - count))`` comes from the ring
behind the spill, since the engine's write table orders the read after the
spill's write, and its on-chip part ``[max(x, head - count), rest end)`` comes
from the banks. When the follow bit is also set, the chained job runs to the
head as usual, covers the rest, and the rest flag is cleared. A rest job can be
cut again. Each cut moves ``x`` forward while the end stays fixed, so the chain
ends.

The cut is free of races:

- The stage-6 spill read of ``x`` and a crossbar read of ``x`` use the same
  bank and address. In one cycle the spill wins and the crossbar read is not
  granted. The cut compares ``x`` with the read pointer including the grant of
  that cycle.
- A crossbar read granted in an earlier cycle reads the bank at c1, before the
  post's write, which enters the write buffer at the end of stage 6, can
  drain.
- A read decided in a later cycle sees the cut end and stops before ``x``.

A post with the start bit to a busy slot ends the job (ended flag) and clears
its rest flag and rest end. Every descriptor of the job that has not passed its
check (c2 on the host path, c4 on the crossbar) when the post is applied is
dropped and not counted, and its lane skips its rows as for a dead job. The
busy bit clears when the entry is free, unless the follow bit is set. The
follow bit stays: the chained job then starts from the base (rebased) and
replays the new window, which may send again what was posted on planes that
are up. A start post to an entry in phase read or wait does not end it. Its
state read returns the new window, which it replays as a pending slot would.

Posts naming a down plane
~~~~~~~~~~~~~~~~~~~~~~~~~

A post owes a job when its plane is down at its transfer, or drops at any
sample until the post is applied. The post queue keeps a down bit for each
entry, set from the ``plane_up`` sample of the transfer cycle and by every
drop of the post's plane while the entry waits. Stages 5 and 6 add the drops of
their own cycles, and stage 6 adds a plane that is down. An accepted post with
the bit set marks its slot busy, or sets the follow bit of the slot's entry
that has read its state or waits for a rest job's state read and is not dead,
or was ended by a start post. A descriptor that was sent on a down
plane is therefore replayed even when the plane rose before the post was
applied. A post that is dropped (POST_MISMATCH, POST_OVERFLOW) owes nothing.

Chained jobs, drops and no plane up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A post that owes a job to a busy slot whose entry has read its state sets
  the follow bit, ended entries included, also in the cycle in which the job
  ends. An entry that waits for the state read of a rest job takes the follow
  bit in the same way, from these posts and from drops of planes in its mask,
  because the rest end leaves out what was posted past it. The rest job then
  runs to the head. Any other job that has not read its state needs no follow
  bit, because its range reaches the head at its state read.
- A post to a busy slot can move the connection to another plane that is up,
  and sets that plane's bit in the mask. When a plane in the mask drops while
  the entry holds its range, the walk skips the busy slot, so the drop sets the
  follow bit, unless the job sends on that same plane and dies with it. The
  compare uses the entry's copy of the mask, because the summary clears the
  dropped bit at the walk and a select of each entry's slot from the summary
  would cost a 256:1 multiplexer per entry. The
  chained job then covers the posts since the state read. The compare runs a
  cycle after the drop, from flops, and a job does not end in a cycle with a
  drop, so that the compare still finds it. A post on another plane than the
  job's sets no follow bit by itself.
- When the job ends with its follow or rest bit set, its slot stays busy and
  its entry goes back to phase read for the chained job (chained flag),
  keeping the end PSN as the chain's start. The old plane of a chained job is
  its post plane. Until the chained job takes its own plane, a drop of the
  plane of the job before kills it like a running job (prior flag), so the
  descriptors that the job before sent are replayed from the base.
- When the plane of a planed job drops, that plane's reissue queue and port
  register are flushed, and every live entry on that plane is marked dead. A
  dead entry's host reads complete and it issues no more crossbar reads. Its
  lane skips its rows once their read data has landed, and nothing of it is
  sent or counted. Its slot goes back to the pending set (one slot a cycle),
  so a new entry restarts the job from the current base on another plane. A
  restart clears the follow and rest bits, since it covers the same range. An
  entry that dies before its state read has returned frees itself at the
  result. Jobs that have no plane and no prior plane are not affected.
- An ended entry whose plane drops is dead as well, but it is not restarted.
  A start post applied in the cycle in which the drop takes effect ends the
  job first, so that entry is not restarted either. It frees itself like any
  dead entry, and its slot goes back to the pending set when its follow bit is
  set, or else its busy bit clears. Until then it
  still holds the slot's busy bit, so posts that owe a job and drops of planes
  in its mask go on setting its follow bit.
- A second drop while a restart is pending or running is handled in the same
  way: the restart entry dies only if it had taken the dropped plane.
- With no plane up, pending slots take no entry, placed jobs wait at their lane
  heads without a plane, and their slots stay busy until a plane rises. Posts
  to those slots are accepted and cut the jobs as above.
- A job ends when its last descriptor has left the send pipeline, or at the
  head of its lane when it has nothing to send. Its slot's busy bit then
  clears, unless a follow or rest bit starts another job or the entry is dead.

A flush lowers ``reissueN_valid`` without a transfer. This is the one case in
which the port breaks the valid/ready rule, and only on a plane that is down.
The drop is seen two cycles after ``plane_up`` falls, so up to two
descriptors of a flushed job can still be sent in those cycles.

Core reset
~~~~~~~~~~

The core reset clears the pending set, every entry, the lanes' pointers and
ready bits, the burst queue, the credits, the send pipeline and the plane
samples. Read data owed for bursts in flight is not awaited, because the fabric
port resets with the core. The staging buffers and the channel registers are
not cleared, since every row is written before its ready bit is set and every
channel register is loaded before it is selected.

Checks
~~~~~~

The RTL carries assertions for the hazards above: a busy bit on a victim or on
an invalid slot, a state read result without a waiting entry of its slot, two
live entries of one slot, read data without a burst in flight, a staging read
in the cycle of a write of its buffer, two grants of one bank in a cycle, a
bank read that captures another word than the one matched at its grant, a
crossbar grant while the channel registers hold a window for its beats, a
crossbar read at or past its job's end, two write sources for one queue in a
cycle, credits above ``REISSUE_DEPTH + 1``, a lane queue over 42 rows, and a
write over a ready row.

Register ring and crossings
---------------------------

The ring node runs on ``ring_clk``. Every word leaves it two cycles after it
arrived. Register values live in the ring domain. Frames, registers and their
access are given in the interface note.

Three crossings join the ring domain and the core. The geometry commit and the
counter copy are request and acknowledge handshakes with two-flop
synchronizers. The buses they carry are held stable while the request is up and
are bounded to one core period (``set_max_delay`` 1.25 ns). The core reset
state is one bit through a two-flop synchronizer. All three are listed as
crossings in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Bus
   * - geometry commit
     - ring to core, verdict back
     - ring base 63:12, record base 63:5, ``RING_LOG2``
   * - counter copy
     - core to ring
     - the ten counters, ``plane_up`` as sampled, walk or job active, table
       full
   * - core reset state
     - core to ring
     - none

A GEOMETRY write loads a commit register in the ring domain and raises the
request. The core samples the bus on the rising edge of the synchronized
request, accepts it when no slot is valid and no AXI transfer is open, and
returns the verdict with its acknowledge. The commit register is not cleared by
the ring reset. A core that sees the request just before a ring reset therefore
still takes the committed values and never the defaults. A commit written
during a core reset stays pending and is taken when the core leaves reset. A
new commit waits until the previous acknowledge has fallen.

The counter copy runs continuously. The core samples all counters into a
holding register, and the ring side takes it through the handshake. One round
takes at most eight ``ring_clk`` cycles, within the 16 that the interface
allows. While the core reset state reads one, the ring side shows the counters
as zero and STATUS bit 0 as one.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Ports
     - Size (um)
     - Area (um2)
     - Use
   * - fakeram_256x128
     - 8
     - ``rdc_sram_bank``
     - 1RW
     - 16.72 x 84.0
     - 11,235.8
     - descriptor banks
   * - fakeregfile_64x64
     - 2
     - ``rdc_sram_tag``
     - 1R1W, bit mask
     - 8.36 x 28.0
     - 468.2
     - tag arrays
   * - fakeregfile_128x64
     - 2
     - ``rdc_sram_state``
     - 1R1W
     - 8.36 x 33.6
     - 561.8
     - slot state
   * - fakeram7_64x256
     - 2
     - ``rdc_sram_fill``
     - 1RW
     - 33.25 x 46.8
     - 3,112.2
     - fill staging buffers: host rows of three lanes, 42 rows a lane, with
       consecutive rows in alternate buffers
   * - total
     - 14
     -
     -
     -
     - 15,378.0
     -

Every macro has its pins on one edge, on M4, and blocks M1 to M4 over its area.
The macros have typical timing views only. Every figure through them is an
estimate and carries a 10% derate. The kit's simulation models of the register
files and of fakeram7_64x256 cannot be used, so the project supplies its own
models behind the wrappers.

Reset behaviour
---------------

An assertion must last at least four cycles of its clock with the clock running.
The cycles at which a domain is in reset are given in the interface note.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Cleared
     - Kept
   * - core (``rst_n``)
     - slot summary, evicted-window table, port queues, miss handler, spill
       queue and outstanding-write table, bank write buffers (emptied), the
       window register's hold for beats, failover sequencer, reissue queues,
       round-robin pointers, counters, job number, the core's geometry copy
       (to its reset values), the previous ``plane_up`` sample
     - arrays and banks (unused until written, since every valid bit is
       clear), ring node and registers
   * - ring (``ring_rst_n``)
     - ring node (words in flight are dropped), staged geometry, GEOMETRY
       status, the ring side of each crossing
     - the core and its geometry copy, the commit register

The flops of ``post_ready``, every ``ackN_ready``, every ``reissueN_valid``,
``axi_awvalid``, ``axi_wvalid``, ``axi_bready``, ``axi_arvalid`` and
``axi_rready`` take the synchronizer's output directly. The rest of the core
takes it through a third flop on assertion, so these outputs are low one edge
before the logic behind them is reset, and no transfer completes at an edge
at which that logic takes its reset. Both leave reset at the same edge. The
ring node's input flop takes the ring's synchronizer output in the same way,
and the rest of the ring domain the delayed reset. A frame whose payload was
taken before the input flop was cleared therefore leaves whole, and a header
is held back once the input flop is cleared, since its payload will be
dropped. AXI has no abort, so the fabric port must be reset with ``rst_n``.
The testbench's memory model resets with it too.

Floorplan
---------

Size
~~~~

The first floorplan was derived from the plan's figures as follows. The die
of the freeze (see status) and the present estimate come after it.

The plan's 50,000 cells at an average of about 0.16 um2 give 8,000 um2 of
standard cells, an estimate that the first synthesis replaces. With the macros
and 54% utilization over the core less the keep-out::

   (15,378 + 8,000) / 0.54 = 43,293 um2
   43,293 + 35 x 35 = 44,518 um2
   width = sqrt(1.4 x 44,518) = 249.6 um, height = 178.3 um

The die is 250 x 178 um (44,500 um2). The 35 x 35 um keep-out at the
south-east corner gets a placement blockage and routing blockages on M1 to M7.

The netlist of record of release 1.0 has 104,980 cells and 16,165 um2 of
standard cells on the die of 294.192 x 211.680 um. The crossbar structure
changes it as follows (estimate, at about 0.29 um2 a flop, half of them with a
polarity inverter, and 0.10 um2 for other cells):

.. list-table::
   :header-rows: 1

   * - Change
     - Flops
     - Other cells
   * - on-chip read path from buffer 1 and the window register, with its
       output register
     - -350
     - -700
   * - copy selector, copy control, held post and empty turns
     - -100
     - -1,500
   * - on-chip row queues of the lanes (ready bits and pointers)
     - -100
     - -300
   * - job entry fields of the copies (11 bits an entry)
     - -176
     - -300
   * - plane select registers and their 8:1 selects, 4 x 128 bits
     - +512
     - +2,050
   * - crossbar pipeline (PSN, entry and bank of c1 to c4), bank grants and
       per-bank read addresses
     - +400
     - +800
   * - midway register of the host path, which makes both paths five stages
     - +330
     - +50
   * - one more reissue queue entry a plane (depth 4 to 5)
     - +640
     - +360
   * - plane masks in the summary and the table, with their set and clear
     - +1,280
     - +1,300
   * - job entry fields of the cut (rest end, read pointer, rest flag)
     - +464
     - +1,400
   * - net
     - +2,900
     - +3,160

With the inverters that is about 7,500 cells and 1,300 um2 more, some 112,500
cells and 17,470 um2 of standard cells. With about 270 um2 of tap cells, the
macros and 54% utilization over the core less the keep-out::

   (17,470 + 270 + 15,378) / 0.54 + 35 x 35 = 62,550 um2 of core
   height = sqrt(62,550 / 1.4) = 211.4 um, width = 295.9 um
   die with 2.16 um margins: 300.2 x 215.7 um = 64,750 um2

That is within the locked outline goal of 66,300 um2, which leaves about
850 um2 of cells (about 5%) for the estimate to be wrong before the die at 54%
would pass it. The die is derived again from the first synthesis of the
crossbar RTL.

The estimate was low by about half. The first synthesis of the crossbar RTL
with the plane mask gave 121,218 cells, 31,346 registers and 33,695.8 um2 of
cells and macros, which at 54% needs a die of 305.424 x 220.320 um
(67,291 um2), over the goal. The mask alone added about 6,400 cells, mostly in
the selects that bring a victim's and a set's masks to the miss handler, and
the crossbar about 8,500. We then removed area that served no function or
that a smaller structure gave at the same timing, measuring each step by
synthesis (runs/crossbar_outline.rst): the victim's mask comes from the
summary's set read instead of a 256:1 select, the job number, old plane and
QPN of a reissue are read from the entry at the queue write instead of
travelling with it, one spill compare serves the split move and the cut, one
write data register serves both staging buffers, the rest end is a 4-bit
distance, and a host row is written into its queue from the row register, so
the host path lost its output register. The RTL of the freeze synthesizes to
118,182 cells, 30,374 registers and 33,271.5 um2 (18,220.2 um2 of standard
cells on the floorplan), and the die derived at 54% is 303.696 x 218.160 um
(66,254 um2), within the goal by 46 um2. At ``REISSUE_DEPTH`` 4 it would be
302.400 x 218.160 um (65,972 um2).

Macro placement
~~~~~~~~~~~~~~~

Macros are placed along the data flow:

- The eight banks form one row along the south edge, from about x = 47 um to
  x = 213 um, just west of the keep-out. The row is four pairs of
  2 x 16.72 um with an 8 um channel each, 165.8 um in all. Each pair is
  mirrored so that its pins face its channel, which holds the bank input flops,
  the pair's two channel registers and its spill capture register. Pairs abut
  back to back. The read bus runs west just above the row.
- The two staging buffers are stacked at the north-west, at the west edge of
  the core, pins facing east. Stacked they are 93.8 um tall, and with the
  84 um bank row under them about 29 um of the 207.4 um core height would be
  left between the two. The row starts east of them all the same, so that the
  west strip below the buffers holds the AXI engine beside its pins. The host
  path runs east from their row register to the reissue queues.
- The AXI engine fills the west strip below the staging buffers.
- The tag arrays sit at the north centre under the post pins, and the
  slot-state arrays in the centre between the post path and the
  acknowledgment logic.
- The plane select registers sit at the east end of the bank row, between the
  row and the keep-out. The reissue queues and acknowledgment port registers
  sit at the east edge above the keep-out.

Crossbar wiring
~~~~~~~~~~~~~~~

The crossbar's registers lie along the data flow from the bank channels to the
queues. Distances are Manhattan, on the outline of record:

.. list-table::
   :header-rows: 1

   * - Stage
     - From
     - To
     - Distance
   * - c2
     - bank macro pins
     - channel register, in the same channel
     - under 10 um
   * - c3
     - channel registers of the pairs, at x = 68, 109, 151 and 192 um
     - plane select registers at the east end of the row
     - about 45 um (nearest pair) to 170 um (farthest)
   * - c4
     - plane select registers
     - reissue queues at the east edge above the keep-out
     - about 50 um (nearest queue) to 190 um (farthest), since the queues
       follow their pins along the 168 um of edge above the keep-out
   * - c3
     - staging buffer row register at x = 40 um
     - reissue queues, through the discard check
     - about 320 um

Each bank's 128 bits run east to the plane selects and west to the beat select.
At every cut between pairs 1,024 of these wires pass (the east-going bits of
the pairs to its west and the west-going bits of those to its east). The
128-bit bank write data crosses every cut as well, and the spill word of each
pair east of the cut (128 bits) runs west to the spill queue, so a cut carries
1,280 (east of the third pair) to 1,536 (east of the first) wires before
addresses and controls. Over the macros M1 to M4 are blocked, and M6, the one
free horizontal layer, has about 1,300 tracks over the 84 um of row height, so
the bundles also need part of the cell area north of the row. This is the main
physical risk and is judged at global route before any detailed route. Should
it congest, each plane's select can be split into one stage in every channel
that passes the word on east, which cuts the east-going wires to 512.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Signal pins
     - Layers
   * - north
     - post, ``plane_up``, scan, ``clk``, ``rst_n``
     - 201
     - M5
   * - east, above the keep-out
     - acknowledgment, reissue
     - 912
     - M4
   * - west
     - AXI from the south corner up, ring above it, ``ring_clk``,
       ``ring_rst_n``
     - 772
     - M4

The east edge is the tightest. It has 174.5 um above the keep-out, of which
168.5 um take pins after 3 um at each corner, which gives 912 pins an average
pitch of 0.185 um on M4. The pin placer keeps pins at least two tracks
apart, so no second layer is needed.

Power grid and layers
~~~~~~~~~~~~~~~~~~~~~

- Rails on M1 and M2 follow the rows. Core straps on M5 and M6 at a 10.8 um
  pitch and on M7 at a 21.6 um pitch join the rails to the upper grid. Over
  each macro a grid of M5 at a 2.16 um pitch and M6 and M7 at a 5.4 um pitch
  joins its M4 power pins.
- M9 (vertical) straps, 2.0 um wide, cross the whole die as VDD and VSS
  pairs (centres 3.2 um apart) at a 21.6 um pitch. M8 (horizontal) pairs of
  the same width run at a 10.8 um pitch, so every macro is crossed by at
  least two M8 pairs. Both cross the keep-out. The M9 straps are the block's
  power pins.
- M8 and M9 are 0.40 ohm a square, so their straps are as wide as the rule
  deck allows (2.0 um). With 1.6 um straps and M8 at the M9 pitch, the
  ground of a tag array dropped 3.6% (runs/ir_grid.rst).
- Rails and the M5 to M7 straps stop at the keep-out edge.
- Signals route on M2 to M7. M8 and M9 carry power only.

Clocking
--------

``clk`` enters on the north edge and has three branches:

- a macro branch, which leads the flops that drive macro inputs
- a shallow port branch for the port registers, with its own gate near the root
- the main tree, which reaches every other register

``ring_clk`` has a small tree of its own at the west edge. Every register group
has a clock gate behind ``rdc_clock_gate`` whose enable is its stage valid or
load condition and whose test enable is ``scan_en``.

Macro branch lead
~~~~~~~~~~~~~~~~~

The lead is specified at FF, at least 45 ps there, because buffer delay at FF is
about 0.53 of SS while the macro hold does not shrink. At the macro input pins
at FF (estimate, typical-only macro views)::

   required   = 55 (hold, 50 + 10%) + 8 (uncertainty)       =  63 ps
   available  = 45 (lead) + 57 (flop and wire) - 20 (5% OCV) =  82 ps
   slack      = 19 ps

The 20 ps of OCV is 5% of the two branches' insertion. The lead is about
45 / 0.53 = 85 ps at SS. It costs the flop-to-macro paths those 85 ps, which
they can spare, since each macro input comes straight from a flop placed beside
it. No hold buffer is needed at a macro input.

Port branch insertion
~~~~~~~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, which the
constraints take as the reference of every input and output delay. An AXI
output therefore keeps ``1,250 - 680 - 35 = 535`` ps after that mean arrival
for the port register's clock-to-output (about 120 ps at SS) and the path to
the pin, and the clock insertion itself is not spent from the budget. A port
register clocked earlier than the mean takes the difference from its input
paths, and one clocked later from its output paths.

The port registers sit at their pins on a branch of their own, and the clock
tree step brings that branch to the mean insertion of the register tree. The
sign-off clock check holds every register on a port path within 5% of the
period (62.5 ps) of that mean.

The first budget counted the insertion into the 535 ps and set the branch a
target of 300 ps at SS (DR10). In run record_1_1 the branch came out at 297 ps
as built, against a register tree mean of 363 ps at the clock tree stage, and
the step moved it to the mean. Left at 297 ps it would have lain about 65 ps
ahead of the mean, beyond the clock check, and its input paths would have lost
what its output paths gained. The 300 ps target stays open as a figure of the
tree's depth.

Timing budgets
--------------

.. list-table:: Port budgets, in ``func`` mode but for the scan ports
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ps)
     - Output delay (ps)
     - Left inside for outputs (ps)
   * - ``post_*``
     - ``clk``
     - 450
     - 450
     - 765
   * - ``plane_up``
     - ``clk``
     - 450
     -
     -
   * - ``ack*``
     - ``clk``
     - 625
     - 625
     - 590
   * - ``reissue*``
     - ``clk``
     - 560
     - 560
     - 655
   * - ``axi_*``
     - ``clk``
     - 680
     - 680
     - 535
   * - ``ring_*``
     - ``ring_clk``
     - 4,000
     - 4,000
     - 5,965
   * - ``scan_*``
     - both, 10 ns
     - 2,500
     - 2,500
     - 7,465

Minimum input and output delays are 0. Inputs are driven by a
``BUFx2_ASAP7_75t_R`` and outputs carry a 4 fF load. The last column is the
period less the output delay and the 35 ps setup uncertainty.

All timing from placement on includes scan flops, clock gates, 5% OCV, 35 ps
setup and 8 ps hold uncertainty, and the stage margin below. Macro arcs come
from the typical views with a 10% derate, so every path through a macro is an
estimate until slow and fast views exist.

Slot-state loop
~~~~~~~~~~~~~~~

The loop starts at the state array output (estimate)::

   1,250 - 240 (clock to output, 218 + 10%) - 35 (uncertainty) - 25 (flop setup)
         = 950 ps, or 950 / 1.05 = 905 ps of logic under 5% OCV

These 905 ps hold the forward select, the 24-bit compares and the state select.
The forwarded paths start at flops and have about 120 ps more. The macro lead
gives the array path about 85 ps more at SS, which we keep as margin. The tag
compare at stage 3 is the only other path with more than one level of logic
after a macro output, and it has the same budget.

Crossbar stages
~~~~~~~~~~~~~~~

A channel register captures the macro output through one 2:1 select with the
buffered word, the same budget as every other macro output. The two stages
after it start at flops (estimate)::

   1,250 - 120 (clock to output) - 35 (uncertainty) - 25 (flop setup)
         = 1,070 ps, or 1,019 ps under 5% OCV

At c3 that time holds up to 170 um of wire and the 8:1 select into the plane
select register. At c4 it holds up to 190 um of wire, the queue's entry select
and the write enable, which comes from the discard check. The check compares
the PSN carried with the read against the entry's base and end, both from
flops, so it runs beside the wire and not after it.

Input hold
~~~~~~~~~~

With a minimum input delay of 0, a port register whose clock arrives at about
``0.53 x 300 = 160`` ps at FF needs about 180 ps of delay on each of the 695
core input bits, after OCV, hold time and uncertainty. The setup side can
spare it, since an input path has more than 1,000 ps at SS. We reserve about
2,000 delay cells for it in the cell estimate. Delay cells are used for hold
repair alone.

Stage margins
~~~~~~~~~~~~~

Each layout stage repairs and reports setup against a fixed margin on top of
the 35 ps uncertainty, for what it cannot see yet. On the 1,000 worst
sign-off endpoints, the slack after placement or after the clock tree, less
that stage's margin, may be at most 25 ps better than at sign-off. Every
endpoint counts, so a margin is the largest excess of stage slack over
sign-off slack on those endpoints, less 25 ps, rounded up to 5 ps.

Placement has ideal clocks, and we first model what can be known before the
tree. The technology set-up gives the insertion at SS that the routed tree
gives registers (331 ps), port registers (329 ps), macro clock pins
(218 ps) and ring registers (327 ps), with a clock slew of 30 ps (15 ps on
the ring clock). A clock gate that clocks up to 32 registers drives one
leaf cluster and gets 300 ps, and each doubling of its registers beyond
that puts it 26 ps earlier. Every register gets its own planned latency,
since an ideal latency on a gate's clock pin would also hold for the
registers behind it. Placement times each sink with its late insertion for
launch and 0.888 of it for capture. That ratio is the spread of the 5%
derates in the routed tree (0.853), less the median common path credit
(11.5 ps), which ideal clocks never see. An input whose hold falls short
under these insertions gets five times the shortfall added to its setup
input delay, for the delay cells that hold repair will put on it.

The excess breaks down as follows on the 1,000 worst sign-off endpoints of
a routed layout of the sixteen-job sequencer with the former plan, from
sessions that differ in one thing each (ps, median, 99th percentile and
worst):

.. list-table::
   :header-rows: 1

   * - Part
     - Placement
     - Clock tree
     - Modelled
   * - registers behind a gate planned at the gate's insertion
     - 4.9 / 52.0 / 52.0
     -
     - yes
   * - plan against the tree, mean of each sink kind
     - 17.1 / 22.2 / 22.2
     -
     - yes
   * - plan against the tree, spread within a kind
     - 0.9 / 7.2 / 51.8
     -
     - in part, gates by register count
   * - ideal against propagated clocks at the same insertion
     - -11.5 / -6.0 / -3.5
     -
     - yes, in the early ratio
   * - wire RC, estimate against extraction on the routed cells
     - 7.4 / 45.5 / 110.7
     - 4.9 / 45.7 / 102.9
     - no
   * - later cells and sizes: repair after the tree and at global route,
       which also sizes down paths that met, hold delay, the tree's own
       moves of clock gates
     - 38.6 / 147.7 / 212.6
     - 46.0 / 92.6 / 126.2
     - hold delay on input paths only
   * - total
     - 72.6 / 145.1 / 345.8
     - 52.0 / 101.0 / 196.4
     -

Clock slew at the register sinks averages 29.4 ps, and its part is under
1 ps. With the plan above, the ideal clocks time the routed layout within
0.3 ps of sign-off at the median and 15.9 ps at the worst.

What the model leaves sets the margins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Largest excess left (ps)
     - Margin (ps)
     - What sets it
   * - placement
     - 306.3
     - 285
     - the enables of two reissue queue entry gates of 160 registers
       (``g_reissue[*].u_queue.g_entry[2].u_gate``), which the clock tree
       stage moves 32 um and sizes up, and whose select paths later repair
       sizes down
   * - clock tree
     - 196.4
     - 175
     - the same two enables, by sizing and wire RC after the tree
   * - global route
     - not measured
     - 25
     -
   * - detailed route
     - not measured
     - 5
     - the flow's extraction against sign-off's

Later repair gives back to area the slack that a larger margin buys, so the
excess grows with the margin after the tree. On a layout built with these
margins at 4 threads (record *Stage margins on the sixteen-job layout*),
the worst optimism was -39.8 ps at placement and -8.1 ps after the clock
tree, with medians of -208.8 and -93.0 ps. There the worst excess was
245.2 and 166.9 ps, on registers of the failover sequencer, and later
cells and sizes gave 237.1 and 155.2 ps of it. The former margins were 190
and 105 ps.

The clock tree stage puts every clock gate at the centre of its registers,
up to 110 um from where global placement leaves it beside its enable logic.
Placement now moves each gate there itself after global placement, so that
the enable wire is timed from placement on. On the run of record of commit
71a131e, built without that move, two reissue-queue gate enables were 63.0 ps
optimistic at placement; a layout from the same scan database with the move
gave -75.6 ps at placement and -8.5 ps after the clock tree (record *Clock
gates placed at their registers*), with the margins above. The run of record
of commit 0895b03, built with the move, gave -75.6 ps and -8.6 ps (record
*Run of record with the slew and clock gate fixes*).

Hold is repaired after the clock tree with a 10 ps margin at FF. SLVT cells
are at most 35% of instances.

Power and IR drop
-----------------

.. list-table::
   :header-rows: 1

   * - Source
     - Power (mW)
   * - 8 banks and 2 staging buffers, 2.0 mW each
     - 20.0
   * - 4 tag and state arrays, 0.8 mW each
     - 3.2
   * - standard cells, about 0.5 uW per cell at 800 MHz (estimate)
     - 25
   * - total
     - 48

The standard-cell figure stands until the workload run's activity gives power
on the routed block.

The static drop on each rail may be 3% in all, from the chip's supply to any
cell. The drops of the chip grid and of the block grid add, so we share the 3%
between them:

- The block may drop at most 2.0% from its M9 straps to any cell or macro pin.
- The chip may drop at most 1.0% from its supply to the block's M9 straps.

The block's share is what the sign-off IR check measures, since it feeds the
block over its pins. The sign-off configuration holds it as a goal of 2.0%,
because the locked 3% limit can't be tightened in an including file. The chip feeds every M9 strap at points at most 21.6 um apart, and the
drop along a strap between those points counts in the chip's share.

Scan
----

Shift mode uses 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, whose
lengths lie within 10% of each other. Chains are stitched by location after the
first global placement and balanced to within a few flops. Clock gates open
with ``scan_en``. The block is expected to hold about 18,000 flops (estimate,
most of them queues, the slot summary, the table and the window register),
which gives chains of about 1,100 flops and a load of about 11 us at 100 MHz.

The ring-domain flops come first in the chains that start at the west edge.
Such a chain passes from the ring domain to the core domain once, through a
lockup latch clocked by ``ring_clk`` and open while it is low, so a skew
between the two trees cannot cause a hold failure in shift. No chain ends on
the first stage of a synchronizer.

Throughput
----------

The testbench prints its figures as ``FIGURE`` lines. Two of them have goals,
which sign-off reads as ``bench_ops_per_kcycle`` and
``bench_failover_desc_per_kcycle``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Goal
     - Measured as
   * - ``ops_per_kcycle``
     - ``test=workload``
     - at least 990
     - transfers on the post port and the four acknowledgment ports per
       1,000 cycles, over 20,000 cycles after every connection is resident
   * - ``failover_desc_per_kcycle``
     - ``test=failover``
     - at least 1,900
     - transfers on the reissue ports per 1,000 cycles, from the first reissue
       of the drop to the last
   * - ``failover_posts_per_kcycle``
     - ``test=failover``
     - none
     - posts accepted per 1,000 cycles over the same span

In the workload run the post port and all four acknowledgment ports are valid
in every cycle. The run uses 256 connections opened with the start bit, four in
each set, so all are resident. Acknowledgments name resident connections, and
posts outpace them so that windows stay full and posts spill. The arbiter can
take one operation a cycle, so 990 allows 1% for holds and window-read gaps.

In the failover run one plane drops with the other three up and every reissue
ready high. 96 connections on the dropped plane are resident with windows of
10 and 16 descriptors, eight of them on chip and the rest spilled, so 8 of the
13 descriptors of a mean window come over the crossbar and 5 from the host. The
post port offers one post a cycle to full windows on the surviving planes
throughout, and the acknowledgment ports are idle. For both figures the memory
model takes every address and data beat at once, returns read data 32 cycles
after the read address at one beat a cycle, and answers a write 8 cycles after
its last beat.

Failover figure
~~~~~~~~~~~~~~~

Each of the three lanes keeps one surviving plane, since a head job skips the
planes of the other lanes' head jobs. A plane then sends a job's host part and
its on-chip part at up to one descriptor a cycle, and the run is bound by the
three reissue ports and by how fully each is kept busy. At ``REISSUE_DEPTH`` 5
and ``L`` = 32 the limits are (estimates, descriptors per 1,000 cycles):

.. list-table::
   :header-rows: 1

   * - Limit
     - Ceiling
     - Derivation
   * - reissue ports
     - 3,000
     - three planes, one transfer a cycle each
   * - credits
     - 2,900
     - 6 credits a plane over loops of 6 cycles (crossbar) and 6.5 (host rows,
       mean), so a job of 5 + 8 takes ``5 x 6.5 / 6 + 8 = 13.4`` port cycles
   * - credits and crossbar retries
     - 2,680
     - about 0.14 lost grants per crossbar read, each costing a port cycle:
       0.105 to the spill reads of 0.84 posts a cycle over eight banks, about
       0.03 to another plane on the same bank, and little to full write
       buffers, so a job takes ``5.4 + 8 x 1.14 = 14.5`` port cycles
   * - job entries
     - 3,100
     - ``16 x 13 / (L + 35)``
   * - read bursts in flight
     - 4,700
     - 16 bursts of ``L + 8`` cycles each, 1.1 bursts a job
   * - host path
     - 5,200
     - one host row a cycle, and 5 of 13 descriptors travel in host rows; each
       staging buffer takes half the beats and half the reads
   * - arbiter turns
     - 6,500
     - one state read a job, and the sequencer wins every other turn against
       the post port

Two planes meet on one bank only until one of them has lost once, because both
then step through the banks one a cycle, so such retries are rare. The lanes
run at about 2,680 in steady state. The span from the first to the last reissue
also holds the first jobs of the second and third lanes, which start a few
cycles after the first, and the last jobs, which end up to one job (about 15
cycles) apart, and the lanes wait for host rows now and then, since 16 entries
leave only a few jobs queued a lane at ``L`` = 32. We therefore expect
``failover_desc_per_kcycle`` of about 2,500, against the goal of 1,900.

Before the RTL we checked this with a cycle model of the structure
(``make failover-estimate``). It runs the failover run's load through the job
entries, the state reads, three lanes of 42 host rows over the two buffers,
the host read bursts, the host path, the crossbar of each plane with its bank
priorities, the credits and the late plane choice. It leaves out misses,
evictions, acknowledgments, discards and rest jobs, which the run does not
reach, and its spill queue frees an entry 14 cycles after allocation, a delay
set so that the post rate outside failover matches the RTL's. Over eight
random window bases:

.. list-table::
   :header-rows: 1

   * - ``REISSUE_DEPTH``
     - ``L`` = 32 (mean, worst seed)
     - Latency at which the figure falls below 1,900
   * - 4
     - 2,046, 1,971
     - 68 cycles
   * - 5
     - 2,354, 2,302
     - 74 cycles
   * - 6
     - 2,492, 2,404
     - 76 cycles

In the model 14% of the crossbar requests lose their bank, mostly to the
spill reads, and each buffer takes about half of the 240 host row writes and
reads. With every host row in one single-port buffer the figure falls to 1,996
at depth 5, which shows that the model sees a port limit. The figures of the
RTL runs are in Status.

The stream of posts to full windows does not reach one post a cycle even
without failover. Every such post spills, a spill queue entry stays taken until
the write response of its spill, and a post is held at stage 5 while fewer than
3 entries are free, so the stream runs at about 0.7 posts a cycle. The run
therefore measures the same stream for 500 cycles before the drop
(``posts_per_kcycle_before_drop``), and DR9 is judged against that rate. During
the failover the post port also loses the arbiter turns that the sequencer
takes, one state read per job. Of the 96 state reads about 16 come before the
first reissue, and the other 80 fall in a span of about ``1,248 / 2.5 = 500``
cycles, 160 turns per 1,000 cycles. A post that finds its turn taken goes in a
later cycle, and the spill queue rather than the arbiter sets the rate, so we
expect the posts inside the span to stay within 10% of the rate before the
drop. The testbench requires at least 80%.

Post port holds
~~~~~~~~~~~~~~~

No post that hits waits for a failover job, so the post port's hold is bounded
by the bank, the spill queue and the miss handler alone. None of them waits for
the sequencer, the crossbar or a reissue port, and the bound therefore holds
with no plane up, except for the miss into a busy set below.

.. list-table::
   :header-rows: 1

   * - Cause
     - Longest hold
     - Reason
   * - write buffer full (stages 1 to 5 hold)
     - 3 cycles
     - a full buffer drains in the first cycle in which its bank has neither
       the post at stage 6 spilling into it (one cycle, since stage 6 empties
       during the hold) nor a window read (one cycle, and never next to a
       spill); crossbar reads come after it
   * - spill queue below 3 free entries (held at stage 5)
     - until a write response frees a spill entry
     - at most one spill enters a cycle, and an entry frees at its write
       response, so the hold arises only from the fabric's write ready and
       response latency, window spills and record writes
   * - miss
     - one eviction and one record fetch, and the refetches served before it
       (see evicted windows)
     - the window read has first turn at the banks and the crossbar waits for
       its beats; the fetch queues behind at most 16 read bursts of failover
       jobs (128 beats) on the one read ID

Two waits of a miss are not bounded by the post path: a miss waits while the
evicted-window table is full and every candidate in its set is open, until an
acknowledgment closes a window, and a miss into a set whose four ways are all
busy waits until one of their jobs ends. The port that missed stays held
during either wait, and other ports go on. A start post, or any other post,
that misses into a set whose four ways are busy therefore holds the post port,
and the posts behind it, until a job of that set ends. With no plane up, jobs
do not end, so the hold lasts until a plane rises. This is a known limit and
is not fixed. In the post-overwrite section (test=ring_reset), where posts
overwrite unsent on-chip descriptors of a running job, also with no plane up,
the longest hold is 0 cycles, and in the failover run it is 7 cycles, all of
them spill-queue holds (the RTL of the freeze in the four-state simulator).

Evicted windows
~~~~~~~~~~~~~~~

The miss handler serves one miss at a time, and the sequencer hands it one
refetch at a time. A refetch reaches the handler at stage 3 of its own
operation. The handler evicts the victim of the set (a pass of the pipeline, a
window read and up to four beats) while the record fetch is under way, and
then fills the slot with one more pass once the record has returned. That is
about ``L + 20`` cycles a refetch, 52 at ``L`` = 32. An evicted window comes
back with count 0, so it is sent wholly from the host.

Evicted windows therefore start at most one every ``L + 20`` cycles, and supply
at most ``13 / (L + 20)`` descriptors a cycle for the failover run's windows,
about 250 per 1,000 cycles at ``L`` = 32. A drop whose windows are mostly
evicted runs at about that rate. With 256 active connections on random QPNs,
about 50 are evicted, so a drop of one plane in four meets about 12 evicted and
52 resident windows. The resident ones are sent in about ``52 x 13 / 2.5 =
270`` cycles, while the refetches take about ``12 x 52 = 620``. The drop then
lasts about 690 cycles for 830 descriptors, about 1,200 per 1,000 cycles,
against the goal of 1,900 that the failover run (all windows resident)
measures. This is a known limit, and the failover run does not include it.

The present miss handler gives neither port misses nor refetches priority. A
miss that finds the handler busy holds its requester, and every held requester
is released when the handler finishes, so misses reach the handler in arbiter
order. The sequencer raises its next refetch a few cycles after the last one
ends, so a port miss that waited during a refetch is usually served next. A
post that misses waits for another refetch when an acknowledgment port takes
the arbiter turn after the release, because the round-robin order then puts
the sequencer ahead of the post port. A port miss can therefore wait several
refetches of about ``L + 20`` cycles each while a drop of evicted windows
lasts.

Read latency
~~~~~~~~~~~~

The goal of 1,900 holds up to a read latency set by the smaller of two bounds,
the staging rows and the job entries. With the failover run's windows (13
descriptors, 2.5 host rows and 1.1 bursts a job), at 1.9 descriptors a cycle:

.. list-table::
   :header-rows: 1

   * - Resource
     - Need
     - Latency ``L`` at which it runs out
   * - host rows, 42 a lane over both buffers
     - a lane sends 2.5 host rows every 20.5 cycles (three lanes, a job every
       6.8 cycles), and a host row is reserved about ``L + 12`` cycles before
       it is read, so ``(L + 12) x 2.5 / 20.5`` rows a lane
     - about 330 cycles
   * - job entries, 16
     - a job every 6.8 cycles, living ``L + 35`` cycles and more while it
       waits behind the head job of its lane
     - under 74 cycles
   * - read bursts in flight, 16
     - 0.16 bursts a cycle, each in flight ``L + 8`` cycles
     - about 90 cycles

The job entries are the first limit, and beyond it the rate falls as
``16 x 13 / (L + 35)`` descriptors a cycle or less. The job life above leaves
out the wait behind the lane's head job, so the bound is taken from the cycle
model instead. At ``REISSUE_DEPTH`` 5 it gives 1,878 at a read latency of 74
cycles and holds the goal at 72. The specification therefore holds the goal of
1,900 up to a read latency of 70 cycles. The staging rows come first only for
long windows wholly on the host: at 0.95 host rows a cycle over three lanes
they run out at about ``42 / 0.32 - 12 = 120`` cycles. The failover run is
repeated at a read latency of 70 cycles (section ``failover_latency``). The RTL
of the freeze gives 1,940 there in the four-state simulator and 1,968 in the
sign-off bench build, so the goal holds at the bound.

Reissue queue depth
-------------------

``REISSUE_DEPTH`` (2 to 6, planned 5) is the main area lever. One entry costs
four planes of 160 bits, 640 flops with their read select, or about 1,000 cells
(estimate).

The depth is set by the credit loop. A crossbar descriptor whose plane's queue
is empty takes its credit at the decision in c0, is written into the queue at
c4, which loads the port register directly, and transfers at the end of c5 when
ready is high. Its credit is usable again in the decision of c6, so the loop is
6 cycles. A plane's crossbar channel takes one read a cycle, so six credits keep
its port busy while a job sends its on-chip part:

::

   REISSUE_DEPTH + 1 = 6, REISSUE_DEPTH = 5

A host row is written into the queue at c3, a cycle earlier than a crossbar
descriptor. Its second descriptor leaves the queue a cycle after the first, so
a host row holds its credits for 5 and 6 cycles, and the two credits it needs
at once are free at depth 5 after at most one cycle.

At depth 4 a plane carries at most ``5 / 6 = 0.83`` descriptors a cycle over
an on-chip part. Two descriptors a cycle put 0.67 on a plane on average, and
about 0.74 on the busiest, since windows of 10 and 16 do not fall evenly on the
three planes. That leaves about 12% for crossbar retries and the lanes' turns.
At depth 6 a spare credit absorbs a retry after a host part has filled the
queue. With the estimates of the failover figure, at ``L`` = 32:

.. list-table::
   :header-rows: 1

   * - ``REISSUE_DEPTH``
     - Credits a plane
     - On-chip ceiling a plane
     - ``failover_desc_per_kcycle`` (estimate)
   * - 4
     - 5
     - 0.83
     - about 2,200
   * - 5
     - 6
     - 1.0
     - about 2,500
   * - 6
     - 7
     - 1.0
     - about 2,650

Depth 5 is planned. Depth 4 saves about 1,000 cells, and is taken only when the
sweep shows it at the goal with 5% to spare both at the model's latency and at
the latency bound of 70 cycles. The sweep builds the design at 4, 5 and 6 and
runs ``test=failover`` alone. It is a script outside the testbench, since the
testbench may not override parameters (``scripts/depth_sweep``). On the RTL
of the freeze, in the four-state simulator:

.. list-table::
   :header-rows: 1

   * - ``REISSUE_DEPTH``
     - ``failover_desc_per_kcycle``
     - at a read latency of 70 cycles
     - ``failover_posts_per_kcycle``
   * - 4
     - 2,178
     - 1,890
     - 659
   * - 5
     - 2,395
     - 1,940
     - 629
   * - 6
     - 2,428
     - 1,971
     - 624

Depth 4 misses the goal at the latency bound, so depth 5 stays. Depth 6 adds
about 1.4% at 640 more flops. At depth 4 the die derived at 54% would be 1.3%
smaller (runs/crossbar_outline.rst).

Verification
------------

The self-checking testbench is written from this specification and the
interface note, by a different author than the RTL. It compares the ports and
the host memory with the reference model (``tb/rdc_ref_model.sv``). Its twelve
runs are:

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``test=workload``
     - sustained traffic, the operations figure and the activity for power
   * - ``test=failover``
     - one plane drop with spilled windows, the failover figure, then the
       same drop at the latency bound of 70 cycles (section
       ``failover_latency``)
   * - ``test=miss_evict``
     - misses, victims with operations in flight, refetch into a reused
       slot, then a victim chosen in the cycle of a post to a down plane
       (section ``victim_race``)
   * - ``test=failover_evicted``
     - a drop with evicted open windows, and a drop during a refetch, then
       refetches that meet the connections' own misses (section
       ``refetch_timing``)
   * - ``test=failover_acks``
     - acknowledgments and posts during the fill, chained jobs, then a
       connection moved to another plane during its job (section
       ``busy_move``)
   * - ``test=drop_under_load``
     - a drop under full traffic on every port, then refetches granted
       during job set-ups (section ``refetch_burst``)
   * - ``test=core_reset``
     - core reset alone in mid-traffic and mid-burst, access in the first cycle
       after, then a core reset in mid-failover (section ``failover_reset``)
   * - ``test=ring_reset``
     - ring reset alone in mid-traffic and during a register write, access in
       the first cycle after, then posts to slots whose jobs have reserved
       their rows, with the longest post hold measured (section
       ``post_hold``)
   * - ``test=spill_order``
     - overflow and eviction spills from odd and even slots, ring compared byte
       for byte, then reads that meet unanswered writes under slow write
       channels (section ``write_order``)
   * - ``test=backpressure``
     - AXI and reissue ready low, write-buffer and spill-queue holds, then
       many jobs in flight at a drop, a second drop and no plane up (section
       ``jobs_in_flight``)
   * - ``test=review_cases``
     - the directed cases of the design reviews, and posts whose plane
       changes between their transfer and their application (section
       ``plane_rise``)
   * - ``test=random``
     - constrained random traffic, drops and resets against the model

The failover replay, the miss and eviction path and the spill and fill ordering
are model-checked before their RTL is written. One model covers the messages
between the pipeline, the miss handler, the AXI engine and the sequencer. The
other covers the pipeline cycle by cycle with one set of two ways and three
connections, the smallest case in which a miss, its victim and a hit meet.
Their rules, counterexamples and the tests that cover them are kept in
doc/protocol_models.rst, which also lists the rules on which the models and
this specification still differ.

Three sections cover the rules of the crossbar structure. Which run carries
each is given in *Test plan*.

.. list-table::
   :header-rows: 1

   * - Section
     - Contents
   * - ``post_overwrite``
     - posts at count 8 to slots whose jobs are before and after their row
       reservation, with the spilled PSN just ahead of, at and behind the
       crossbar read pointer, rest jobs cut again, and the same with no plane
       up; reports the longest post hold
   * - ``plane_move``
     - a connection with unacknowledged descriptors on one plane that posts
       on another, then a drop of the first plane, also with the connection
       evicted and fetched back in between
   * - ``ready_low``
     - the failover run with one surviving plane's reissue ready held low for
       1,000 cycles, checking that the other planes keep their rate

The depth sweep at 4, 5 and 6 and the failover figure at the latency bound
cover the credit loop. The message model is extended with the plane mask and
the rest job before their RTL is written.

Scan shift through every chain and a four-state simulation in which no control
output is unknown after reset are scripts of their own.

Status
------

The RTL was first frozen at commit 9091f04 and again at 45a5005 for release
1.0, whose sequencer reached 1,520 descriptors per 1,000 cycles against the
failover goal of 1,900. The failover goal reopened it for the crossbar
structure of this specification, which was reviewed before its RTL (design
review, FX1 to FX4 and SX1 to SX14) and checked in the crossbar protocol model.

The RTL was frozen again at commit f189157, with the plane mask, the crossbar
failover path and ``REISSUE_DEPTH`` 5, and with the repairs of seven faults
that tests at the ports found in the crossbar RTL: a rest job's follow bit,
the sequencer's grant list, a start post in the cycle of a drop, the victim
choice with a cancelled post, a post whose record is empty, a ring reset in a
frame and the port reset edges. It is frozen again at commit 267b250, whose
one change repairs the victim choice behind a miss of another port. Each
repair has a testbench section (test plan).
Later RTL changes need a reason from a sign-off report, a review or a failing
test, and their commit names it. At this freeze all twelve testbench runs
pass in the four-state simulator and in the sign-off bench build. The failover figure is
2,386 descriptors per 1,000 cycles in the sign-off bench build and 2,395 in the
four-state simulator, and 1,968 and 1,940 at the latency bound of 70 cycles.
The posts stay at 650 per 1,000 cycles during the failover, against 694
before the drop.

The outline of record is 303.696 x 218.160 um (66,254 um2), derived at 54%
from the netlist of the freeze (118,182 cells, 33,271.5 um2 of cells and
macros) and fixed in ``block/rdc.tcl``. It starts at 53.92%. The keep-out of
35 x 35 um sits at its south-east corner, and the macros, pins and power grid
are those of ``block/floorplan.tcl``, placed by query on the new outline.

Release 1.0 is run release_1_0 (runs/release_1_0.rst), and the whole run of
record of its RTL is run record_closure (runs/record_closure.rst). The whole
run of record of the freeze at f189157 is run record_1_1
(runs/record_1_1.rst), and that of the freeze at 267b250 is run record_1_1b
(runs/record_1_1b.rst). Both ended with SIGNOFF PASS from the sign-off
command.
