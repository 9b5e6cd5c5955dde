Protocol models
===============

The failover replay, the miss and eviction path and the ordering of spills and
fills are the protocol of the descriptor cache. We checked them with three Murphi
models before the RTL of those units was written. The message model
(``model/murphi/rdc_messages.m``) follows windows, misses, host memory and
failover jobs one message at a time. The pipeline model
(``model/murphi/rdc_pipeline.m``) follows the shared operation pipeline one
clock cycle at a time, with its tables, forwarding paths and the miss handler.
The crossbar model (``model/murphi/rdc_crossbar.m``) follows the on-chip part
of failover jobs over the bank read crossbar, the posts that overwrite it and
the plane mask. All three are checked with rumur (Debian package ``rumur``), whose C output is
compiled with ``cc -O2 -mcx16 -pthread``. The models follow the failover
sequencer with several jobs in flight, as the Failover section of the
specification describes it.

Every rule that the models had to decide is listed under `Rules for the
specification`_, and every counterexample that they produced is listed with the
testbench run that covers it.

Message model
-------------

The model has one set of two ways, two planes, three connections, PSNs modulo 8,
a host ring of two descriptors per connection, one on-chip descriptor per slot,
one evicted-window table entry, two outstanding AXI writes, two job entries and
two lanes. Connections are a scalarset, so symmetric states are merged. Two
entries are the fewest in which a dead job and its restart, or the jobs of both
ways, are in flight at once, and two lanes let two jobs send on two planes.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Slots
     - summary bits (valid, pending), connection, base, head, on-chip count,
       plane, bank row; a slot is busy while it is pending or an entry names it
   * - Evicted-window table
     - connection, plane, failover mark
   * - Miss handler
     - victim way, requester, source (post, acknowledgment or walk), start and
       failover marks, plane of the requester's table entry
   * - Job entries
     - in use, slot, lane, plane and planed bit,
       first, split and end PSN, next host read and next send, copied, dead,
       ended, follow and posted bits, post plane, staging rows
   * - Lanes
     - the entries of each lane in placement order
   * - AXI
     - ring and record writes in issue order, each completing at any later
       step; reads return memory at their issue
   * - Host memory
     - rings and context records
   * - Sender
     - one post register with its down bit and one acknowledgment register,
       plane status

The messages are: post (with or without start), acknowledgment, miss with its
victim choice, eviction with window spill and record write, refetch with record
fetch, overflow spill, plane drop and rise, a pending slot taking a job entry
and reading its state, host reads into the staging rows, on-chip copy, the job
at a lane head taking a plane, replay on the reissue port with discard of
acknowledged rows, a dead or ended job leaving its lane unsent, chained job,
write completion, core reset and geometry commit. The entry and its state read
are one step, since a post applied between the two is covered either way, and
the job goes to the lane with the fewest jobs. The copy is taken early when a
post waits for it, and otherwise directly when the lane reaches the job's
on-chip part.

A message that a state does not expect stops the check: a refetch of an
acknowledgment or walk that finds no record, a spill that finds the write table
full, a replay without a job and a replay row that was never filled are
errors.

A ghost copy of each window (base, head, plane, the plane that last carried each
unacknowledged PSN, and the oldest PSN that still owes a replay) is kept beside
the block's state and is updated where the specification says the operation
takes effect. A PSN owes a replay when it was sent on a plane that then dropped,
when its post's plane was down at any sample from the transfer to the
application, or when the job that was to send it died.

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
     - when no slot is busy and no failover mark or miss is pending, no open
       window still has a PSN that owes a replay
   * - order
     - assertion at replay
     - a live job sends its window in PSN order, each unacknowledged PSN exactly
       once, and skips only acknowledged PSNs, also at its end. A dead or ended
       job sends nothing
   * - deadlock
     - liveness
     - from every state, a state is reachable in which the post port is empty,
       the acknowledgment port is empty, and no slot is busy

