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
       0.74 of load, and 16 job entries, not the 128 staging rows, bound the
       read latency.
     - medium
     - The credit loop (6 cycles from decision to reuse) and
       ``REISSUE_DEPTH`` 5 are derived together. The latency bound is the
       smaller of the staging-row and job-entry bounds, 70 cycles for the
       failover run's windows (SX9).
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
       the fewest jobs, ties to the fewest host rows reserved. A count of rows
       alone sent jobs without host rows to the stalled lane.
     - section ``ready_low``: the other planes keep their rate

Review of the crossbar specification
------------------------------------

The specification and interface note written for the crossbar structure were
reviewed before its RTL, with each case worked cycle by cycle through the
written rules. Every fix below is now a rule of the specification or the
interface note.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SX1
     - PSN 40 and 48 of slot 9 share bank 6, address 9. The crossbar read of
       40 is granted at cycle 300, and the post of 48 spills 40 and enters
       the write buffer at the end of 301. Judged at capture (302), the read
       takes word 48 and sends it as PSN 40. In reverse, a read of q granted
       at t loses its word when the buffer drains q at t + 1.
     - high
     - The buffer match is judged in the grant cycle, and the matched
       entry's word is captured at c2. A later write never replaces it, and
       a drained entry keeps its data until then. The spill read follows the
       same rule, and two entries of one address give the newer.
     - section ``post_overwrite`` (a post of ``x + 8`` right after the
       crossbar read of ``x``), assertion in the bank array
   * - SX2
     - C in slot 9 has mask {B}. A miss chooses slot 9 at cycle 100, and C's
       post on plane A completes at 101. Plane A drops at 102. The walk skips
       the victim, the victim rule fires only on a drop of plane B, and the
       record and table get {B}, so the post sent on A is never replayed.
     - high
     - The victim keeps its summary mask until its record is written, and
       the record and table entry take it then. A drop of any plane in that
       mask between the choice and the record write sets the entry's refetch
       bit.
     - section ``plane_move`` (evicted variant), section ``victim_drop`` of
       ``test=review_cases``
   * - SX3
     - Job E on plane B is ended by a start post at cycle 500, posts on B
       follow, and B drops at 510. The walk skips the busy slot and sets
       follow, but the dead ended entry is not restarted and the busy bit
       never clears, so the new window is never replayed and the set's
       misses wait for good.
     - high
     - An ended entry whose plane drops frees itself. Its slot goes to the
       pending set when the follow bit is set, and its busy bit clears
       otherwise.
     - section ``start_then_drop`` of ``test=review_cases``
   * - SX4
     - J covers 100 to 117 and is cut at 112 (rest end 118). A start post at
       PSN 5000 ends J and sets rebased. The rest job takes from 5000 and end
       118, a host part of 16,772,334 descriptors.
     - high
     - A start post clears the rest flag and rest end. A job whose from is
       not before its end has no rows and ends at the head of its lane.
     - section ``rest_start`` of ``test=review_cases``
   * - SX5
     - 96 jobs after a drop take planes in turn, and about 2/3 of posts name
       another plane than their job's. Each such post sets follow again, so
       the chains never end, all 16 entries stay held and pending slots
       starve.
     - medium
     - The follow rule for a post that names another plane is deleted. The
       plane mask and the drop rule for busy slots cover such posts.
     - section ``plane_move``, ``test=failover`` (no follow jobs from plane
       changes)
   * - SX6
     - J1 ends at 1,000 while plane B's ready is low. Posts and
       acknowledgments move the base to 1,590 and the head to 1,600. J2
       starts at 1,000, a host part of 592 descriptors (296 rows) over the
       128-row field, all but one row read to be discarded.
     - medium
     - A chained or rest job takes the base as from when the old end lies
       before the base.
     - section ``ready_low`` with acknowledgments, section
       ``chain_behind_base`` of ``test=review_cases``
   * - SX7
     - J has from 100, split 110, end 118. In cycle k placement counts 5 rows
       from 110 while the post of 118 spills 110 and moves the split to 111.
       J is placed with 5 rows for 11 host descriptors, and PSN 110 is sent
       by neither path.
     - medium
     - The split moves only for a spill before the counting cycle. A spill in
       that cycle or later cuts the job.
     - section ``post_overwrite``
   * - SX8
     - The four ways of set 5 are busy and no plane is up. A start post to a
       new QPN of set 5 misses and holds the post port until a plane rises,
       with every post behind it.
     - medium
     - Stated as an unbounded hold while no plane is up, in the interface
       note and under post port holds. A known limit, not fixed.
     - none
   * - SX9
     - 16 x 13 / (74 + 35) = 1.908 a cycle in steady state, and the span loss
       of the failover run brings the figure to about 1,780 at 74 cycles.
       The job life leaves out the wait behind the lane's head job.
     - medium
     - The bound is taken from the cycle model (1,878 at 74 cycles at depth
       5, the goal held at 72). The specification holds the goal up to a
       read latency of 70 cycles.
     - section ``failover_latency`` of ``test=failover``, at 70 cycles
   * - SX10
     - About 12 evicted windows on a dropped plane are refetched one at a
       time, at least ``L`` + 6 cycles each plus an eviction, about 450
       cycles against 270 for the resident part, about 1.6 a cycle. A port
       miss queued behind the refetches waits far longer than one fetch.
     - medium
     - The rate of a drop of evicted windows (about ``L`` + 20 cycles a
       refetch) and the port-miss wait behind refetches in the present miss
       handler are derived. A known limit, outside the failover run.
     - none
   * - SX11
     - About 50,000 placed cells are required. The estimate is 112,500 cells
       in the netlist, release 1.0 placed 130,058, and the die of
       64,750 um2 leaves 5% under the outline goal of 66,300 um2.
     - medium
     - None. The size section gives the figures, and the miss is a pending
       sign-off item.
     - pending row ``placed_cells``
   * - SX12
     - The core reset list leaves out the bank write buffers and the window
       register's hold for beats. A stale buffer entry drains onto a bank
       after reset, and a hold left set stops every crossbar grant.
     - low
     - The core reset empties the write buffers and clears the hold.
     - ``test=core_reset``
   * - SX13
     - On the outline of record the east edge has about 175 um above the
       keep-out, not 143. The bank row leaves room above it, the farthest
       queue lies about 150 to 220 um from the select registers, not 50, and
       the wire count per cut leaves out the spill words and the write data.
     - low
     - Recomputed on 294.192 x 211.680 um: 174.5 um of edge, 29 um left
       between buffers and bank row, c4 up to about 190 um, 1,280 to 1,536
       wires per cut against about 1,300 M6 tracks.
     - global route of the first crossbar layout
   * - SX14
     - An eviction stops the crossbar for "at most four cycles" only when the
       engine takes a beat every cycle. With ``axi_wready`` low, or the write
       channel busy with overflow spills, the channel registers keep the
       window and every plane stalls.
     - low
     - The stop lasts until the write channel takes the window's last beat,
       behind at most 16 overflow spills queued before the burst, about 20
       cycles and the handshakes with the fabric taking every beat.
     - none; the bound is derived, not measured

