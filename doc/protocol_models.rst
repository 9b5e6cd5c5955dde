Protocol models
===============

The failover replay, the miss and eviction path and the ordering of spills and
fills are the protocol of the descriptor cache. We checked them with two Murphi
models before the RTL of those units was written. The message model
(``model/murphi/rdc_messages.m``) follows windows, misses, host memory and
failover jobs one message at a time. The pipeline model
(``model/murphi/rdc_pipeline.m``) follows the shared operation pipeline one
clock cycle at a time, with its tables, forwarding paths and the miss handler.
Both are checked with rumur (Debian package ``rumur``), whose C output is
compiled with ``cc -O2 -mcx16 -pthread`` and run on two threads.

Every rule that the models had to decide is listed under `Rules for the
specification`_, and every counterexample that they produced is listed with the
testbench run that covers it.

Message model
-------------

The model has one set of two ways, two planes, three connections, PSNs modulo 8,
a host ring of two descriptors per connection, one on-chip descriptor per slot,
one evicted-window table entry and two outstanding AXI writes. Connections are
a scalarset, so symmetric states are merged.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Slots
     - summary bits (valid, busy), connection, base, head, on-chip count,
       plane, bank row
   * - Evicted-window table
     - connection, plane, failover mark
   * - Miss handler
     - victim way, requester, source (post, acknowledgment or walk), start and
       failover marks, plane of the requester's table entry
   * - Failover jobs
     - one per slot: phase (pending, host reads, on-chip copy, replay), target
       plane, first, split and end PSN, chained mark, staging rows
   * - AXI
     - ring and record writes in issue order, each completing at any later
       step; reads return memory at their issue
   * - Host memory
     - rings and context records
   * - Sender
     - one post register and one acknowledgment register, plane status

The messages are: post (with or without start), acknowledgment, miss with its
victim choice, eviction with window spill and record write, refetch with record
fetch, overflow spill, plane drop and rise, host reads into the staging rows,
on-chip copy, replay on the reissue port with discard of acknowledged rows,
chained job, restart of a job whose plane drops, write completion, core reset
and geometry commit. A message that a state does not expect stops the check:
a refetch of an acknowledgment or walk that finds no record, a spill that finds
the write table full, a replay without a job and a replay row that was never
filled are errors.

A ghost copy of each window (base, head, plane, the plane that last carried each
unacknowledged PSN, and the PSNs lost on a dropped plane) is kept beside the
block's state and is updated where the specification says the operation takes
effect.

.. list-table:: Properties of the message model
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - ownership and data
     - invariant
     - every unacknowledged PSN of a connection is held once, on chip when it
       lies in ``[head - count, head)`` of its slot and in the host ring (as
       memory plus writes in flight) otherwise, and the copy is that
       connection's descriptor of that PSN; base and head agree with the ghost
   * - evicted windows
     - invariant
     - a connection with an open window that is not resident is in the table
       or is being fetched
   * - forgotten connections
     - invariant
     - no valid slot holds an open window of a connection forgotten by a core
       reset or a geometry commit
   * - replay complete
     - invariant
     - when no job, failover mark or miss is pending, no open window still has a
       PSN that was sent on a plane that dropped
   * - order
     - assertion at replay
     - a job sends its window in PSN order, each unacknowledged PSN exactly once,
       and skips only acknowledged PSNs, also at its end
   * - deadlock
     - liveness
     - from every state, a state is reachable in which the post port is empty,
       the acknowledgment port is empty, and no job is busy

Rumur's liveness property means that such a state can always be reached (AG EF),
not that every fair path reaches it. A dropped plane may rise again, so "when
planes are up" is part of the reachable future. One configuration lets only
plane 0 rise, so a job that waits for a dead plane is seen as a deadlock.

The sender is bounded so that the check ends. A run offers a fixed number of
posts and acknowledgments, a fixed number of plane drops and one core reset or
geometry commit. The model is checked in four sizes:

.. list-table:: Message model sizes
   :header-rows: 1

   * - Run
     - Offers
     - Drops
     - Planes that rise
     - States
     - Time (2 threads)
   * - ``messages_one_drop``
     - 4
     - 1
     - both
     - 620,031
     - 36 s
   * - ``messages_two_drops``
     - 3
     - 2
     - both
     - 218,670
     - 12 s
   * - ``messages_no_drop``
     - 7
     - 0
     - both
     - 1,708,218
     - 87 s
   * - ``messages_one_rising``
     - 3
     - 2
     - plane 0
     - 113,427
     - 6 s