In ``messages_two_drops`` the model also carries cover properties, each of
which must be reached once or the check fails: a core reset with a job in
flight, a post whose plane was down at its transfer and up at its application,
a post past the end of a job, an acknowledgment during a fill, no plane up with
a job in flight, jobs of both ways in flight, a dead job and its restart, a post
held for a job's copy, an ended job in its lane, and a job to be followed by
another. The other sizes set ``COVERS`` false, which makes them trivially met.
The verifier counts a cover that is never reached as an error, and the fault
run ``fault_covers`` (three offers, one drop, covers on) must fail on it.

Rumur's liveness property means that such a state can always be reached (AG EF),
not that every fair path reaches it. A dropped plane may rise again, so "when
planes are up" is part of the reachable future. One configuration lets only
plane 0 rise, so a job that waits for a dead plane is seen as a deadlock.

The sender is bounded so that the check ends. A run offers a fixed number of
posts and acknowledgments, a fixed number of plane drops and one core reset or
geometry commit. Every size has two job entries and two lanes. The model is
checked in four sizes, with the states and times of the ``make model`` run
recorded under `Results`_:

.. list-table:: Message model sizes
   :header-rows: 1

   * - Run
     - Offers
     - Drops
     - Planes that rise
     - States
     - Time (3 threads)
   * - ``messages_one_drop``
     - 4
     - 1
     - both
     - 2,639,285
     - 156 s
   * - ``messages_two_drops``
     - 3
     - 2
     - both
     - 1,523,694
     - 83 s
   * - ``messages_no_drop``
     - 7
     - 0
     - both
     - 1,708,218
     - 81 s
   * - ``messages_one_rising``
     - 3
     - 2
     - plane 0
     - 663,883
     - 34 s

Two drops with two planes cover the case of no plane up. The unbounded model
with three connections did not finish in five minutes (over 12 million states),
and five offers with two drops did not either, which is why the offers and
drops are split over the sizes above. A first version of the sequencer in this
model, with the copy taken at any time after the state read and the entry and
its state read as two steps, explored 5,199,221 states for
``messages_one_drop`` in 639 s on one thread. Taking the copy only where the
specification needs it (below) and the entry and state read in one step halved
that.

What the message model leaves out:

- bursts, beats, strobes, the 4 KB rule and the split at the end of a ring;
  each descriptor and record is one write or read
- ring sizes above two and more than one on-chip descriptor per slot, so the
  on-chip window is never copied as several rows
- rows as pairs of PSNs, the staging regions and their row reservation, the
  alternation of the staging buffers, the burst queue, credits and the reissue
  queues; each entry has staging rows of its own, and a row leaves straight
  from them to the port
- the third lane, the round-robin plane choice and the choice of the lane by
  rows; a job at a lane head may take any plane that is up, and a job goes to
  the lane with the fewest jobs
- the copy selector's order among jobs and the window register's occupancy;
  a copy is taken at once for a job with a held post, or when its lane reaches
  the on-chip part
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
in a run. The failover sequencer is a third requester with two job entries.
An entry takes a slot that is valid and has no job, asks for a state read, and
sends it into the arbiter on a turn that the checker chooses. Each rule firing
of ``cycle`` is one clock edge. Stages follow the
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
   * - Job entries
     - phase (free, read, wait, setup, ranged), slot, connection, base as
       snooped from the state write port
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
- a state read skips the tag compare, reads the slot at stage 4 with the same
  forwarding as any operation, and returns its result at stage 6 without a
  write. The entry is set up in the next cycle and takes the state write of
  that cycle, and from then on every state write to its slot
- a slot with a job entry is not chosen as a victim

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
   * - job base
     - assertion every cycle
     - a set-up entry holds its slot's current base, and a state read returns
       the window of the connection that the entry was started for
   * - windows kept
     - invariant
     - with the pipeline empty, every window is in its slot or in its record
       and equals the computed window
   * - deadlock
     - liveness
     - both ports and park queues empty again, and the write buffers drain

The model is checked in two sizes:

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Run
     - Port operations
     - Job starts
     - States
     - Time (3 threads)
   * - ``pipeline``
     - 6
     - 0
     - 1,378,948
     - 125 s
   * - ``pipeline_jobs``
     - 3
     - 2
     - 332,273
     - 18 s