The review also named points on which two implementers could build different
behaviour. Each is now settled in the specification:

- A granted descriptor that is not written into its queue (discarded, outside
  its part, or of an ended job) returns its credit, unless a drop reset its
  plane's credits after its grant.
- The table entry of a fetched connection is removed at the state write that
  fills the slot's summary mask, so a drop sees either the entry or the slot.
- Two planes that drop in one sample are covered by one walk over either bit,
  and then both bits are cleared.
- The outstanding-write table has 20 entries: the 16 spill queue entries, each
  kept until its write response, and 4 for window spills and record writes. A
  post is held at stage 5 while fewer than 3 spill entries are free, and a
  full burst part stops only the miss handler.
- A rest job takes a job number and counts in JOBS like any chained job.
- A start post to an entry in phase read or wait does not end it. Its state
  read returns the new window, which it replays, as release 1.0 does.
- The old plane is the summary's plane field at the state read result, and
  for a chained job the entry's post plane. When a post and a job's first
  descriptor write the plane field in one cycle, the job's plane is kept.
- A dead entry goes on reserving and reading the further pieces of a host
  part over 16 rows, and its lane skips them, as in release 1.0.
- The mask takes the job's plane bit with the slot's plane write, two cycles
  after the decision of the first row or crossbar read.
- A descriptor of an ended job has left when it has passed its check (c2 on
  the host path, c4 on the crossbar).
- Two buffered writes to one address give the newer word (SX1).

Three remarks that the testbench was written against are stale. A connection
that posted on a plane and was then moved off it by a job is replayed when
that plane drops while its window is open, because the post put the plane in
its mask. The context
record is zero in bits 255:55, above the plane mask in 54:51, not from bit 51.
No post that hits waits for a job to copy its window, since the copies are
gone.
