const
  PSN_MOD : 16;
  RING : 4;                          -- ring entries, also the largest window
  CHIP : 2;                          -- on-chip window entries
  PLANES : 2;
  WRITES : 2;                        -- outstanding AXI writes
  JOBS : 2;                          -- job entries of the sequencer
  LANES : 1;
  PREFILL : 3;                       -- descriptors posted on plane 0 before the check
  OFFERS : 4;                        -- posts and acknowledgments offered in one run
  DROPS : 1;                         -- plane drops in one run
  EVICTS : 0;                        -- evictions of the connection in one run
  RISING : PLANES;                   -- planes below this number may come back
  START_PSN : PSN_MOD - 2;           -- the window opens just below the wrap
  COVERS : false;                    -- the cases below must be reached
  POST_PLANES_KEPT : false;          -- without FIX_MASK_BUSY, a job keeps every post plane

  -- RULE SWITCHES
  -- Each switch is true in the checked model. Setting one false restores the
  -- earlier or the simpler rule, and the checker must then fail.
  FIX_SPLIT_MOVE : true;             -- a spill before row reservation moves the split past it
  FIX_CUT : true;                    -- a spill of an unread on-chip PSN cuts the job's end
  FIX_CUT_POINTER : true;            -- the cut counts the crossbar read granted this cycle
  FIX_GRANT_DATA : true;             -- a granted crossbar read gets the word before the write
  FIX_REST : true;                   -- a cut job is followed by a rest job
  FIX_REST_END : true;               -- a rest job keeps the old end
  FIX_READ_ORDER : true;             -- a host read waits for the ring write of its index
  FIX_MASK : true;                   -- the walk selects on the plane mask
  FIX_MASK_JOB : true;               -- a job's first row sets its plane's bit
  FIX_MASK_EVICT : true;             -- eviction keeps the mask in the table entry
  FIX_MASK_BUSY : true;              -- a busy slot whose mask has the dropped plane is followed

type
  Plane : 0..PLANES-1;
  PlaneOrNone : 0..PLANES;
  Psn : 0..PSN_MOD-1;
  Distance : 0..PSN_MOD-1;
  Word : 0..PSN_MOD;                 -- PSN of the descriptor held, PSN_MOD for none
  Index : 0..RING-1;
  Row : 0..CHIP-1;
  Count : 0..CHIP;
  Write : 0..WRITES-1;
  JobIndex : 0..JOBS-1;
  JobOrNone : 0..JOBS;
  JobCount : 0..JOBS;
  Lane : 0..LANES-1;
  Mask : array [Plane] of boolean;

  Slot : record
    valid : boolean;
    base : Psn;
    head : Psn;
    count : Count;
    plane : Plane;                   -- plane of the last post or job
    mask : Mask;
    pending : boolean;               -- owes a job and has no live entry
    bank : array [Row] of Word;
  end;

  ContextRecord : record
    valid : boolean;
    base : Psn;
    head : Psn;
    plane : Plane;
    mask : Mask;
  end;

  TableEntry : record
    valid : boolean;
    plane : Plane;
    mask : Mask;
    failover : boolean;
  end;

  AxiWrite : record
    used : boolean;
    index : Index;
    word : Word;
  end;

  JobPhase : enum { JOB_FREE, JOB_RANGED };

  Job : record
    phase : JobPhase;
    lane : Lane;
    planed : boolean;
    plane : Plane;
    first : Psn;
    split : Psn;                     -- host part [first, split), on-chip part [split, stop)
    stop : Psn;                      -- end PSN
    reserved : boolean;              -- staging rows reserved
    next_read : Psn;                 -- next host read
    next_send : Psn;
    granted : boolean;               -- crossbar read of next_send in flight
    grant_word : Word;
    dead : boolean;
    follow : boolean;
    posted : boolean;                -- a post was accepted since the state read
    post_plane : Plane;              -- plane of the last post since the state read
    post_mask : Mask;                -- planes of every post since the state read
    rest : boolean;                  -- cut, a rest job follows
    rest_from : Psn;
    rest_end : Psn;
    is_rest : boolean;               -- end fixed by the job it was cut from
    chain_end : Psn;                 -- end of the first job of the chain
    chain_cut : Psn;                 -- PSN of the cut that started this rest job
    staging : array [Index] of Word;
  end;

  LaneQueue : record
    count : JobCount;
    entry : array [JobIndex] of JobIndex;
  end;

  GhostWindow : record
    base : Psn;
    head : Psn;
    needs_job : boolean;             -- descriptors were sent on a plane that dropped
    lost_from : Psn;                 -- oldest of them
    sent_on : array [Index] of PlaneOrNone;
  end;

  GhostJob : record
    active : boolean;
    next : Psn;
    stop : Psn;
  end;

