Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below comes with the case that fails under the plan as it stood. Every
fix is part of the specification. Where a finding is covered by a testbench
run, the run is named as the testbench names it. Layout findings are covered by
timing runs on the routed block.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Connection A, with 20 descriptors outstanding, is evicted and later
       fetched back into a slot last used by B. From base and head alone the
       window looks full, so A's next post spills B's descriptor into A's ring
       over a good copy, and a failover of A would send B's entries.
     - high
     - Slot state holds an on-chip count, set to 0 at a refetch. Posts spill
       only at 8, acknowledgments cap it, and spill and failover split host and
       chip at head minus count.
     - ``test=miss_evict``, ``test=failover_evicted``
   * - DR2
     - An acknowledgment miss picks V as victim. While the miss is handled, a
       post for V hits and moves its head after V's record was written. The
       slot then goes to the new connection and V's newest descriptor is lost.
     - high
     - The victim's valid bit clears when it is chosen and is forwarded to
       stage 3. Operations past stage 3 complete before the window and record
       are read, later ones miss and fetch the record after its write response.
     - ``test=miss_evict``, the pipeline model
   * - DR3
     - Connection A on plane 1 is evicted with ten descriptors outstanding, and
       then plane 1 drops. The walk sees only the 256 slots, so A is never
       replayed. About 50 connections are non-resident at 256 active. A drop
       during a refetch fails the same way.
     - high
     - A 64-entry evicted-window table. The walk covers it and fetches each
       entry back as a job, a fetch whose plane is down starts a job, victims
       prefer closed windows, and a full table makes such a miss wait.
     - ``test=failover_evicted``, ``test=review_cases`` (full table)
   * - DR4
     - The rings run at 256 entries and ``ring_rst_n`` pulses alone. The
       register defaults reach the core, and the next spills and record writes
       land at the default bases, in memory the block does not own.
     - high
     - The core keeps its own geometry copy, which a ring reset leaves alone. A
       commit is taken only while no slot is valid and no AXI transfer is open,
       and is otherwise refused and flagged.
     - ``test=ring_reset``
   * - DR5
     - ``rst_n`` falls after two of four beats of a spill burst, with two reads
       owed. The first record write after reset is taken as the old burst's
       third beat, and a later walk replays slots whose valid bits survived in
       the arrays.
     - high
     - Slot valid bits live in flops that the core reset clears. The AXI fabric
       port is reset with ``rst_n``, and so is the testbench's memory model.
     - ``test=core_reset``
   * - DR6
     - All five ports are valid in every cycle, as in the workload, and plane 1
       drops. The walk ran only in cycles with no operation waiting, so no
       window was replayed while the traffic lasted.
     - high
     - The walk reads the slot summary flops and takes no pipeline cycle. Job
       starts have a guaranteed arbiter turn in every eight cycles.
     - ``test=drop_under_load`` (first reissue within 256 cycles plus the fill
       latency)
   * - DR7
     - With bank ``(p + slot) mod 8``, slot 1 holding PSNs 2 to 9 puts PSN 9
       and PSN 2 in one bank pair. An overflow spill of PSN 2 writes PSN 9 to
       ring index 2, and an odd slot's window cannot be spilled as beats.
     - medium
     - Even PSNs in even banks, with bank ``(p + 2*slot) mod 8``, since refined
       by SR3.
     - ``test=spill_order``
   * - DR8
     - Windows of 2 spilled and 8 on-chip descriptors at ``REISSUE_DEPTH`` 2.
       The single window register sends four beats to one plane queue that
       drains one a cycle, so each job holds it for 7 cycles and failover
       reaches about 1,430 descriptors per 1,000 cycles against 1,900.
     - medium
     - Every reissued descriptor passes through the staging buffers. The
       on-chip window is copied there as four rows in the two-job interleave,
       and a post that would overflow a busy slot waits for the copy.
     - ``test=failover``, and the depth sweep at 2, 4 and 6 with windows of 10
       and 16 descriptors, a script outside the testbench since the testbench
       may not override parameters
   * - DR9
     - One post a cycle to full windows puts an overflow spill on the window
       register and read bus in every cycle. A plane drop then halves either
       the posts or the failover.
     - medium
     - Overflow spills leave through a 128-bit select on the bank outputs
       straight into the spill queue. Only whole-window reads use the window
       register.
     - ``test=failover`` with one post a cycle to full windows, both figures
       recorded
   * - DR10
     - An AXI output keeps 1,250 - 680 - 35 = 535 ps. Flop clock-to-output at
       SS (about 120 ps) leaves 385 ps of insertion, and three buffer levels
       and a gate already take 313 to 427 ps.
     - medium
     - Port registers on a shallow branch with its own gate near the root,
       with an insertion target of 300 ps at SS.
     - post-CTS timing at SS on every output port, with insertion reported at
       the port registers
   * - DR11
     - A 50 ps macro clock lead at SS shrinks to about 27 ps at FF. Hold needs
       55 ps plus 8 ps uncertainty, the flop path gives about 84 ps and 5% OCV
       on the two branches takes 20 ps, so about 1 ps is left across 2,200
       macro input pins.
     - medium
     - The lead is specified at FF, at least 45 ps there (about 85 ps at SS).
     - hold at FF after CTS on every macro input pin, with the lead reported
       per macro at both corners