Six operations with two job starts did not finish: the first try ran past
4.4 million states with 1.5 million still queued before it was stopped. Three
operations are enough for a post, an acknowledgment and a miss to meet two
state reads. Rumur's deadlock check is turned off in both models because a
bounded sender always ends in a state without moves. The liveness properties
take its place.

What the pipeline model leaves out: the sequencer's rows, copies and the
window read's gap (the message model has the rows and copies), the AXI engine
and its ordering (in the message model), the on-chip count and overflow
spills, descriptor contents in the banks (only the buffer fill), and
acknowledgments other than the newest PSN of a connection.

Crossbar model
--------------

The third model (``model/murphi/rdc_crossbar.m``) checks the failover rules
that send the on-chip part of a job from the banks over the read crossbar. It
follows one connection in one slot, with PSNs modulo 16, a host ring of four
descriptors, an on-chip window of two, two planes (three in one size), two
outstanding AXI writes, two job entries and one lane. Two on-chip entries are
the fewest with which a post can cut a job inside its on-chip part and a rest
job can have both a host part and an on-chip part. The run starts with a window
of three descriptors posted on plane 0 (PSNs 14, 15 and 0, with 14 in the ring
and 15 and 0 on chip), and the sender then offers posts on any plane,
acknowledgments, plane drops and rises, and an eviction of the connection,
which stands for another connection's miss on the set.

.. list-table::
   :header-rows: 1

   * - Part
     - Contents
   * - Slot
     - valid, base, head, on-chip count, plane, plane mask, pending, bank rows
   * - Evicted-window table and record
     - one entry with plane, mask and failover mark; the record with base,
       head, plane and mask
   * - Job entries
     - range (first, split, end), rows reserved, next host read and next send,
       one crossbar read in flight with its word, dead and follow bits, the
       plane of the last post since the state read, the rest bit with the cut
       PSN and the old end, and the end of the chain
   * - AXI
     - ring writes in issue order, each completing at any later step
   * - Ghost
     - base, head, the plane that last carried each unacknowledged PSN, the
       oldest PSN that owes a replay, and the next and end PSN of the live job

The model follows the rules as follows:

- The job's host part is read from the ring into staging rows and sent first.
  The on-chip part follows in PSN order over the crossbar, one read in flight.
  The read takes the word of the bank row when it is granted.
- A post at count 2 spills PSN ``x = PSN - 2`` to the ring and writes its own
  descriptor into the same bank row. Before the job has reserved its rows the
  split moves past ``x``. After that, when ``x`` lies between the crossbar
  pointer (counting a read granted in the same step) and the end, the end is cut
  back to ``x`` and the entry keeps the old end. When the job is done the entry
  chains a rest job from ``x`` to the old end, which reads the state again and
  splits at ``head - count``. A follow bit takes precedence and chains a job
  from the base to the head.
- The post port waits only for room in the write table, never for a job.
- The mask is set by a post (its plane) and by a job taking its plane, cleared
  when an acknowledgment empties the window, and bit ``d`` is cleared after the
  walk of a drop of ``d``. Eviction writes it into the record and the table
  entry, and a refetch takes it from the table entry. A refetch whose mask names
  a down plane makes the slot pending and clears those bits.
- A drop of ``d`` marks an idle open slot whose mask has bit ``d`` and gives a
  refetch to a table entry whose mask has bit ``d``. A job on ``d`` dies and
  restarts from the base. Any other live job whose slot mask has bit ``d`` gets
  the follow bit (rule 27).

.. list-table:: Properties of the crossbar model
   :header-rows: 1

   * - Property
     - Kind
     - Meaning
   * - ownership and data
     - invariant
     - every unacknowledged PSN is in its bank row when it lies in
       ``[head - count, head)`` and in the ring (memory or a write in flight)
       otherwise, and the slot or the record agrees with the ghost window
   * - evicted windows
     - invariant
     - an evicted open window has its table entry
   * - replay complete
     - invariant
     - with the slot resident and not busy, no PSN owes a replay
   * - order and data
     - assertion at each send
     - a job sends in PSN order inside its current end, skips only
       acknowledged PSNs, and sends the descriptor of that PSN, never a bank
       word that a post has overwritten; at its end no unacknowledged PSN of its
       range is left
   * - chain ends
     - assertion at each cut and rest job
     - each cut of a chain lies after the cut before it and before the chain's
       first end, and a rest job never runs past that end, so a chain has at
       most as many jobs as its first range has PSNs
   * - deadlock
     - liveness
     - a state with the slot resident and not busy can always be reached