var
  plane_up : array [Plane] of boolean;
  slot : Slot;
  record_view : ContextRecord;
  table : TableEntry;
  writes : array [Write] of AxiWrite;
  ring : array [Index] of Word;
  job : array [JobIndex] of Job;
  lane : array [Lane] of LaneQueue;
  ghost : GhostWindow;
  ghost_job : GhostJob;
  offers_left : 0..OFFERS;
  drops_left : 0..DROPS;
  evicts_left : 0..EVICTS;

-- PSN ARITHMETIC

function Dist(origin : Psn; target : Psn) : Distance;
begin
  return (target - origin + PSN_MOD) % PSN_MOD;
end;

function Add(p : Psn; n : 0..PSN_MOD) : Psn;
begin
  return (p + n) % PSN_MOD;
end;

function Sub(p : Psn; n : 0..PSN_MOD) : Psn;
begin
  return (p + PSN_MOD - n) % PSN_MOD;
end;

function InWindow(p : Psn; low : Psn; high : Psn) : boolean;
begin
  return Dist(low, p) < Dist(low, high);
end;

function Acked(q : Psn) : boolean;
begin
  return !InWindow(q, ghost.base, ghost.head);
end;

-- HOST MEMORY

function RingView(i : Index) : Word;
var
  found : Word;
begin
  found := ring[i];
  for k : Write do
    if writes[k].used & writes[k].index = i then
      found := writes[k].word;
    endif;
  endfor;
  return found;
end;

function RingBusy(i : Index) : boolean;
begin
  return exists k : Write do writes[k].used & writes[k].index = i endexists;
end;

function WritesFree() : 0..WRITES;
var
  n : 0..WRITES;
begin
  n := 0;
  for k : Write do
    if !writes[k].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure WriteRing(i : Index; word : Word);
begin
  for k : Write do
    if !writes[k].used then
      writes[k].used := true;
      writes[k].index := i;
      writes[k].word := word;
      return;
    endif;
  endfor;
  error "write table overflow";
end;

-- Ring words and ghost marks outside the window are dropped, so stale copies
-- do not multiply the state space.
procedure Normalize();
var
  live : boolean;
  q : Psn;
begin
  for i : Index do
    live := false;
    q := ghost.base;
    while q != ghost.head do
      if q % RING = i then
        live := true;
      endif;
      q := Add(q, 1);
    end;
    if !live then
      if !RingBusy(i) then
        ring[i] := PSN_MOD;
      endif;
      ghost.sent_on[i] := PLANES;
    endif;
  endfor;
  if !ghost.needs_job then
    ghost.lost_from := 0;
  endif;
  if slot.valid then
    undefine record_view;
    record_view.valid := false;
  endif;
end;

procedure ClearMask(var m : Mask);
begin
  for x : Plane do
    m[x] := false;
  endfor;
end;

-- GHOST

procedure GhostLose(q : Psn);
begin
  if !ghost.needs_job | Dist(ghost.base, q) < Dist(ghost.base, ghost.lost_from) then
    ghost.needs_job := true;
    ghost.lost_from := q;
  endif;
end;

-- What the live job has not sent is owed again when the job stops short.
procedure GhostRelease(low : Psn; high : Psn);
var
  q : Psn;
begin
  q := low;
  while q != high do
    if !Acked(q) then
      GhostLose(q);
    endif;
    q := Add(q, 1);
  end;
end;

procedure GhostStop();
begin
  if ghost_job.active then
    GhostRelease(ghost_job.next, ghost_job.stop);
  endif;
  undefine ghost_job;
  ghost_job.active := false;
end;

-- JOBS

function Busy() : boolean;
begin
  return slot.pending | exists e : JobIndex do job[e].phase != JOB_FREE endexists;
end;