The unbounded model with three connections did not finish in five minutes
(over 12 million states), and five offers with two drops did not either, which
is why the offers and drops are split over the sizes above.

What the message model leaves out:

- bursts, beats, strobes, the 4 KB rule and the split at the end of a ring;
  each descriptor and record is one write or read
- ring sizes above two and more than one on-chip descriptor per slot, so the
  on-chip window is never copied as several rows
- the two-job interleave, the alternation of the staging buffers and the
  reissue queues; a replay row leaves straight from the staging rows to the
  port
- reads in flight: a read returns memory as it was at its issue
- arbitration fairness and the guaranteed turn of the sequencer
- posts with a wrong PSN, posts without start before the connection is opened,
  negative acknowledgments and counters
- a post without start naming another plane that is up while its window is open
  (only a plane the sender has not yet seen drop is offered); a post may change
  the plane freely once the window is closed
- start PSNs other than 7, just below the wrap; the other values follow by
  the same modular arithmetic
- the ring reset alone, which leaves the core untouched; it is modeled only as
  the faulty variant that changes the geometry

Pipeline model
--------------

The model has one set of two ways, three connections (two resident at the start
and one that misses), the post port and one acknowledgment port, PSNs modulo 4,
two banks with one posted-write buffer entry each, and at most six operations
in a run. Each rule firing of ``cycle`` is one clock edge. Stages follow the
plan: 1 arbitration, 2 tag read, 3 tag compare, 4 slot-state read, 5 compute,
6 write.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Tables
     - tag array, slot summary valid (flops), slot-state array (base, head),
       context records
   * - Stage registers
     - stages 2 to 6, each with port, connection, PSN, way and state value
   * - Miss handler
     - drain, spill, fetch and install phases, victim way, requester
   * - Ports
     - post and acknowledgment port registers, a park queue per port
   * - Banks
     - write buffer fill per bank; a read takes the bank port in any cycle
       the checker chooses

Stalls and bypasses in the model are only those of the plan and the hold for a
full write buffer:

- the victim's valid clear reaches stage 3 in the next cycle (the compare reads
  the summary flops)
- a tag allocation reaches stage 3 in the cycle after the install
- the slot-state read takes the update of the operation in stage 6, and the
  compute takes the result of the operation that moved on to stage 6
- the miss handler waits until no operation of the victim way is in stages 4
  to 6 before it reads the window
- the pipeline holds while the write of the operation in stage 6 finds its
  bank's write buffer full
- a port whose operation misses is held; operations of that port behind it are
  parked in order and re-enter one at a time

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - newest value
     - assertion at stage 5
     - the state used by the compute belongs to the operation's connection and
       equals the result of every earlier operation on it
   * - descriptor not lost
     - assertion at stage 5
     - every post finds head equal to its PSN, so no earlier post was lost or
       reordered
   * - victim
     - assertion at stage 6
     - a state write never lands on a slot given to another connection
   * - write buffer
     - assertion at stage 6
     - a posted write is never dropped at a full buffer
   * - windows kept
     - invariant
     - with the pipeline empty, every window is in its slot or in its record
       and equals the computed window
   * - deadlock
     - liveness
     - both ports and park queues empty again, and the write buffers drain

The run explores 1,378,948 states in 92 s on two threads. Rumur's deadlock
check is turned off in both models because a bounded sender always ends in a
state without moves. The liveness properties take its place.

What the pipeline model leaves out: the failover sequencer as a requester, the
AXI engine and its ordering (both in the message model), the on-chip count and
overflow spills, descriptor contents in the banks (only the buffer fill), and
acknowledgments other than the newest PSN of a connection.

Running the models
------------------

``make model`` runs both models from ``build/model/`` through
``model/murphi/check_model.sh``. It is not part of CI. ``model-check`` checks
every size and must end in "No error found". ``model-faults`` then turns each
rule switch off in turn and must see the checker fail. A missing rumur, a
compiler error, a run past 300 s or an output that the script cannot read fails
the target.

Rules for the specification
---------------------------

Writing the models forced the following decisions. Each one is a rule of the
specification. Rules 7 to 12 and 16 are new, or change what the plan and the
interface note say.

1. A refetch sets the on-chip count to 0 (DR1).
2. A read is issued only after every overlapping write has its response,
   record writes included (DR2).