``crossbar_two_drops`` and ``crossbar_evict`` carry cover properties: a job cut
by a post, a rest job in flight, a rest job cut again, rest jobs with a host
part and with an on-chip part, a followed job that was cut, a crossbar read in
flight while a post spills, an acknowledgment during a fill, descriptors on two
planes, no plane up (two drops), and an evicted window on two planes (with an
eviction). ``fault_crossbar_covers`` (one offer) must fail on them.

.. list-table:: Crossbar model sizes
   :header-rows: 1

   * - Run
     - Offers
     - Drops
     - Evictions
     - Planes
     - States
     - Time (3 threads)
   * - ``crossbar_one_drop``
     - 4
     - 1
     - 0
     - 2
     - 205,259
     - 6 s
   * - ``crossbar_two_drops``
     - 4
     - 2
     - 0
     - 2
     - 3,312,955
     - 119 s
   * - ``crossbar_evict``
     - 4
     - 1
     - 1
     - 2
     - 472,427
     - 15 s
   * - ``crossbar_three_planes``
     - 3
     - 2
     - 0
     - 3
     - 2,188,234
     - 70 s

Four offers with two drops and an eviction did not finish in five minutes on
one thread, so the eviction size has one drop. The FR2 case with an eviction
needs only one drop (plane 0 drops after the move and the eviction).

What the crossbar model leaves out:

- a second connection and the set's other way; the eviction is a step of its
  own, taken only when the slot is not busy, and the record write is immediate
  (the message model checks the record's write and read order)
- bank numbering, the write buffers, bank access priority, the channel
  registers and the cycle count of the crossbar pipeline; a granted read is one
  step from the grant to the send, and another step may fall between them
- credits, reissue queues, the per-plane crossbar channel and the round-robin
  between lanes; one lane, and a job at its head takes the lowest plane that
  is up
- start posts, core and ring resets, the geometry commit, misses held at the
  ports and the post's down bit between transfer and application (all in the
  message model)
- on-chip windows larger than two and rings larger than four

The message model still sends the on-chip part through a copy and holds an
overflowing post for it, as release 1.0 did. Its eviction, AXI order and reset
checks stand, and the crossbar model replaces its copy and hold for the fourth
failover design.

Running the models
------------------

``make model`` runs both models from ``build/model/`` through
``model/murphi/check_model.sh``. It is not part of CI. ``model-check`` checks
every size, one at a time on ``MODEL_THREADS`` threads (3 by default), and
each must end in "No error found". ``model-faults`` then turns each rule switch
off in its own run and must see the checker fail. These runs go three at a
time on one thread each, because most of them fail within seconds and their
time goes into compiling. A missing rumur, a compiler error, a run past 300 s
or an output that the script cannot read fails the target.

Rules for the specification
---------------------------

Writing the models forced the following decisions. Each one is a rule of the
specification and of the interface note.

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
5. A core reset clears the slot summary, the table, the job entries, the lanes
   and the miss handler (DR5). Every window is forgotten, and each connection is
   opened again with a start post.
6. A victim with an open window enters the table when its valid bit clears and
   takes the requester's entry when the requester has one. A miss that cannot
   find a victim or room is left at its port and tried again, and never holds
   the miss handler.
7. An acknowledgment whose connection is neither resident nor in the table is
   dropped as unknown only while no miss is being handled. While the handler is
   busy it waits like a miss and is judged again afterwards, so an
   acknowledgment of the connection being fetched, which at that time has
   neither slot nor table entry, is applied.
8. A start post that misses does not read the record. Its window is set at the
   install. Otherwise a record left from before a core reset brings back a
   forgotten window, which a drop of its plane would then replay.
9. A start post to a busy slot ends its job. The ended job sends nothing more,
   and its entry leaves its lane unsent when it reaches the head.