function LiveJob() : JobOrNone;
begin
  for e : JobIndex do
    if job[e].phase = JOB_RANGED & !job[e].dead then
      return e;
    endif;
  endfor;
  return JOBS;
end;

function FreeEntry() : JobOrNone;
begin
  for e : JobIndex do
    if job[e].phase = JOB_FREE then
      return e;
    endif;
  endfor;
  return JOBS;
end;

function LaneHead(e : JobIndex) : boolean;
begin
  return lane[job[e].lane].count > 0 & lane[job[e].lane].entry[0] = e;
end;

function LaneChoice() : Lane;
var
  best : Lane;
begin
  best := 0;
  for l : Lane do
    if lane[l].count < lane[best].count then
      best := l;
    endif;
  endfor;
  return best;
end;

procedure LanePop(l : Lane);
begin
  for i : JobIndex do
    if i + 1 < lane[l].count then
      lane[l].entry[i] := lane[l].entry[i + 1];
    else
      undefine lane[l].entry[i];
    endif;
  endfor;
  lane[l].count := lane[l].count - 1;
end;

procedure FreeJob(e : JobIndex);
begin
  undefine job[e];
  job[e].phase := JOB_FREE;
end;

-- A PSN behind the base is taken as the base.
function Clamp(p : Psn) : Psn;
begin
  if Dist(slot.base, p) <= Dist(slot.base, slot.head) then
    return p;
  endif;
  return slot.base;
end;

-- The state read fixes the range. A rest job keeps the old end, any other job
-- runs from the base to the head.
procedure JobRange(e : JobIndex; low : Psn; stop : Psn);
var
  l : Lane;
begin
  l := LaneChoice();
  alias j : job[e] do
    j.phase := JOB_RANGED;
    j.first := Clamp(low);
    j.stop := Clamp(stop);
    if Dist(slot.base, j.stop) < Dist(slot.base, j.first) then
      j.stop := j.first;
    endif;
    j.split := Sub(slot.head, slot.count);
    if Dist(slot.base, j.split) < Dist(slot.base, j.first) then
      j.split := j.first;
    elsif Dist(slot.base, j.split) > Dist(slot.base, j.stop) then
      j.split := j.stop;
    endif;
    j.next_read := j.first;
    j.next_send := j.first;
    j.reserved := false;
    j.granted := false;
    j.grant_word := PSN_MOD;
    j.dead := false;
    j.follow := false;
    j.posted := false;
    j.post_plane := 0;
    ClearMask(j.post_mask);
    j.rest := false;
    j.rest_from := 0;
    j.rest_end := 0;
    for i : Index do
      j.staging[i] := PSN_MOD;
    endfor;
    j.lane := l;
  endalias;
  lane[l].entry[lane[l].count] := e;
  lane[l].count := lane[l].count + 1;

  if ghost.needs_job & Dist(ghost.base, job[e].first) <= Dist(ghost.base, ghost.lost_from) then
    ghost.needs_job := false;
    ghost.lost_from := 0;
  endif;
  ghost_job.active := true;
  ghost_job.next := job[e].first;
  ghost_job.stop := job[e].stop;
end;

procedure KillJob(e : JobIndex);
begin
  alias j : job[e] do
    j.dead := true;
    j.follow := false;
    j.granted := false;
    j.grant_word := PSN_MOD;
    j.rest := false;
    j.rest_from := 0;
    j.rest_end := 0;
    for i : Index do
      j.staging[i] := PSN_MOD;
    endfor;
  endalias;
  GhostStop();
  slot.pending := true;
end;

procedure OweJob();
var
  e : JobOrNone;
begin
  e := LiveJob();
  if e = JOBS then
    slot.pending := true;
  else
    job[e].follow := true;
  endif;
end;

-- The crossbar pointer: the next on-chip PSN to be read, with a read granted
-- in this cycle counted as done.
function ChipPointer(e : JobIndex) : Psn;
var
  p : Psn;
begin
  alias j : job[e] do
    if Dist(j.first, j.next_send) < Dist(j.first, j.split) then
      return j.split;
    endif;
    p := j.next_send;
    if j.granted & FIX_CUT_POINTER then
      p := Add(p, 1);
    endif;
    return p;
  endalias;
end;

-- An overflow spill of PSN x. Before the rows are reserved the split moves
-- past x. After that an unread x cuts the job's end back to x, and a rest job
-- with the old end follows.
procedure SpillMeetsJob(x : Psn);
var
  e : JobOrNone;
  old : Psn;
