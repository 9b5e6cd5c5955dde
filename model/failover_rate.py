#!/usr/bin/env python3
import argparse
import collections
import random
import sys

PLANES = 4
DROPPED = 1
BANKS = 8
ENTRIES = 16
LANES = 3
LANE_ROWS = 42
BURST_BEATS = 8
BURSTS_IN_FLIGHT = 16
RING = 256
SPILL_ENTRIES = 16
SPILL_MARGIN = 3
# Spill queue entry from its allocation at stage 6 to its release: issue two
# cycles later, the write response 8 cycles after the beat, then the capture
# and retire flops of the engine. The retire delay is taken one cycle longer
# than that count, which gives the 0.68 posts a cycle without failover that the
# present post figures show once their 200-cycle tail is taken out.
SPILL_ISSUE = 2
SPILL_RETIRE = 12
TAIL = 200

ASSUMPTIONS = """\
assumptions:
- load of the failover run: 48 sets x 2 ways on plane 1 (windows 10 and 16,
  random base), 48 resident connections in sets 48 to 63 on planes 0, 2, 3
  with full windows taking one post offer a cycle, acknowledgments idle
- post stream: round-robin against the sequencer, hold at stage 5 on a full
  bank write buffer or fewer than 3 free spill entries (16, released 14 cycles
  after allocation, 0.68 posts a cycle without failover), a held post replays itself and every younger post
- a host read is requested the cycle after placement and issued a cycle later,
  a beat writes its row a cycle after it arrives, and the row can be read a
  cycle after that; the first beat of an odd host part only fills a register
- a job takes its plane a cycle before its first decision, once its first
  row is ready at the lane head; the next job of a lane is head the cycle
  after the last decision of the job before, and an entry is free 5 cycles
  after its job's last decision
- not modelled: misses, evictions and the miss handler's window reads,
  acknowledgments and discards, cuts and rest jobs (no post reaches a moved
  connection), the walk of the evicted-window table, spill write bursts on
  the AXI write channel beyond the one-beat spills"""


class Job:
    def __init__(self, slot, window, base):
        self.slot = slot
        self.base = base
        self.split = base + window - 8
        self.end = base + window
        self.host_count = self.split - base
        self.host_rows = (self.host_count + 1) // 2
        self.lane = None
        self.rows = []
        self.row_ready = []
        self.next_row = 0
        self.next_chip = self.split
        self.plane = None
        self.plane_from = None
        self.granted = None
        self.ready_to_place = None
        self.placed = None