10. A replayed descriptor of PSN ``q`` is sent when ``(q - base) mod 2^24 <
    (head - base) mod 2^24`` with the connection's current base and head, and
    is otherwise discarded. Compared with the end PSN, a row is sent again once
    acknowledgments of later posts move the base past the end. Because a job
    starts at the base of its state read (rule 12), the same test can be made
    without the head, as ``(q - from) mod 2^24 >= (base - from) mod 2^24`` for
    the job's first PSN ``from``.
11. A post accepted for a busy slot whose job has read its state, and that owes a
    job, sets the job's follow bit. A drop of the plane of a post accepted since
    the job's state read, other than the plane that the job sends on, sets it
    as well.
12. A chained job starts from the connection's base at its own state read, never
    from the end PSN of the job before. Starting from the end PSN leaves the
    first part of the window on the first job's plane, and a later drop of that
    plane loses it. The descriptors of the first job are then sent twice, once
    by each job.
13. A post that would overflow a slot waits from its job's state read until the
    job's on-chip window is copied, early or direct.
14. When the plane of a job that has taken it drops, the entry is dead. Its
    host reads complete, it sends nothing, its slot goes back to the pending set
    at once, and a new entry restarts from the current base on another plane.
    With no plane up, a pending slot takes no entry and a job at a lane head
    takes no plane.
15. A start post clears the on-chip count.
16. An accepted post that names a plane other than its connection's while the
    window is open owes a job, as a post naming a down plane does: it makes the
    slot pending, or sets the follow bit of a job that has read its state. The
    connection's plane is that of its last accepted post, or the plane that a
    job moved it to. Without this a window is split over two planes and the
    walk of the old plane misses it.
17. In the pipeline, a port whose operation misses parks its later operations
    that reach stage 3 behind it, and parked operations re-enter one at a time.
    The operation re-entering first can miss again and then goes back to the
    front. This keeps the order within a port.
18. A post owes a job when its plane is down at the sample of its transfer, at
    any later sample until it is applied, or at its application. The post
    carries a down bit from the post port register to stage 6.
19. A job that takes its plane at the head of its lane sets its follow bit when
    a post accepted since its state read names another plane.
20. The walk marks a slot on the dropped plane that is held only by dead or
    ended entries, as it marks an idle slot.
21. In the pipeline, a job entry takes the state write of the cycle in which it
    is set up from its state read's result, since that write is newer than the
    read.
22. In the pipeline, a slot with a job entry is never chosen as a victim, so a
    state read always returns the window of the connection the job is for.

Rules 7, 10, 12 and 16 were the rules on which the models and the interface
note differed. Rules 7 and 10 are now stated in the interface note (the
ACK_UNKNOWN rows under Acknowledgment ports and the discard test under
Failover), and the RTL follows them. Rule 18 decides the open point of the post
port, on which the interface note judged the plane only at the application;
note, reference model and RTL follow it. Rule 9 replaces the earlier rule that a
start post waits for the job to end. Rule 19 was in the RTL of release 1.0
and is no longer: the plane mask and rule 27 replace it (design review, SX5),
and the message model, which has no mask, still checks it.

The crossbar model decided the following rules for the fourth failover design,
in which the on-chip part leaves from the banks. They replace rule 13 (the held
post) and the on-chip copy of the message model.

23. A job reads its on-chip part from the banks in PSN order once its host rows
    have left. A post that spills PSN ``x`` of the job's on-chip part is never
    held. Before the job reserves its rows the split moves past ``x``. After
    that, when ``x`` is at or past the job's crossbar pointer and before its
    end, the end is cut back to ``x``. The pointer counts a crossbar read
    granted in the same cycle, because that read is past ``x`` already.
24. A crossbar read takes the word that the bank row, or its write buffer, held
    when the read was granted. A post's write that enters the write buffer
    after the grant must not replace the word of that read, so the buffer
    compare for a granted read is made against entries that were in the buffer
    at the grant.
25. A cut job is followed by a rest job from ``x`` to the old end, chained in
    the same entry. It reads the state again, takes its host part
    ``[x, min(old end, head - count))`` from the ring after the spill's write has
    its response (rule 2), and its on-chip part from the banks. A rest job can
    be cut again. Each cut of a chain lies after the one before and before the
    chain's first end, and the end never grows, so the chain ends. A follow bit
    takes precedence, and its job runs from the base to the head.