begin
  e := LiveJob();
  if e = JOBS then
    return;
  endif;
  alias j : job[e] do
    if !j.reserved then
      if FIX_SPLIT_MOVE & InWindow(x, j.split, j.stop) then
        j.split := Add(x, 1);
      endif;
    elsif FIX_CUT & InWindow(x, ChipPointer(e), j.stop) then
      assert !j.is_rest | InWindow(x, Add(j.chain_cut, 1), j.chain_end)
        "a cut does not move forward inside the end of its chain";
      cover !COVERS | j.is_rest "a rest job cut again";
      old := j.stop;
      j.stop := x;
      if !j.rest & FIX_REST then
        j.rest := true;
        j.rest_end := old;
      endif;
      j.rest_from := x;
      ghost_job.stop := x;
      GhostRelease(x, old);
    endif;
  endalias;
end;

-- START

procedure ClearWindowGhost();
begin
  ghost.needs_job := false;
  ghost.lost_from := 0;
  for i : Index do
    ghost.sent_on[i] := PLANES;
  endfor;
end;

startstate "window on plane 0"
var
  p : Psn;
begin
  for x : Plane do
    plane_up[x] := true;
  endfor;
  undefine slot;
  slot.valid := true;
  slot.base := START_PSN;
  slot.head := START_PSN;
  slot.count := 0;
  slot.plane := 0;
  ClearMask(slot.mask);
  slot.pending := false;
  for r : Row do
    slot.bank[r] := PSN_MOD;
  endfor;
  undefine record_view;
  record_view.valid := false;
  undefine table;
  table.valid := false;
  for k : Write do
    undefine writes[k];
    writes[k].used := false;
  endfor;
  for i : Index do
    ring[i] := PSN_MOD;
  endfor;
  for e : JobIndex do
    FreeJob(e);
  endfor;
  for l : Lane do
    undefine lane[l];
    lane[l].count := 0;
  endfor;
  ghost.base := START_PSN;
  ghost.head := START_PSN;
  ClearWindowGhost();
  undefine ghost_job;
  ghost_job.active := false;

  -- prefilled window, already spilled past the on-chip part
  for n := 1 to PREFILL do
    p := slot.head;
    if slot.count = CHIP then
      ring[Sub(p, CHIP) % RING] := slot.bank[p % CHIP];
    else
      slot.count := slot.count + 1;
    endif;
    slot.bank[p % CHIP] := p;
    slot.head := Add(p, 1);
    slot.mask[0] := true;
    ghost.head := slot.head;
    ghost.sent_on[p % RING] := 0;
  endfor;

  offers_left := OFFERS;
  drops_left := DROPS;
  evicts_left := EVICTS;
end;

-- POST
-- The post port waits only for room in the write table, never for a job.

ruleset x : Plane do
  rule "post"
    slot.valid & offers_left > 0 & Dist(slot.base, slot.head) < RING
    & (slot.count < CHIP | WritesFree() > 0)
  ==>
  var
    p : Psn;
    e : JobOrNone;
  begin
    offers_left := offers_left - 1;
    p := slot.head;
    if slot.count = CHIP then
      WriteRing(Sub(p, CHIP) % RING, slot.bank[p % CHIP]);
      SpillMeetsJob(Sub(p, CHIP));
    else
      slot.count := slot.count + 1;
    endif;
    slot.bank[p % CHIP] := p;
    slot.head := Add(p, 1);
    slot.plane := x;
    slot.mask[x] := true;

    e := LiveJob();
    if e != JOBS then
      job[e].posted := true;
      job[e].post_plane := x;
      job[e].post_mask[x] := true;
    endif;
    if !plane_up[x] then
      OweJob();
    endif;

    ghost.head := slot.head;
    ghost.sent_on[p % RING] := x;
    if !plane_up[x] then
      GhostLose(p);
    endif;
    Normalize();
  end;
endruleset;

-- ACKNOWLEDGMENT