Second review
-------------

The plan with the fixes above was reviewed again. The cases below are those
that the first round left open.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - A, B, C and D share a set, are on plane 0 and are acknowledged on port
       0. A is evicted while B, C and D stay open, and the table is full. An
       acknowledgment for A misses and must wait for a window of the set to
       close, but the acknowledgments that would close them queue behind it on
       port 0. The miss handler serves only the waiting miss, so every other
       port that misses stops as well. An acknowledgment for a connection that
       was never posted also evicts a live one.
     - high
     - A victim enters the table when its valid bit clears, taking over the
       requester's entry if it has one. An acknowledgment with neither slot nor
       entry is dropped without a slot (ACK_UNKNOWN). A miss that must wait is
       set aside and retried, and never blocks another miss.
     - ``test=miss_evict``, ``test=review_cases``
   * - SR2
     - Plane 1 drops and the walk moves A to plane 2. The engine has not yet
       heard of the drop and posts PSN 40 for A on plane 1. The plan sets A's
       plane back to 1 and starts nothing, so PSN 40 is never sent on a live
       plane. If A's job is already running, PSN 40 lies past its end and is
       left out as well.
     - high
     - A post accepted for a connection whose plane is down starts a job. If
       the slot's job is running, a further job follows from that job's end PSN
       when it ends.
     - ``test=failover_acks``, ``test=review_cases``
   * - SR3
     - ``(p + 2*slot) mod 8`` reduces to ``(p + 2*way) mod 8``. Connections in
       way 0 of different sets that post the same PSN in turn all use one bank.
       At one post a cycle into full windows that bank reads in every cycle,
       its two-entry write buffer is full after two posts, and the third write
       has nowhere to go.
     - high
     - Bank ``(p + 2*(set + way)) mod 8``, which spreads such connections over
       the four pairs. A post whose bank's write buffer cannot take its write
       holds the pipeline behind it until the buffer has room.
     - ``test=spill_order``, ``test=backpressure``
   * - SR4
     - Plane 1 drops and job J moves A to plane 2. Plane 2 drops in the middle
       of J. Its rows keep going to a queue that no longer drains, which stalls
       the staging buffer and the other job with it, and the walk for plane 2
       passes over A because it is busy. With every plane down, the plane
       choice has no candidate.
     - high
     - J's rows are flushed from the staging buffers and from the plane's
       queue, and J restarts from the current base on another plane. With no
       plane up, jobs stay pending until a plane rises.
     - ``test=review_cases``, ``test=random``
   * - SR5
     - A job for A reads base 100, head 116 and count 8, so it will copy 108 to
       115 from the banks. Before its host reads go out, A posts 116 at
       count 8. PSN 108 is spilled to the ring and 116 is written over it in
       its bank. The job reads 100 to 107 from the host and copies 116 in place
       of 108, so 108 is never replayed.
     - high
     - Until the job reserves its rows, such a post spills and the job's split
       moves past the spilled PSN, so the job reads 108 from the host. From
       then on the post is held until the on-chip copy is done.
     - ``test=failover_acks``, ``test=review_cases``
   * - SR6
     - A connection opens at a random initial PSN and posts it. Its record is
       empty, so its head reads as 0 and the post fails the ``PSN == head``
       check, for which the plan gives no outcome. A connection reopened after
       an error keeps its stale base and head the same way.
     - high
     - Post bit 154 is a start bit. It sets ``base = head = PSN`` and count 0
       before the post, on a hit or a miss. Any other post with PSN != head is
       dropped and counted in POST_MISMATCH.
     - ``test=workload``, ``test=review_cases``