26. The plane mask is set by an accepted post (its plane) and by a job taking
    its plane, cleared by a state write that empties the window, and bit ``d``
    is cleared by a drop of ``d`` after the walk. Eviction writes it into the
    table entry and the record, and a refetch takes it back.
27. The walk of a drop of ``d`` marks every idle open slot whose mask has bit
    ``d``, and refetches every table entry whose mask has bit ``d``. A busy slot
    whose live job is on ``d`` has that job die and restart from the base. Every
    other busy slot whose mask has bit ``d`` sets the live job's follow bit.
    The design note's narrower rule (follow only when the plane of the job's
    last post since its state read is ``d``) fails in two ways, shown by
    ``FIX_MASK_BUSY`` and by the run ``fault_rest_posts``.

Two rules are not settled, and model and RTL differ on them:

- Rule 12. The RTL and the interface note chain a job from the end PSN of the
  job before, on that job's plane while it is up. When that plane drops before
  the chained job has taken its own, the chained job starts from the base. This
  answers the case that rule 12 was written for, but the model checks only the
  rule that chains from the base, so the RTL's rule is not model-checked.
- Rule 16. The RTL starts no job when a post names another plane while the
  window is open and no job runs, and the interface note says so. A window
  split over two planes that way is missed by the walk of the old plane, which
  is finding FR2 of the sequencer's review and is listed as open.

Rule 20 is answered differently in the RTL: a post that owes a job to a slot
held by an ended entry sets that entry's follow bit, so the new window runs
only once the ended entry has left.

Counterexamples
---------------