ruleset a : Psn do
  rule "acknowledgment"
    slot.valid & offers_left > 0 & InWindow(a, slot.base, slot.head)
  ==>
  begin
    offers_left := offers_left - 1;
    slot.base := Add(a, 1);
    if Dist(slot.base, slot.head) < slot.count then
      slot.count := Dist(slot.base, slot.head);
    endif;
    if slot.base = slot.head then
      ClearMask(slot.mask);
    endif;
    cover !COVERS | exists e : JobIndex do
        job[e].phase = JOB_RANGED & !job[e].dead & job[e].next_send != job[e].stop
      endexists
      "acknowledgment during a fill";

    ghost.base := slot.base;
    if ghost.needs_job & Acked(ghost.lost_from) then
      if ghost.base = ghost.head then
        ghost.needs_job := false;
      else
        ghost.lost_from := ghost.base;
      endif;
    endif;
    Normalize();
  end;
endruleset;

-- PLANES

ruleset d : Plane do
  rule "plane drop"
    plane_up[d] & drops_left > 0
  ==>
  var
    q : Psn;
    e : JobOrNone;
  begin
    drops_left := drops_left - 1;
    plane_up[d] := false;

    -- a job on the dropped plane restarts from the base
    e := LiveJob();
    if e != JOBS then
      if job[e].planed & job[e].plane = d then
        KillJob(e);
      elsif job[e].posted & (POST_PLANES_KEPT ? job[e].post_mask[d] : job[e].post_plane = d) then
        job[e].follow := true;
      elsif FIX_MASK_BUSY & slot.mask[d] then
        job[e].follow := true;
      endif;
    endif;

    -- walk the slot summary and the table
    if slot.valid & slot.base != slot.head & !Busy()
       & (FIX_MASK ? slot.mask[d] : slot.plane = d) then
      slot.pending := true;
    endif;
    if table.valid & (FIX_MASK ? table.mask[d] : table.plane = d) then
      table.failover := true;
    endif;
    if slot.valid then
      slot.mask[d] := false;
    endif;
    if table.valid then
      table.mask[d] := false;
    endif;
    cover !COVERS | DROPS < PLANES | forall x : Plane do !plane_up[x] endforall
      "no plane up";

    q := ghost.head;
    while q != ghost.base do
      q := Sub(q, 1);
      if ghost.sent_on[q % RING] = d
         & !(ghost_job.active & InWindow(q, ghost_job.next, ghost_job.stop)) then
        GhostLose(q);
      endif;
    end;
  end;

  rule "plane rise"
    d < RISING & !plane_up[d]
  ==>
  begin
    plane_up[d] := true;
  end;
endruleset;

-- EVICTION AND REFETCH
-- Another connection's miss takes the slot. The victim is never busy.

rule "eviction"
  slot.valid & !Busy() & evicts_left > 0 & WritesFree() >= slot.count
==>
var
  q : Psn;
begin
  evicts_left := evicts_left - 1;
  q := Sub(slot.head, slot.count);
  while q != slot.head do
    WriteRing(q % RING, slot.bank[q % CHIP]);
    q := Add(q, 1);
  end;
  record_view.valid := true;
  record_view.base := slot.base;
  record_view.head := slot.head;
  record_view.plane := slot.plane;
  record_view.mask := slot.mask;
  if slot.base != slot.head then
    table.valid := true;
    table.plane := slot.plane;
    table.failover := false;
    if FIX_MASK_EVICT then
      table.mask := slot.mask;
    else
      ClearMask(table.mask);
      table.mask[slot.plane] := true;
    endif;
  endif;
  undefine slot;
  slot.valid := false;
  slot.pending := false;
end;

-- A post or acknowledgment of the evicted connection misses, or the walk
-- marked its table entry.
rule "refetch"
  !slot.valid
==>
var
  down : boolean;
begin
  slot.valid := true;
  slot.base := record_view.base;
  slot.head := record_view.head;
  slot.count := 0;
  slot.plane := record_view.plane;
  if table.valid then
    slot.mask := table.mask;
  else
    slot.mask := record_view.mask;
  endif;
  for r : Row do
    slot.bank[r] := PSN_MOD;
  endfor;
  down := false;
  for x : Plane do
    if slot.mask[x] & !plane_up[x] then
      down := true;
      slot.mask[x] := false;
    endif;
  endfor;
  slot.pending := table.valid & table.failover | down;
  undefine table;
  table.valid := false;
  Normalize();
end;

-- FAILOVER JOBS

function Sends(e : JobIndex) : boolean;
begin
  return job[e].phase = JOB_RANGED & !job[e].dead;