class Model:
    def __init__(self, depth, latency, seed, one_buffer=False, stuck_plane=None, stuck_cycles=0):
        self.depth = depth
        self.latency = latency
        self.one_buffer = one_buffer
        self.stuck_plane = stuck_plane
        self.stuck_cycles = stuck_cycles
        self.random = random.Random(seed)
        self.cycle = 0

        # connections of the run
        self.pending = []
        self.windows = {}
        for number in range(96):
            slot = (number // 2) * 4 + number % 2
            window = 10 if number % 2 == 0 else 16
            self.windows[slot] = (window, self.random.randrange(1 << 24))
        self.posting = []
        for posting_set in range(48, 64):
            for way in range(3):
                slot = posting_set * 4 + way
                head = self.random.randrange(1 << 24)
                self.posting.append([slot, head, head - 10])

        # job entries and lanes
        self.entries = [None] * ENTRIES
        self.entry_free_at = [0] * ENTRIES
        self.read_wait = collections.deque()
        self.grant_order = collections.deque()
        self.lane_jobs = [collections.deque() for _ in range(LANES)]
        self.lane_reserved = [0] * LANES
        self.lane_tail = [0] * LANES
        self.lane_head_from = [0] * LANES
        self.plane_pointer = 0
        self.host_pointer = 0
        self.bank_pointer = [0] * BANKS
        self.jobs_done = 0

        # host reads
        self.read_requests = collections.deque()
        self.bursts_open = 0
        self.burst_close = collections.Counter()
        self.r_free = 0
        self.buffer_write = collections.defaultdict(set)
        self.ar_cycles = set()

        # operation pipeline and posts
        self.stages = [None] * 7
        self.last_grant = "post"
        self.replay = collections.deque()
        self.spill_held = 0
        self.spill_free = SPILL_ENTRIES
        self.spill_issue = collections.deque()
        self.spill_release = collections.Counter()
        self.write_buffer = [0] * BANKS
        self.post_commits = []

        # reissue planes
        self.credits = [depth + 1] * PLANES
        self.queue = [collections.deque() for _ in range(PLANES)]
        self.up = [p != DROPPED for p in range(PLANES)]
        self.transfers = [[] for _ in range(PLANES)]

        # counters
        self.count = collections.Counter()
        self.max_reserved = 0
        self.max_bursts = 0
        self.max_lane_jobs = 0

    # OPERATION PIPELINE
    def new_post(self):
        if self.replay:
            return self.replay.popleft()
        for _ in range(8):
            connection = self.random.choice(self.posting)
            if connection[1] - connection[2] + 2 < 200:
                post = ("post", connection, connection[1])
                connection[1] += 1
                return post
        return None

    def post_bank(self, op):
        return (op[2] + 2 * op[1][0]) % BANKS

    def arbitrate(self):
        sequencer = bool(self.read_wait) and self.read_wait[0][1] <= self.cycle
        if sequencer and self.last_grant == "post":
            entry, _ = self.read_wait.popleft()
            self.entries[entry].granted = self.cycle
            self.grant_order.append(entry)
            self.last_grant = "job"
            return ("job", entry)
        self.last_grant = "post"
        return self.new_post()

    def stage_five_hold(self, op):
        bank = self.post_bank(op)
        filling = self.write_buffer[bank]
        sixth = self.stages[6]
        if sixth is not None and sixth[0] == "post" and self.post_bank(sixth) == bank:
            filling += 1
        if filling >= 2:
            self.count["hold_bank_full"] += 1
            return True
        if self.spill_free < SPILL_MARGIN:
            self.count["hold_spill_queue"] += 1
            return True
        return False

    def advance_pipeline(self):
        self.stages = [None] + [self.stages[0]] + self.stages[1:6]
        self.stages[1] = self.arbitrate()
        fifth = self.stages[5]
        if fifth is not None and fifth[0] == "post" and self.stage_five_hold(fifth):
            self.stages[5] = ("held",) + fifth[1:]

    def stage_six(self):
        op = self.stages[6]
        if op is None:
            return None
        if op[0] == "held":
            younger = [self.stages[k] for k in range(5, 0, -1)
                       if self.stages[k] is not None and self.stages[k][0] in ("post", "held")]
            for k in range(1, 6):
                if self.stages[k] is not None and self.stages[k][0] in ("post", "held"):
                    self.stages[k] = None
            self.replay.extendleft(reversed([("post",) + item[1:] for item in [op] + younger]))
            self.stages[6] = None
            return None
        if op[0] == "job":
            self.setup(op[1])
            return None
        self.post_commits.append(self.cycle)
        self.spill_held += 1
        self.spill_issue.append(self.cycle + SPILL_ISSUE)
        return self.post_bank(op)

    def spill_queue(self):
        if self.spill_issue and self.spill_issue[0] <= self.cycle and self.cycle not in self.ar_cycles:
            self.spill_issue.popleft()
            self.spill_release[self.cycle + SPILL_RETIRE] += 1
        self.spill_held -= self.spill_release.pop(self.cycle, 0)
        self.spill_free = SPILL_ENTRIES - self.spill_held

    # JOBS
    def setup(self, entry):
        job = self.entries[entry]
        job.ready_to_place = self.cycle + 2

    def take_entries(self):
        if not self.pending:
            return
        for entry in range(ENTRIES):
            if self.entries[entry] is None and self.entry_free_at[entry] <= self.cycle:
                slot = self.pending.pop(0)
                window, base = self.windows[slot]
                self.entries[entry] = Job(slot, window, base)
                self.read_wait.append((entry, self.cycle + 1))
                return
        self.count["cycles_waiting_for_entry"] += 1

    def place(self):
        if not self.grant_order:
            return
        entry = self.grant_order[0]
        job = self.entries[entry]
        if job.ready_to_place is None or job.ready_to_place > self.cycle:
            return
        lane = min(range(LANES), key=lambda k: (self.lane_reserved[k], len(self.lane_jobs[k]), k))
        if LANE_ROWS - self.lane_reserved[lane] < job.host_rows:
            self.count["cycles_waiting_for_rows"] += 1
            return
        self.grant_order.popleft()
        job.lane = lane
        job.placed = self.cycle
        for _ in range(job.host_rows):
            job.rows.append(self.lane_tail[lane])
            job.row_ready.append(None)
            self.lane_tail[lane] = (self.lane_tail[lane] + 1) % LANE_ROWS
        self.lane_reserved[lane] += job.host_rows
        self.lane_jobs[lane].append(entry)
        self.max_lane_jobs = max(self.max_lane_jobs, len(self.lane_jobs[lane]))
        self.max_reserved = max(self.max_reserved, self.lane_reserved[lane])
        self.queue_bursts(job)

    def queue_bursts(self, job):
        beats = []
        for psn in range(job.base, job.split):
            beat = (psn % RING) // 2
            if not beats or beats[-1][0] != beat:
                beats.append((beat, []))
            beats[-1][1].append(psn)
        completes = []
        for beat, members in beats:
            rows = [(psn - job.base) // 2 for psn in members if (psn - job.base) % 2 == 1 or psn == job.split - 1]
            completes.append(rows)
        burst = []
        for index, (beat, _) in enumerate(beats):
            if burst and (beat == 0 or len(burst) == BURST_BEATS):
                self.read_requests.append((self.cycle + 2, job, burst))
                burst = []
            burst.append(completes[index])
        if burst:
            self.read_requests.append((self.cycle + 2, job, burst))

    def issue_reads(self):
        self.bursts_open -= self.burst_close.pop(self.cycle, 0)
        if not self.read_requests or self.read_requests[0][0] > self.cycle:
            return
        if self.bursts_open >= BURSTS_IN_FLIGHT:
            self.count["cycles_waiting_for_burst"] += 1
            return
        _, job, burst = self.read_requests.popleft()
        self.ar_cycles.add(self.cycle)
        self.bursts_open += 1
        self.max_bursts = max(self.max_bursts, self.bursts_open)
        self.count["bursts"] += 1
        first = max(self.cycle + self.latency, self.r_free)
        for offset, rows in enumerate(burst):
            arrival = first + offset
            for row in rows:
                buffer = 0 if self.one_buffer else job.rows[row] % 2
                self.buffer_write[arrival + 1].add(buffer)
                self.count["buffer%d_writes" % buffer] += 1
                job.row_ready[row] = arrival + 2
        self.count["beats"] += len(burst)
        self.r_free = first + len(burst)
        self.burst_close[first + len(burst)] += 1

    # LANE HEADS
    def head(self, lane):
        if not self.lane_jobs[lane] or self.lane_head_from[lane] > self.cycle:
            return None
        return self.entries[self.lane_jobs[lane][0]]

    def choose_planes(self):
        for lane in range(LANES):
            job = self.head(lane)
            if job is None or job.plane is not None:
                continue
            if job.host_rows and (job.row_ready[0] is None or job.row_ready[0] > self.cycle):
                continue
            held = set()
            for other in range(LANES):
                other_job = self.head(other)
                if other != lane and other_job is not None and other_job.plane is not None:
                    held.add(other_job.plane)
            up = [p for p in range(PLANES) if self.up[p]]
            free = [p for p in up if p not in held] or up
            if not free:
                continue
            for step in range(1, PLANES + 1):
                plane = (self.plane_pointer + step) % PLANES
                if plane in free:
                    break
            self.plane_pointer = plane
            job.plane = plane
            job.plane_from = self.cycle + 1

    def decide(self, spill_bank):
        used = set()
        written = self.buffer_write.pop(self.cycle, set())

        # host path
        for step in range(1, LANES + 1):
            lane = (self.host_pointer + step) % LANES
            job = self.head(lane)
            if job is None or job.plane is None or job.plane_from > self.cycle:
                continue
            if job.next_row >= job.host_rows:
                continue
            ready = job.row_ready[job.next_row]
            if ready is None or ready > self.cycle:
                continue
            buffer = 0 if self.one_buffer else job.rows[job.next_row] % 2
            if buffer in written:
                self.count["host_row_lost_to_write"] += 1
                continue
            if self.credits[job.plane] < 2:
                self.count["host_row_lost_to_credits"] += 1
                continue
            self.host_pointer = lane
            self.credits[job.plane] -= 2
            self.count["buffer%d_reads" % buffer] += 1
            self.lane_reserved[lane] -= 1
            first = job.base + 2 * job.next_row
            for psn in (first, first + 1):
                if job.base <= psn < job.split:
                    self.queue[job.plane].append(self.cycle + 4)
                else:
                    self.credits[job.plane] += 1
            job.next_row += 1
            used.add(job.plane)
            if job.next_row == job.host_rows and job.next_chip >= job.end:
                self.finish(lane)
            break

        # bank priorities: stage-6 spill read, full write buffers, crossbar, other drains
        busy = set()
        if spill_bank is not None:
            busy.add(spill_bank)
            self.count["bank_spill_reads"] += 1
        for bank in range(BANKS):
            if self.write_buffer[bank] >= 2 and bank not in busy:
                busy.add(bank)
                self.write_buffer[bank] -= 1
                self.count["bank_full_drains"] += 1
        requests = collections.defaultdict(list)
        for plane in range(PLANES):
            if plane in used or self.credits[plane] < 1:
                continue
            for lane in range(LANES):
                job = self.head(lane)
                if job is None or job.plane != plane or job.plane_from > self.cycle:
                    continue
                if job.next_row < job.host_rows or job.next_chip >= job.end:
                    continue
                bank = (job.next_chip + 2 * job.slot) % BANKS
                requests[bank].append((plane, lane, job))
                break
        for bank, wanting in requests.items():
            self.count["crossbar_requests"] += len(wanting)
            if bank in busy:
                self.count["crossbar_lost_spill_or_drain"] += len(wanting)
                continue
            wanting.sort(key=lambda item: (item[0] - self.bank_pointer[bank] - 1) % PLANES)
            plane, lane, job = wanting[0]
            self.count["crossbar_lost_other_plane"] += len(wanting) - 1
            self.bank_pointer[bank] = plane
            busy.add(bank)
            self.count["bank_crossbar_reads"] += 1
            self.credits[plane] -= 1
            self.queue[plane].append(self.cycle + 4)
            job.next_chip += 1
            if job.next_chip >= job.end:
                self.finish(lane)
        for bank in range(BANKS):
            if self.write_buffer[bank] and bank not in busy:
                self.write_buffer[bank] -= 1
                self.count["bank_idle_drains"] += 1
        if spill_bank is not None:
            self.write_buffer[spill_bank] += 1
            if self.write_buffer[spill_bank] > 2:
                self.count["write_buffer_overflow"] += 1

    def finish(self, lane):
        entry = self.lane_jobs[lane].popleft()
        self.entries[entry] = None
        self.entry_free_at[entry] = self.cycle + 5
        self.lane_head_from[lane] = self.cycle + 1
        self.jobs_done += 1

    def ports(self):
        for plane in range(PLANES):
            low = plane == self.stuck_plane and self.cycle < self.stuck_cycles
            queue = self.queue[plane]
            if queue and queue[0] < self.cycle and not low:
                queue.popleft()
                self.credits[plane] += 1
                self.transfers[plane].append(self.cycle)

    def rate_before(self, transfers, first):
        early = [c for c in transfers if c < self.stuck_cycles] if self.stuck_cycles else transfers
        if not early:
            return 0
        return len(early) * 1000 // (early[-1] - first + 1)

    # RUN
    def step(self):
        if self.cycle == 1:
            self.pending = sorted(self.windows)
        self.take_entries()
        self.advance_pipeline()
        spill_bank = self.stage_six()
        self.place()
        self.issue_reads()
        self.choose_planes()
        self.decide(spill_bank)
        self.ports()
        self.spill_queue()
        self.cycle += 1

    def run(self, limit=40000):
        done_at = None
        while self.cycle < limit:
            self.step()
            if done_at is None and self.jobs_done == len(self.windows) and not any(self.queue):
                done_at = self.cycle
            if done_at is not None and self.cycle >= done_at + TAIL:
                break
        every = sorted(c for plane in self.transfers for c in plane)
        first, last = every[0], every[-1]
        span = last - first + 1
        posts = sum(1 for c in self.post_commits if first <= c <= last + TAIL)
        posts_inside = sum(1 for c in self.post_commits if first <= c <= last)
        gaps = [b - a for a, b in zip(self.post_commits, self.post_commits[1:]) if first <= a <= last]
        return {
            "descriptors": len(every),
            "span": span,
            "first_after_drop": first,
            "desc_per_kcycle": len(every) * 1000 // span,
            "posts_per_kcycle": posts * 1000 // span,
            "posts_per_kcycle_in_span": posts_inside * 1000 // span,
            "longest_post_gap": max(gaps) if gaps else 0,
            "per_plane": [len(t) for t in self.transfers],
            "others_done": max(t[-1] for p, t in enumerate(self.transfers) if t and p != 0) - first,
            "others_before_release": [self.rate_before(t, first) for t in self.transfers],
            "max_lane_jobs": self.max_lane_jobs,
            "max_reserved_rows": self.max_reserved,
            "max_bursts": self.max_bursts,
            "count": self.count,
        }


def average(results, key):
    return sum(r[key] for r in results) // len(results)


def run_seeds(seeds, **settings):
    return [Model(seed=seed, **settings).run() for seed in range(1, seeds + 1)]


def row(name, results):
    print("%-40s %6d %6d %7d %7d %6d" % (
        name, average(results, "desc_per_kcycle"), min(r["desc_per_kcycle"] for r in results),
        average(results, "posts_per_kcycle"), average(results, "posts_per_kcycle_in_span"),
        average(results, "span")))


def latency_bound(seeds, depth, one_buffer):
    latency = 32
    while latency <= 200:
        results = run_seeds(seeds, depth=depth, latency=latency, one_buffer=one_buffer)
        if average(results, "desc_per_kcycle") < 1900:
            return latency, results
        latency += 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depth", type=int, default=5)
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--one-buffer", action="store_true")
    arguments = parser.parse_args()
    seeds = arguments.seeds
    depth = arguments.depth
    one = arguments.one_buffer

    print(ASSUMPTIONS)
    print()
    if one:
        print("every host row in one single-port staging buffer")
    print("%-40s %6s %6s %7s %7s %6s" % ("case", "desc", "min", "posts", "posts*", "span"))

    # depth sweep at the memory model's latency and at the latency bound
    for sweep_depth in (4, 5, 6):
        row("depth %d, latency 32" % sweep_depth, run_seeds(seeds, depth=sweep_depth, latency=32, one_buffer=one))
        bound, results = latency_bound(seeds, sweep_depth, one)
        if bound is None:
            print("depth %d: 1,900 holds up to a latency of 200" % sweep_depth)
            continue
        row("depth %d, latency %d (first below 1,900)" % (sweep_depth, bound), results)
        counts = collections.Counter()
        for r in results:
            counts.update(r["count"])
        print("  a run waits %d cycles for a job entry, %d for lane rows, %d for a burst slot;"
              " at most %d of 42 rows reserved in a lane, %d bursts open"
              % (counts["cycles_waiting_for_entry"] // seeds, counts["cycles_waiting_for_rows"] // seeds,
                 counts["cycles_waiting_for_burst"] // seeds, max(r["max_reserved_rows"] for r in results),
                 max(r["max_bursts"] for r in results)))
    if not one:
        row("depth %d, latency 32, one staging buffer" % depth,
            run_seeds(seeds, depth=depth, latency=32, one_buffer=True))

    # one surviving plane held low
    base = run_seeds(seeds, depth=depth, latency=32, one_buffer=one)
    stuck = run_seeds(seeds, depth=depth, latency=32, one_buffer=one, stuck_plane=0, stuck_cycles=1000)
    row("depth %d, latency 32, plane 0 low 1,000" % depth, stuck)
    for name, results in (("every ready high", base), ("plane 0 ready low", stuck)):
        rates = [sum(r["others_before_release"][plane] for r in results) // seeds for plane in range(PLANES)]
        print("  %s: descriptors per 1,000 cycles on planes 0 to 3, first reissue to the plane's last"
              " transfer before the release: %s" % (name, rates))
    print("  plane 0 ready low: at most %d jobs in one lane, the last job on planes 2 and 3 ends %d cycles"
          " after the first reissue (%d with every ready high)"
          % (max(r["max_lane_jobs"] for r in stuck), average(stuck, "others_done"), average(base, "others_done")))

    # crossbar and buffer counts
    counts = collections.Counter()
    for r in base:
        counts.update(r["count"])
    requests = counts["crossbar_requests"]
    lost = counts["crossbar_lost_spill_or_drain"] + counts["crossbar_lost_other_plane"]
    print()
    print("depth %d, latency 32, per run (mean of %d seeds):" % (depth, seeds))
    print("  crossbar requests %d, %d lost a bank (%.1f%%): %d to a spill read or full-buffer drain, %d to another plane"
          % (requests // seeds, lost // seeds, 100.0 * lost / requests,
             counts["crossbar_lost_spill_or_drain"] // seeds, counts["crossbar_lost_other_plane"] // seeds))
    for buffer in (0, 1):
        print("  staging buffer %d: %d writes, %d reads" % (buffer, counts["buffer%d_writes" % buffer] // seeds,
                                                           counts["buffer%d_reads" % buffer] // seeds))
    print("  ready host rows held back by a buffer write %d, by credits %d"
          % (counts["host_row_lost_to_write"] // seeds, counts["host_row_lost_to_credits"] // seeds))
    print("  banks: %d spill reads, %d crossbar reads, %d full-buffer drains, %d other drains, %d buffer overflows"
          % (counts["bank_spill_reads"] // seeds, counts["bank_crossbar_reads"] // seeds,
             counts["bank_full_drains"] // seeds, counts["bank_idle_drains"] // seeds,
             counts["write_buffer_overflow"] // seeds))
    print("  post holds: %d on a full write buffer, %d on the spill queue; longest gap between posts %d cycles"
          % (counts["hold_bank_full"] // seeds, counts["hold_spill_queue"] // seeds,
             max(r["longest_post_gap"] for r in base)))
    print("  %d bursts, %d beats; first reissue %d cycles after the drop"
          % (counts["bursts"] // seeds, counts["beats"] // seeds, average(base, "first_after_drop")))
    print()
    print("desc is failover_desc_per_kcycle (mean of %d seeds) and min its lowest seed. posts is"
          " failover_posts_per_kcycle" % seeds)
    print("as the testbench counts it, posts up to 200 cycles past the last reissue over the span,"
          " and posts* counts inside the span.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