3. The walk covers the evicted-window table. The miss handler keeps the plane of
   the table entry of the connection it is fetching, and a drop of that plane
   marks the fetch for failover, so the installed slot becomes a job even if the
   plane has risen again by then (DR3, drop during a refetch).
4. A geometry commit needs no valid slot and no open AXI transfer (DR4). The
   table is then empty as well, because slots become invalid only at a core
   reset, which clears the table.
5. A core reset clears the slot summary, the table, the jobs and the miss handler
   (DR5). Every window is forgotten, and each connection is opened again with a
   start post.
6. A victim with an open window enters the table when its valid bit clears and
   takes the requester's entry when the requester has one. A miss that cannot
   find a victim or room is left at its port and tried again, and never holds
   the miss handler.
7. An acknowledgment for the connection that the miss handler is fetching waits
   like a miss. The connection has neither slot nor table entry at that time,
   so the interface's ACK_UNKNOWN rule would drop a valid acknowledgment.
8. A start post that misses does not read the record. Its window is set at the
   install. Otherwise a record left from before a core reset brings back a
   forgotten window, which a drop of its plane would then replay.
9. A start post for a connection with a job waits until the job ends.
10. The discard compare at the staging exit is ``(q - base) mod 2^24 <
    (head - base) mod 2^24`` with the current head. Compared with the end PSN,
    a row is sent again once acknowledgments of later posts move the base past
    the end.
11. A post accepted for a busy slot whose job has read its state, and that names
    a down plane, marks the job to be followed by a second job. The walk gives
    the same mark to a busy slot whose connection's plane (taken from its
    newest post) is the dropped plane.
12. The second job starts from the connection's current base, not from the first
    job's end PSN. Starting from the end PSN leaves the first part of the window
    on the first job's plane, and a later drop of that plane loses it.
13. A post that would overflow a busy slot waits from the job's state read until
    the on-chip copy is done.
14. When the target plane of a running job drops, the job is flushed and
    restarts from the current base on another plane. With no plane up it
    waits.
15. A start post clears the on-chip count.
16. An accepted post that names a plane other than its connection's while the
    window is open starts a job for the window (or marks a running job), as a
    post naming a down plane does. Without this a window is split over two
    planes and the walk of the old plane misses it.
17. In the pipeline, a port whose operation misses parks its later operations
    that reach stage 3 behind it, and parked operations re-enter one at a time.
    The operation re-entering first can miss again and then goes back to the
    front. This keeps the order within a port.

Rules 7, 12 and 16 contradict or extend the interface note (the ACK_UNKNOWN row
under Acknowledgment ports, the bullet on the second job under Failover, and the
post table under Post port), and rule 10 replaces the compare against the end
PSN that the plan describes.

Counterexamples
---------------