end;

ruleset e : JobIndex do
  rule "job state read"
    slot.valid & slot.pending & FreeEntry() = e & exists x : Plane do plane_up[x] endexists
  ==>
  begin
    slot.pending := false;
    undefine job[e];
    job[e].planed := false;
    job[e].is_rest := false;
    JobRange(e, slot.base, slot.head);
    job[e].chain_end := job[e].stop;
  end;

  rule "job reserves rows"
    job[e].phase = JOB_RANGED & !job[e].reserved
  ==>
  begin
    job[e].reserved := true;
  end;

  -- A dead job's host reads still complete. Their data is not kept.
  rule "job host read"
    job[e].phase = JOB_RANGED & job[e].reserved & job[e].next_read != job[e].split
    & (!FIX_READ_ORDER | !RingBusy(job[e].next_read % RING))
  ==>
  begin
    alias j : job[e] do
      if Sends(e) then
        j.staging[j.next_read % RING] := ring[j.next_read % RING];
      endif;
      j.next_read := Add(j.next_read, 1);
    endalias;
  end;

  rule "job plane"
    Sends(e) & LaneHead(e) & !job[e].planed & exists x : Plane do plane_up[x] endexists
  ==>
  begin
    -- the first plane that is up stands in for the round-robin choice
    for x : Plane do
      if !job[e].planed & plane_up[x] then
        job[e].planed := true;
        job[e].plane := x;
        slot.plane := x;
        if FIX_MASK_JOB then
          slot.mask[x] := true;
        endif;
      endif;
    endfor;
  end;
endruleset;

procedure Send(e : JobIndex; q : Psn; word : Word);
var
  r : Psn;
begin
  if !Acked(q) then
    assert ghost_job.active "replay without a job";
    assert InWindow(q, ghost_job.next, ghost_job.stop) "replay out of PSN order or past the end";
    r := ghost_job.next;
    while r != q do
      assert Acked(r) "unacknowledged PSN skipped in replay";
      r := Add(r, 1);
    end;
    assert word = q "replayed descriptor is stale or belongs to another PSN";
    ghost_job.next := Add(q, 1);
    ghost.sent_on[q % RING] := job[e].plane;
  endif;
  job[e].next_send := Add(q, 1);
end;

ruleset e : JobIndex do
  -- host rows leave from the staging buffers
  rule "job host send"
    Sends(e) & job[e].planed & LaneHead(e)
    & InWindow(job[e].next_send, job[e].first, job[e].split)
    & InWindow(job[e].next_send, job[e].first, job[e].next_read)
    & (plane_up[job[e].plane] | Acked(job[e].next_send))
  ==>
  begin
    Send(e, job[e].next_send, job[e].staging[job[e].next_send % RING]);
    job[e].staging[Sub(job[e].next_send, 1) % RING] := PSN_MOD;
  end;

  -- The on-chip part follows over the crossbar, one read in flight. The word
  -- is taken from the bank, or from its write buffer, when the read is
  -- granted, unless the data rule is off.
  rule "crossbar grant"
    Sends(e) & job[e].planed & LaneHead(e) & job[e].reserved & !job[e].granted
    & job[e].next_send != job[e].stop
    & !InWindow(job[e].next_send, job[e].first, job[e].split)
    & plane_up[job[e].plane]
  ==>
  begin
    job[e].granted := true;
    if FIX_GRANT_DATA then
      job[e].grant_word := slot.bank[job[e].next_send % CHIP];
    endif;
  end;

  rule "crossbar send"
    Sends(e) & job[e].granted
  ==>
  var
    word : Word;
  begin
    if FIX_GRANT_DATA then
      word := job[e].grant_word;
    else
      word := slot.bank[job[e].next_send % CHIP];
    endif;
    job[e].granted := false;
    job[e].grant_word := PSN_MOD;
    Send(e, job[e].next_send, word);
  end;

  -- an acknowledged on-chip PSN is discarded without a read
  rule "crossbar discard"
    Sends(e) & job[e].planed & LaneHead(e) & job[e].reserved & !job[e].granted
    & job[e].next_send != job[e].stop
    & !InWindow(job[e].next_send, job[e].first, job[e].split)
    & Acked(job[e].next_send)
  ==>
  begin
    job[e].next_send := Add(job[e].next_send, 1);
  end;

  rule "job skipped"
    job[e].phase = JOB_RANGED & job[e].dead & LaneHead(e) & job[e].next_read = job[e].split
  ==>
  begin
    LanePop(job[e].lane);
    FreeJob(e);
  end;

  rule "job done"
    Sends(e) & job[e].planed & LaneHead(e) & job[e].reserved & !job[e].granted
    & job[e].next_send = job[e].stop & job[e].next_read = job[e].split
  ==>
  var
    r : Psn;
    chain_end : Psn;
    rest_from : Psn;
    rest_end : Psn;
  begin
    r := ghost_job.next;
    while r != ghost_job.stop do
      assert Acked(r) "unacknowledged PSN missing at the end of a job";
      r := Add(r, 1);
    end;
    undefine ghost_job;
    ghost_job.active := false;

    LanePop(job[e].lane);
    chain_end := job[e].chain_end;
    rest_from := job[e].rest_from;
    rest_end := job[e].rest_end;
    if job[e].follow then
      cover !COVERS | job[e].rest "a followed job that was cut";
      undefine job[e];
      job[e].planed := false;
      job[e].is_rest := false;
      JobRange(e, slot.base, slot.head);
      job[e].chain_end := job[e].stop;
    elsif job[e].rest then
      undefine job[e];
      job[e].is_rest := true;
      if FIX_REST_END then
        JobRange(e, rest_from, rest_end);
      else
        JobRange(e, rest_from, slot.head);
      endif;
      assert Dist(job[e].first, job[e].stop) <= Dist(job[e].first, chain_end)
        "a rest job runs past the end of the job it was cut from";
      job[e].chain_end := chain_end;
      job[e].chain_cut := rest_from;
      job[e].planed := false;
      cover !COVERS | job[e].first != job[e].split "a rest job with a host part";
      cover !COVERS | job[e].split != job[e].stop "a rest job with an on-chip part";
    else
      FreeJob(e);
    endif;
  end;