Each rule has a switch at the top of its model. With the switch false the model
runs the old rule. Every switch was turned off once, and the checker failed each
time. These runs are part of ``make model``. The first five rows are seeded
from the design review, the next five from the second review of the plan, and
the rest were found while the models were written. The last six came with the
sequencer's several jobs in flight. Four of them keep rules that the Failover
section of the specification already states, and two (``FIX_PLAN_MOVE`` and
``FIX_WALK_ENDED``) change that section, as does ``FIX_CHAIN_BASE``.
Counterexamples are given in the model's own terms (A, B, C are connections).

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
     - A's job sends PSN 7 on plane 1, and plane 1 drops before the job ends.
       The job is not restarted and ends, and PSN 7 is lost on plane 1. (With
       rows still to send, the job waits for plane 1, which never rises in
       ``messages_one_rising``.)
     - replay complete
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
     - A's job takes plane 1 for PSN 7, and a post of PSN 0 on plane 0 is
       accepted while the window is open. The job sends PSN 7 and ends with
       the slot on plane 0. Plane 1 drops, the walk looks for slots on plane 1
       only, and PSN 7 is lost.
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
   * - ``FIX_POST_DOWN``
     - A start post of A on plane 0 is transferred, plane 0 drops and rises
       again, and the post is applied after a miss with plane 0 up. No job is
       owed, and PSN 7, sent while plane 0 was down, is never replayed.
     - replay complete
     - test=review_cases, section ``plane_rise``
   * - ``FIX_PLAN_MOVE``
     - A's job reads an empty range. A post of A on plane 0 is accepted before
       the job takes plane 1 at its lane head, which moves the slot to plane 1.
       The job ends, plane 0 drops, and the walk misses the post's PSN.
     - replay complete
     - test=failover_acks, section ``post_before_plane``
   * - ``FIX_END_SKIP``
     - A's job has copied its window when a start post of A reopens the window
       at PSN 7. The ended job goes on and sends its old row of PSN 7, which
       passes the discard test in the new window.
     - order (replay without a job)
     - test=failover_acks, sections ``start_during_job`` and
       ``start_during_job_drop``
   * - ``FIX_WALK_ENDED``
     - A start post ends A's job and owes a new one, which runs on plane 0
       while the ended entry still waits in its lane. Plane 0 drops, the walk
       skips A's busy slot, and PSN 7 is lost.
     - replay complete
     - test=failover_acks, section ``start_during_job_drop``
   * - ``FIX_SETUP_SNOOP``
     - A post, the sequencer's state read and an acknowledgment of A enter in
       consecutive cycles. The acknowledgment writes in the cycle after the
       read's result, and an entry that snoops only from the next cycle keeps
       the old base.
     - job base
     - test=failover_acks, section ``ack_at_setup``
   * - ``FIX_VICTIM_BUSY``
     - A job entry for A's way waits for its state read when a miss of C takes
       that way. The read then computes on C's window.
     - newest value
     - test=failover_evicted, section ``victim_vs_job``
   * - ``FIX_SPLIT_MOVE``
     - A's window is PSNs 15 and 0, both on chip, after plane 0 drops. The job
       reads its state, and post 1 spills PSN 15 before the job reserves its
       rows. The split stays, and the crossbar reads PSN 15's bank row, which
       holds PSN 1.
     - order and data (stale bank word)
     - test=ring_reset, section ``post_hold``
   * - ``FIX_CUT``
     - As above, with the rows reserved before post 1. The end is not cut, and
       the crossbar reads PSN 1's descriptor for PSN 15.
     - order and data (stale bank word)
     - test=ring_reset, section ``post_overwrite``; test=spill_order,
       section ``rest_chain``
   * - ``FIX_CUT_POINTER``
     - The crossbar read of PSN 15 is granted when post 1 spills PSN 15. The
       cut ignores the granted read and cuts the end to 15, so the job sends
       PSN 15 past its new end and the rest job sends it again.
     - order (past the end)
     - test=ring_reset, section ``post_overwrite`` (its sweep)
   * - ``FIX_GRANT_DATA``
     - The crossbar read of PSN 15 is granted, then post 1 writes its
       descriptor into the same bank row before the read takes its word. PSN
       15 goes out with PSN 1's descriptor.
     - order and data (stale bank word)
     - test=ring_reset, section ``post_overwrite`` (its sweep)
   * - ``FIX_REST``
     - The job's rows are reserved, post 1 on plane 1 cuts its end to PSN 15,
       and no rest job follows. PSNs 15 and 0 are never replayed.
     - replay complete
     - test=ring_reset, section ``post_overwrite``
   * - ``FIX_REST_END``
     - As above, with the rest job running to the head at its state read. It
       covers post 1, past the end of the job it was cut from, and each post
       can lengthen the chain.
     - chain ends
     - test=spill_order, section ``rest_chain``
   * - ``FIX_READ_ORDER`` (crossbar model)
     - Post 1 spills PSN 15 to the ring, plane 0 drops and the job's host part
       is PSN 15. Its host read passes the spill's write and returns the ring's
       old word.
     - order and data
     - test=spill_order, sections ``write_order`` and ``rest_chain``
   * - ``FIX_MASK``
     - A's window (PSNs 14 to 0) is on plane 0, and post 1 names plane 1.
       Plane 0 drops, the walk selects on the slot's plane (1), and PSNs 14 to
       0 are never replayed (FR2).
     - replay complete
     - test=core_reset, section ``plane_move`` (first step)
   * - ``FIX_MASK_JOB``
     - After an acknowledgment A's window is PSN 0. Plane 0 drops, the job
       sends PSN 0 on plane 1 and does not set bit 1. Plane 1 drops, the mask is
       empty, and PSN 0 is never replayed.
     - replay complete
     - test=core_reset, sections ``second_drop`` and ``plane_move`` (third
       step)
   * - ``FIX_MASK_EVICT``
     - Post 1 names plane 1, then A is evicted with its table entry naming only
       plane 1. Plane 0 drops, the table walk skips the entry, and PSNs 14 to 0
       are never replayed (FR2 with an eviction).
     - replay complete
     - test=core_reset, section ``plane_move`` (second step)
   * - ``FIX_MASK_BUSY``
     - A job with an empty range runs for A. Post 1 names plane 0 and post 2
       plane 1. Plane 0 drops, the job has no plane yet, and the plane of its
       last post is 1, so no follow is set and PSN 1 is never replayed.
     - replay complete
     - test=drop_under_load, section ``busy_two_planes``
   * - ``fault_rest_posts`` (``FIX_MASK_BUSY`` off, every post plane kept)
     - Post 1 on plane 1 cuts A's job to PSN 15. The rest job ends at the old
       end (1), so post 1 is past it, and the rest job's own post planes are
       empty. Plane 1 drops, no follow is set, and PSN 1 is never replayed.
     - replay complete
     - test=spill_order, section ``rest_post_drop``