Review of the failover sequencer
--------------------------------

The sequencer with many jobs in flight replaced the one-job sequencer after the
failover goal was missed. Its specification sections (failover, throughput,
reissue queue depth, memories and size) were reviewed before its RTL was
integrated, from the requirements and the specification alone, by working the
cases below through the written rules. The RTL was started from the same
sections while the review ran, and each finding was then answered in both.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FR1
     - A job reads base 200, head 210, count 8. A post of 210 that owes a job
       spills 202. The chained job reads from 210 (the first job's end),
       split 203, end 211, so its on-chip part resends 203 to 209 and its
       host part wraps to almost 2^24 descriptors.
     - high
     - When ``head - count`` lies before ``from``, the split is ``from``: the
       host part is empty and the on-chip part is ``[from, end)``.
     - ``test=failover_acks``, ``test=spill_order`` (chained jobs)
   * - FR2
     - A post of 210 on plane 2 is accepted after a job's state read, and the
       job then takes plane 3. The rule that the job's plane overrides the
       post's loses 210 when plane 2 drops. Also: a job sends 200 to 209 on
       plane 1 and ends, a post moves the connection to plane 2, and plane 1
       drops before 200 to 209 are acknowledged.
     - high
     - First case: a post since the state read that names another plane than
       the job's chains a further job, so the connection ends on one plane.
       Second case: answered by the plane mask of the crossbar review (FX2),
       which the walk selects on.
     - ``test=review_cases`` (``plane_rise``), ``test=backpressure``
       (``jobs_in_flight``), section ``plane_move``
   * - FR3
     - A chained job takes plane 2 after the job before it sent 200 to 209 on
       plane 1. Plane 1 then drops, the chained job is not on it and the walk
       skips the busy slot, so 200 to 209 are lost.
     - high
     - A chained entry keeps the plane of the job before until it takes its
       own, prefers it while it is up, and dies and restarts from the base
       with a drop of it.
     - ``test=spill_order``, assertion that no two live entries hold one slot
   * - FR4
     - A post held for a job's copy never re-enters when the job dies before
       the copy, since a dead entry's copy is skipped.
     - high
     - The hold is judged again at every replay of the post from the live
       entries of the slot only, so a dead or ended entry releases it.
     - ``test=ring_reset`` (``post_hold``), ``test=drop_under_load``
   * - FR5
     - A window of 200 descriptors is placed only after most of its own rows
       are read, so a post held for its copy waits most of the job. A
       refetched window with nothing on chip holds its ninth post needlessly.
     - medium
     - Answered by the rules of the crossbar review (FX1): no post is held for
       a job. Before the job reserves its rows its split moves past the
       spilled PSN; after that the job is cut there and a rest job follows.
       The post port's hold is bounded, also with no plane up.
     - ``test=ring_reset`` (``post_hold``, longest hold measured), section
       ``post_overwrite``
   * - FR6
     - Rows read before a drop return credits after the credits were reset,
       so a plane ends with more credits than its queue holds.
     - high
     - Rows of a dead job return no credit and are not written into the
       queue. Assertion: credits never exceed ``REISSUE_DEPTH + 1``.
     - ``test=backpressure`` (``jobs_in_flight``), assertion
   * - FR7
     - The window register is reloaded under an early copy whose last beat
       waits for a buffer, so another connection's descriptor is sent.
     - high
     - Copies write their own buffer, which has no other writer, and the next
       window read goes out only when the remaining rows cannot be overtaken.
       Assertion on a reload with rows still in the register.
     - assertion in every run
   * - FR8
     - A job whose window was acknowledged before its state read has no rows
       and never ends, which blocks its lane.
     - high
     - A placed job with no rows ends when it reaches the head of its lane.
     - ``test=spill_order``, ``test=random``
   * - FR9
     - Windows with odd bases need more rows than their descriptors, which
       caps the rate below the goal.
     - medium
     - Rows are packed per part: read data joins the high half of one beat to
       the low half of the next, and the read bus selects any two
       consecutive banks.
     - ``test=failover`` (624 rows for 1,248 descriptors)
   * - FR10
     - The depth table promises 1,600 at ``REISSUE_DEPTH`` 2, but a row needs
       both of its credits at once.
     - low
     - The table gives measured figures of a depth sweep.
     - depth sweep (runs/failover_jobs.rst)
   * - FR11
     - The staging-buffer access estimate of 1.3 a cycle cannot hold with the
       direct copies that the window register allows.
     - low
     - Replaced by the measured access counts of the failover run.
     - ``test=failover``
   * - FR12
     - The size section still derived the die from 50,000 cells.
     - medium
     - The size section gives the synthesized cells of this RTL and the die at
       54% from them.
     - floorplan check

The review also named nine points on which two implementers could build
different behaviour. Each is now settled in the specification: a post right
behind a state read is held (the hazard covers an entry from its state-read
grant), dead entries take no post updates, a start post to a pending slot
replays the new window, host reads follow the reservation of their pieces, a
chained job keeps the plane of the job before while it is up, a start post to
a slot with a follow bit leaves the follow bit and its job starts from the
base, the job-entry latency limit is 68 cycles in both places, and the rebased
flag is defined. Stale context records after a core reset are a rule of the
interface note and are not changed here.

The protocol models, extended to several jobs in flight, found six more cases
(FIX_WALK_ENDED, FIX_PLAN_MOVE, FIX_POST_DOWN, FIX_END_SKIP, FIX_SETUP_SNOOP,
FIX_VICTIM_BUSY in *Protocol models*). Their rules and the testbench sections
that answer them are listed there.

Review of the failover crossbar
-------------------------------

Release 1.0 sent every reissued descriptor through the staging buffers (the fix
of DR8), which put each on-chip row through single-port buffer 1 twice and
capped the failover run at about 1,610 descriptors per 1,000 cycles. The
revised plan sends on-chip descriptors from the banks over the read crossbar,
one per plane per cycle, and keeps host rows alone in the two buffers, used
alternately. It was reviewed from the requirements and the revised plan before
its specification was written. The window copies, and with them the rules
behind FR4 and FR7, are gone.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FX1
     - Slot S at base 1000, head 1016, count 8, and its job has issued its
       host read when post 1016 arrives. Held until 1008 to 1015 leave over
       the crossbar, the post waits 60 to 100 cycles, without bound while the
       plane's ready is low. With about 15 jobs in that phase, one post in 17
       is held and posts fall from about 820 to under 300 per 1,000 cycles.
     - high
     - No post is held for a job. Before the job reserves its rows its split
       moves past the spilled PSN. After that, when the crossbar has not read
       the spilled PSN, the job is cut there and a rest job reads it back
       behind the spill. The hold is derived from the write buffers, the spill
       queue and misses, also with no plane up.
     - section ``post_overwrite``, ``failover_posts_per_kcycle`` and the
       longest post hold
   * - FX2
     - Slot s at base 500, head 512, all sent on plane 1. Posts 512 and 513
       name plane 2. Plane 1 drops with 500 to 511 unacknowledged, and the
       walk of plane 1 skips s, so they are never replayed. Keeping the old
       plane would miss 512 and 513 instead.
     - high
     - A 4-bit plane mask in the slot summary, the evicted-window table and
       the context record, set by a post and by a job's first descriptor,
       cleared when the window empties and by a drop after its walk. The walk
       selects on the dropped plane's bit.
     - section ``plane_move``, also with the connection evicted in between
   * - FX3
     - An on-chip descriptor holds its credit about six cycles (bank read,
       channel register, select register, queue, port register). Five
       credits at depth 4 carry at most 0.83 a plane a cycle against about
       0.74 of load, and 16 job entries bound the read latency at about 74
       cycles rather than the 128 staging rows.
     - medium
     - The credit loop (6 cycles from decision to reuse) and
       ``REISSUE_DEPTH`` 5 are derived together. The latency bound is the
       smaller of the staging-row and job-entry bounds, 74 cycles for the
       failover run's windows.
     - depth sweep at 4, 5 and 6, and the failover figure at the model's
       latency and at the bound (``failover_latency``)
   * - FX4
     - The walk gives 96 slots planes 1, 2 and 3 in turn, and plane 3's ready
       goes low for 1,000 cycles. Its jobs keep their entries, and every third
       freed entry goes to another plane-3 job, so after about 30 jobs all 16
       entries wait on plane 3.
     - medium
     - A job takes its plane at the head of its lane, skipping the planes of
       the other lanes' head jobs, and placement puts a job in the lane with
       the fewest host rows reserved.
     - section ``ready_low``: the other planes keep their rate