endruleset;

-- AXI FABRIC
-- One ID, so writes complete in issue order.

rule "write completes"
  writes[0].used
==>
begin
  ring[writes[0].index] := writes[0].word;
  for k : Write do
    if k < WRITES - 1 then
      writes[k] := writes[k + 1];
    endif;
  endfor;
  undefine writes[WRITES - 1];
  writes[WRITES - 1].used := false;
  Normalize();
end;

-- PROPERTIES

function WindowKept() : boolean;
var
  q : Psn;
  split : Psn;
begin
  if slot.valid then
    if slot.base != ghost.base | slot.head != ghost.head then
      return false;
    endif;
    split := Sub(slot.head, slot.count);
  else
    if !record_view.valid | record_view.base != ghost.base | record_view.head != ghost.head then
      return false;
    endif;
    split := ghost.head;
  endif;
  q := ghost.base;
  while q != ghost.head do
    if InWindow(q, split, ghost.head) then
      if slot.bank[q % CHIP] != q then
        return false;
      endif;
    elsif RingView(q % RING) != q then
      return false;
    endif;
    q := Add(q, 1);
  end;
  return true;
end;

invariant "every unacknowledged descriptor is held, in the host ring or on chip"
  WindowKept();

invariant "an evicted open window is in the table"
  !slot.valid & ghost.base != ghost.head -> table.valid;

invariant "every descriptor sent on a dropped plane is replayed"
  slot.valid & !Busy() -> !ghost.needs_job;

liveness "failover jobs finish"
  slot.valid & !Busy();

-- CASES THAT THE CHECK MUST REACH

cover "a job cut by a post"
  !COVERS | exists e : JobIndex do job[e].phase = JOB_RANGED & job[e].rest endexists;

cover "a rest job in flight"
  !COVERS | exists e : JobIndex do job[e].phase = JOB_RANGED & job[e].is_rest & !job[e].dead endexists;

cover "a crossbar read in flight while a post spills"
  !COVERS | exists e : JobIndex do job[e].phase = JOB_RANGED & job[e].granted endexists & slot.count = CHIP;

cover "descriptors on two planes"
  !COVERS | slot.valid & forall x : Plane do slot.mask[x] endforall;

cover "an evicted window on two planes"
  !COVERS | EVICTS = 0 | table.valid & forall x : Plane do table.mask[x] endforall;