Results
-------

``make model`` was run on this machine with ``MODEL_THREADS=3``, on a shared
and loaded machine, with the models and ``block/model.mk`` of the commit that
added the cover properties. Every size ended with "No error found", every
cover of ``messages_two_drops`` was reached, and all 29 fault runs failed as
expected, each within 69 s of checking. The whole target took 17 minutes
(1,020 s), of which the six sizes took about 11 minutes and the fault runs the
rest. The sizes and times in the tables above are from this run, and each time
is the checker's own, without compiling the verifier. The run
``fault_covers`` was added afterwards and run on its own: it failed as expected
at 106,723 states on the cover "no plane up with a job in flight".

.. list-table:: Fault runs of that run
   :header-rows: 1

   * - Switch off
     - Size
     - States to the error
     - Failed property
   * - ``FIX_POST_DOWN``
     - ``messages_one_drop``
     - 335
     - replay complete
   * - ``FIX_PLAN_MOVE``
     - ``messages_two_drops``
     - 79,378
     - replay complete
   * - ``FIX_END_SKIP``
     - ``messages_one_drop``
     - 16,943
     - order (replay without a job)
   * - ``FIX_WALK_ENDED``
     - ``messages_two_drops``
     - 9,065
     - replay complete
   * - ``FIX_SETUP_SNOOP``
     - ``pipeline_jobs``
     - 46,386
     - job base
   * - ``FIX_VICTIM_BUSY``
     - ``pipeline_jobs``
     - 86,222
     - newest value

The other 23 switches failed as before, each on the property in its row of the
counterexample table. ``FIX_TABLE_REUSE`` took longest (778,095 states, 69 s),
since a liveness failure is found only after the whole state space is built.

Not checked: the models run at the reduced sizes above, so a fault that needs
more than seven sender offers, three connections, two ways, two job entries or
two lanes is outside them. The row and region level of the sequencer (pairs,
staging regions, credits, the third lane) is left to the testbench. The
testbench runs and sections named above are written from this document, and
none had been run against RTL when the models were checked. The RTL at the
time of this run still judges a post's plane only at its application, chains
from the end PSN and does not treat a plane move as owing a job.

Crossbar model results
~~~~~~~~~~~~~~~~~~~~~~

The four crossbar sizes and the 13 crossbar fault runs were run with
``make -f block/model.mk`` on their own stamps (the sizes on three threads, the
fault runs three at a time on one thread each). Every size ended with "No
error found", every cover of ``crossbar_two_drops`` and ``crossbar_evict`` was
reached, and every fault run failed on the property in its row of the
counterexample table, each within 13 s of checking (``fault_rest_posts``
took longest, 727,452 states). The whole ``make model`` target, with the older
sizes, was not run again after the crossbar model was added.

When the model was checked, its rows named testbench sections that did not
exist. Each row now names a section that drives its sequence at the ports.
Eight of them were already in the testbench, and four were added to existing
runs (``busy_two_planes``, ``rest_post_drop``, ``rest_chain`` and
``second_drop``). Every named section was seen to fail on a scratch copy of the
RTL with the row's rule taken out. The copies, the first messages and the
results are in the test plan, under Crossbar model counterexamples.

Rules that no model checks:

- the bank access priority and the write-buffer drain ahead of crossbar reads
  (the crossbar model has no write buffers and no priority)
- the cycle timing of the crossbar pipeline (c0 to c4), the channel registers
  and their hold while the miss handler owns the window register
- credits, ``REISSUE_DEPTH`` and the per-plane channel with its round-robin
  between lanes
- the late plane choice over planes held by another lane's head job, and the
  placement of a job in the lane with the fewest jobs (FX4)
- the alternation of host rows over the two staging buffers
- the bound on the post port's hold, which the model shows only as the absence
  of any job term in the post's guard