Each rule has a switch at the top of its model. With the switch false the model
runs the old rule. Every switch was turned off once, and the checker failed each
time. These runs are part of ``make model``. The first five rows are seeded
from the design review, the next five from the second review of the plan, and
the rest were found while the models were written. Counterexamples are given in
the model's own terms (A, B, C are connections).

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 14

   * - Switch
     - Counterexample with the rule removed
     - Failed property
     - Testbench run
   * - ``FIX_COUNT``
     - A, B and C open windows. C's miss evicts A with one descriptor. A's
       acknowledgment misses, the refetch counts A's window as on chip, and the
       bank row holds another connection's descriptor.
     - ownership and data
     - test=miss_evict, test=review_cases
   * - ``FIX_READ_ORDER``
     - A is evicted and its record write is still in flight. An acknowledgment
       for A misses and the record read returns memory without the record.
     - refetch found no record
     - test=spill_order, test=miss_evict
   * - ``FIX_TABLE_WALK``
     - A is evicted with an open window on plane 0, then plane 0 drops. The
       walk looks only at slots, and A's window is never replayed.
     - replay complete
     - test=failover_evicted
   * - ``FIX_GEOMETRY``
     - A has a spilled descriptor in its ring. The geometry changes under the
       live window (as a ring reset did), and the descriptor is lost.
     - ownership and data
     - test=ring_reset
   * - ``FIX_RESET``
     - A opens a window, then the core resets. A's slot stays valid with the
       forgotten window.
     - forgotten connections
     - test=core_reset
   * - ``FIX_TABLE_REUSE``
     - A is in the table and both ways hold open windows. A's acknowledgment
       misses, every victim is open and the table is full, so the miss waits
       for a window to close. The held acknowledgment port is the only way to
       close one.
     - deadlock (acknowledgment port)
     - test=miss_evict, test=review_cases
   * - ``FIX_CHAIN``
     - A's job has read its state when a post of A names the down plane. No
       second job follows, and that post is never replayed.
     - replay complete
     - test=failover
   * - ``FIX_RESTART``
     - A's job runs to plane 1 and plane 1 drops. The job keeps waiting for
       plane 1, which never rises in this size, while plane 0 is up.
     - deadlock (jobs finish)
     - test=drop_under_load, test=failover
   * - ``FIX_HOLD``
     - A's job reads its state with one descriptor on chip, then a post of A
       overflows before any host read is issued. The spill rewrites the bank
       row, and the copy sends the new descriptor in place of the old one.
     - order (wrong descriptor)
     - test=failover, test=review_cases
   * - ``FIX_START``
     - A sends start posts to its open window. The on-chip count survives the
       start, and the next post spills a row of the abandoned window, a write
       that the block had not reserved room for.
     - unexpected spill (write table full)
     - test=workload, test=review_cases
   * - ``FIX_ACK_DURING_FETCH``
     - A post of A misses and A's entry is taken by the handler. An
       acknowledgment of A arrives during the fetch and is dropped as unknown.
     - acknowledgment dropped
     - test=miss_evict
   * - ``FIX_WALK_BUSY``
     - A's job runs to plane 1 when a post of A on plane 0 is accepted, then
       plane 0 drops. The walk skips the busy slot, and the post is never
       replayed.
     - replay complete
     - test=drop_under_load
   * - ``FIX_DISCARD_HEAD``
     - A's job ends at PSN 0. Acknowledgments then cover a later post, and the
       base moves past the end. The compare with the end PSN wraps, and the
       row of acknowledged PSN 7 is sent, by then holding PSN 0's descriptor.
     - order (wrong descriptor)
     - test=failover_acks
   * - ``FIX_START_NO_FETCH``
     - A is evicted with an open window and the core resets. A start post of A
       misses, and the refetch installs A's old window from its record.
     - forgotten connections
     - test=core_reset
   * - ``FIX_PLANE_MOVE``
     - A posts PSN 7 on plane 0, then PSN 0 on plane 1. Plane 0 drops, and
       the walk looks for slots on plane 0 only. PSN 7 is lost.
     - replay complete
     - test=failover, test=random
   * - ``FIX_CHAIN_BASE``
     - A's first job sends PSN 7 on plane 1, and a post on plane 0 chains a
       second job from PSN 0. Plane 1 drops after the first job ends. PSN 7 is
       never replayed.
     - replay complete
     - test=failover
   * - ``FIX_VALID_FORWARD``
     - A post of the victim passes the tag compare with the valid bit read in
       stage 2, after the handler has spilled the victim, and writes a slot
       that now belongs to the requester (DR2 in the pipeline).
     - victim
     - test=miss_evict
   * - ``FIX_TAG_FORWARD``
     - An operation reads the tags before an install and compares after it,
       and hits the way with the old tag. It computes on the new connection's
       state.
     - newest value
     - test=miss_evict
   * - ``FIX_FORWARD_5``
     - Two posts of A in consecutive cycles. The second reads the array
       before the first writes it.
     - newest value
     - test=workload, test=random
   * - ``FIX_FORWARD_6``
     - Posts of A two cycles apart. The second reads the array in the cycle
       in which the first writes it, and gets the old value.
     - newest value
     - test=workload, test=random
   * - ``FIX_DRAIN``
     - A post of the victim is in stage 4 when the miss starts. The handler
       spills at once, and the post's state write lands after the requester is
       installed (DR2 in the pipeline).
     - victim
     - test=miss_evict, test=review_cases
   * - ``FIX_BANK_HOLD``
     - Posts to one bank while reads hold its port. The buffer is full when
       the next post reaches stage 6.
     - write buffer
     - test=backpressure
   * - ``FIX_PORT_ORDER``
     - A post of C misses, the next post of C passes stage 3 right after the
       install and overtakes it.
     - descriptor not lost
     - test=miss_evict

Results
-------

``make model`` was run on this machine with two threads. Every check ended with
"No error found", and all 23 fault runs failed as expected, each within
41 s. The sizes and times are in the tables above. The whole target took 13.6
minutes, most of it in compiling a verifier for each of the 28 runs.

Not checked: the models run at the reduced sizes above, so a fault that needs
more than seven sender offers, three connections or two ways is outside them.
The testbench runs named above are written from this document and had not been
run against RTL when the models were checked.
