const
  CONNS : 3;
  WAYS : 2;                          -- one set
  PLANES : 2;
  PSN_MOD : 8;
  RING : 2;                          -- ring entries per connection
  CHIP : 1;                          -- on-chip window entries per slot
  TABLE : 1;                         -- evicted-window table entries
  WRITES : 2;                        -- outstanding AXI writes
  OFFERS : 4;                        -- posts and acknowledgments offered in one run
  DROPS : 1;                         -- plane drops in one run
  RESETS : 1;                        -- core resets and geometry commits in one run
  JOBS : 2;                          -- job entries of the sequencer
  LANES : 2;                         -- lanes, each sending its jobs in order
  RISING : PLANES;                   -- planes below this number may come back
  START_PSN : PSN_MOD - 1;           -- windows open just below the wrap
  COVERS : false;                    -- the failover cases below must be reached

  -- RULE SWITCHES
  -- Each switch is true in the checked model. Setting one false restores the
  -- earlier, faulty rule, and the checker must then fail.
  FIX_COUNT : true;                  -- refetch sets the on-chip count to 0
  FIX_READ_ORDER : true;             -- a read waits for overlapping write responses
  FIX_TABLE_WALK : true;             -- the walk covers the evicted-window table
  FIX_GEOMETRY : true;               -- a commit needs no slot, no table entry, no transfer
  FIX_RESET : true;                  -- a core reset clears the slot summary
  FIX_TABLE_REUSE : true;            -- a victim takes the requester's own table entry
  FIX_CHAIN : true;                  -- a post naming a down plane chains a second job
  FIX_RESTART : true;                -- a job whose plane drops restarts elsewhere
  FIX_HOLD : true;                   -- overflowing posts wait from the job's state read
  FIX_START : true;                  -- a start post clears the on-chip count
  FIX_ACK_DURING_FETCH : true;       -- an unknown acknowledgment waits while the handler is busy
  FIX_WALK_BUSY : true;              -- the walk chains a job for a busy slot posting on the dropped plane
  FIX_DISCARD_HEAD : true;           -- the discard compare uses the current head, not the end PSN
  FIX_START_NO_FETCH : true;         -- a start post that misses does not read the record
  FIX_PLANE_MOVE : true;             -- a post moving an open window to another plane starts a job
  FIX_CHAIN_BASE : true;             -- a chained job starts from the base, not the end PSN
  FIX_POST_DOWN : true;              -- a post owes a job when its plane was down at its transfer
  FIX_PLAN_MOVE : true;              -- a job taking a plane other than a post's since its state read chains
  FIX_END_SKIP : true;               -- an ended job sends nothing more
  FIX_WALK_ENDED : true;             -- the walk marks a slot held only by dead or ended jobs

type
  Conn : scalarset(CONNS);
  Way : 0..WAYS-1;
  WayOrNone : 0..WAYS;
  Plane : 0..PLANES-1;
  Psn : 0..PSN_MOD-1;
  Distance : 0..PSN_MOD-1;
  Count : 0..CHIP;
  Row : 0..CHIP-1;
  Index : 0..RING-1;
  Entry : 0..TABLE-1;
  EntryOrNone : 0..TABLE;
  Write : 0..WRITES-1;
  JobIndex : 0..JOBS-1;
  JobOrNone : 0..JOBS;
  JobCount : 0..JOBS;
  Lane : 0..LANES-1;

  Desc : record
    conn : Conn;
    psn : Psn;
  end;

  ContextRecord : record
    valid : boolean;
    base : Psn;
    head : Psn;
    plane : Plane;
  end;

  Slot : record
    valid : boolean;                 -- tag valid in the slot summary
    holds : boolean;                 -- slot state is the connection's current window
    conn : Conn;
    base : Psn;
    head : Psn;
    count : Count;
    plane : Plane;
    pending : boolean;               -- owes a job and has no live entry
    bank : array [Row] of Desc;
  end;

  JobPhase : enum { JOB_FREE, JOB_RANGED };

  Job : record
    phase : JobPhase;
    slot : Way;
    lane : Lane;
    planed : boolean;
    plane : Plane;                   -- plane the window moves to
    first : Psn;
    split : Psn;                     -- head - count at the state read
    stop : Psn;                      -- end PSN
    next_read : Psn;                 -- next host read
    next_send : Psn;
    copied : boolean;
    dead : boolean;                  -- its plane dropped, a new entry restarts it
    ended : boolean;                 -- a start post ended it
    follow : boolean;
    posted : boolean;                -- a post was accepted since the state read
    post_plane : Plane;
    staging : array [Index] of Desc;
  end;

  LaneQueue : record
    count : JobCount;
    entry : array [JobIndex] of JobIndex;
  end;

  HandlerPhase : enum { MISS_IDLE, MISS_EVICT, MISS_FETCH };
  Source : enum { FROM_POST, FROM_ACK, FROM_WALK };

  Handler : record
    phase : HandlerPhase;
    way : Way;
    requester : Conn;
    source : Source;
    start : boolean;
    failover : boolean;
    from_table : boolean;
    table_plane : Plane;
  end;

  TableEntry : record
    valid : boolean;
    conn : Conn;
    plane : Plane;
    failover : boolean;
  end;

  AxiWrite : record
    used : boolean;
    is_record : boolean;
    conn : Conn;
    index : Index;
    desc : Desc;
    context : ContextRecord;
  end;

  PostRequest : record
    full : boolean;
    conn : Conn;
    psn : Psn;
    start : boolean;
    plane : Plane;
    down : boolean;                  -- plane down at the transfer or dropped since
  end;

  AckRequest : record
    full : boolean;
    conn : Conn;
    psn : Psn;
  end;

  GhostWindow : record
    opened : boolean;
    base : Psn;
    head : Psn;
    plane : Plane;
    needs_job : boolean;             -- descriptors were sent on a plane that dropped
    lost_from : Psn;                 -- oldest of them
    sent_on : array [Index] of Plane;
  end;

  GhostJob : record
    active : boolean;
    next : Psn;
    stop : Psn;
  end;

var
  plane_up : array [Plane] of boolean;
  slot : array [Way] of Slot;
  job : array [JobIndex] of Job;
  lane : array [Lane] of LaneQueue;
  handler : Handler;
  table : array [Entry] of TableEntry;
  writes : array [Write] of AxiWrite;
  ring : array [Conn] of array [Index] of Desc;
  context : array [Conn] of ContextRecord;
  post : PostRequest;
  ack : AckRequest;
  ghost : array [Conn] of GhostWindow;
  ghost_job : array [Conn] of GhostJob;
  offers_left : 0..OFFERS;
  drops_left : 0..DROPS;
  resets_left : 0..RESETS;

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

function InWindow(p : Psn; base : Psn; head : Psn) : boolean;
begin
  return Dist(base, p) < Dist(base, head);
end;

-- LOOKUPS

function HitWay(c : Conn) : WayOrNone;
begin
  for w : Way do
    if slot[w].valid & slot[w].conn = c then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function HolderWay(c : Conn) : WayOrNone;
begin
  for w : Way do
    if slot[w].holds & slot[w].conn = c then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function TableFind(c : Conn) : EntryOrNone;
begin
  for e : Entry do
    if table[e].valid & table[e].conn = c then
      return e;
    endif;
  endfor;
  return TABLE;
end;

function TableFree() : EntryOrNone;
begin
  for e : Entry do
    if !table[e].valid then
      return e;
    endif;
  endfor;
  return TABLE;
end;

function SlotOpen(w : Way) : boolean;
begin
  return slot[w].holds & slot[w].base != slot[w].head;
end;

function Fetching(c : Conn) : boolean;
begin
  return handler.phase != MISS_IDLE & handler.requester = c;
end;

function SameDesc(d : Desc; c : Conn; p : Psn) : boolean;
begin
  return !isundefined(d.conn) & d.conn = c & d.psn = p;
end;

procedure CopyDesc(var target : Desc; source : Desc);
begin
  if isundefined(source.conn) then
    undefine target;
  else
    target := source;
  endif;
end;

-- HOST MEMORY AS SEEN WITH WRITES IN FLIGHT

function RingView(c : Conn; i : Index) : Desc;
var
  found : Desc;
begin
  undefine found;
  CopyDesc(found, ring[c][i]);
  for k : Write do
    if writes[k].used & !writes[k].is_record & writes[k].conn = c & writes[k].index = i then
      CopyDesc(found, writes[k].desc);
    endif;
  endfor;
  return found;
end;

function ContextView(c : Conn) : ContextRecord;
var
  found : ContextRecord;
begin
  found := context[c];
  for k : Write do
    if writes[k].used & writes[k].is_record & writes[k].conn = c then
      found := writes[k].context;
    endif;
  endfor;
  return found;
end;

function RingBusy(c : Conn; i : Index) : boolean;
begin
  return exists k : Write do
    writes[k].used & !writes[k].is_record & writes[k].conn = c & writes[k].index = i
  endexists;
end;

function ContextBusy(c : Conn) : boolean;
begin
  return exists k : Write do
    writes[k].used & writes[k].is_record & writes[k].conn = c
  endexists;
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

function WriteTail() : Write;
begin
  for k : Write do
    if !writes[k].used then
      return k;
    endif;
  endfor;
  error "write table overflow";
  return 0;
end;

procedure WriteRing(c : Conn; i : Index; d : Desc);
var
  k : Write;
begin
  k := WriteTail();
  undefine writes[k];
  writes[k].used := true;
  writes[k].is_record := false;
  writes[k].conn := c;
  writes[k].index := i;
  CopyDesc(writes[k].desc, d);
end;

procedure WriteContext(c : Conn; r : ContextRecord);
var
  k : Write;
begin
  k := WriteTail();
  undefine writes[k];
  writes[k].used := true;
  writes[k].is_record := true;
  writes[k].conn := c;
  writes[k].context := r;
end;

-- Host memory that no live window can read is undefined, so stale copies do
-- not multiply the state space. A resident connection's record is stale for
-- the same reason, since the next eviction rewrites it.
procedure Normalize(c : Conn);
var
  live : boolean;
  q : Psn;
begin
  for i : Index do
    live := false;
    if ghost[c].opened then
      q := ghost[c].base;
      while q != ghost[c].head do
        if q % RING = i then
          live := true;
        endif;
        q := Add(q, 1);
      end;
    endif;
    if !live & !RingBusy(c, i) then
      undefine ring[c][i];
    endif;
    if !live & ghost[c].opened then
      undefine ghost[c].sent_on[i];
    endif;
  endfor;
  if HolderWay(c) != WAYS & !ContextBusy(c) then
    undefine context[c];
    context[c].valid := false;
  endif;
end;

-- JOBS

-- A slot is busy while it owes a job or an entry of any kind refers to it.
function Busy(w : Way) : boolean;
begin
  return slot[w].pending
    | exists e : JobIndex do job[e].phase != JOB_FREE & job[e].slot = w endexists;
end;

function LiveJob(w : Way) : JobOrNone;
begin
  for e : JobIndex do
    if job[e].phase != JOB_FREE & job[e].slot = w & !job[e].dead & !job[e].ended then
      return e;
    endif;
  endfor;
  return JOBS;
end;

-- The ghost keeps the oldest unacknowledged PSN that still owes a replay.
procedure GhostLose(c : Conn; q : Psn);
begin
  if !ghost[c].needs_job | Dist(ghost[c].base, q) < Dist(ghost[c].base, ghost[c].lost_from) then
    ghost[c].needs_job := true;
    ghost[c].lost_from := q;
  endif;
end;

-- A post or a drop that owes a job marks the slot, or the job that has read
-- its state. A job that has not read its state covers the window anyway.
procedure OweJob(w : Way);
var
  e : JobOrNone;
begin
  e := LiveJob(w);
  if e = JOBS then
    slot[w].pending := true;
  elsif job[e].phase = JOB_RANGED & FIX_CHAIN then
    job[e].follow := true;
  endif;
end;

procedure FreeJob(e : JobIndex);
begin
  undefine job[e];
  job[e].phase := JOB_FREE;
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

function LaneHead(l : Lane; e : JobIndex) : boolean;
begin
  return lane[l].count > 0 & lane[l].entry[0] = e;
end;

-- The ghost job ends with the live entry. What it has not yet sent is owed
-- by the restart.
procedure GhostStop(c : Conn);
var
  q : Psn;
begin
  if ghost_job[c].active then
    q := ghost_job[c].next;
    while q != ghost_job[c].stop do
      if ghost[c].opened & InWindow(q, ghost[c].base, ghost[c].head) then
        GhostLose(c, q);
      endif;
      q := Add(q, 1);
    end;
  endif;
  undefine ghost_job[c];
  ghost_job[c].active := false;
end;

-- A job whose plane dropped is dead. Its slot goes back to the pending set at
-- once, and the restart covers the same range, so the follow bit clears.
procedure KillJob(e : JobIndex);
var
  w : Way;
begin
  w := job[e].slot;
  job[e].dead := true;
  job[e].follow := false;
  job[e].copied := false;
  for i : Index do
    undefine job[e].staging[i];
  endfor;
  GhostStop(slot[w].conn);
  slot[w].pending := true;
end;

-- MISS HANDLER

function VictimAllowed(w : Way; c : Conn) : boolean;
var
  free_way : boolean;
  closed_way : boolean;
  room : boolean;
begin
  free_way := exists v : Way do !slot[v].valid & !slot[v].holds endexists;
  closed_way := exists v : Way do slot[v].valid & !Busy(v) & !SlotOpen(v) endexists;
  if !slot[w].valid & !slot[w].holds then
    return true;
  endif;
  if free_way | !slot[w].valid | Busy(w) then
    return false;
  endif;
  if closed_way & SlotOpen(w) then
    return false;
  endif;
  if !SlotOpen(w) then
    return true;
  endif;

  -- open victim needs room in the table
  room := TableFree() != TABLE;
  if FIX_TABLE_REUSE & TableFind(c) != TABLE then
    room := true;
  endif;
  return room;
end;

procedure StartMiss(c : Conn; w : Way; source : Source);
var
  e : EntryOrNone;
  f : EntryOrNone;
begin
  undefine handler;
  handler.phase := MISS_EVICT;
  handler.way := w;
  handler.requester := c;
  handler.source := source;
  handler.start := source = FROM_POST & post.start;
  handler.failover := false;
  handler.from_table := false;

  -- requester leaves the table
  e := TableFind(c);
  if e != TABLE then
    handler.from_table := true;
    handler.table_plane := table[e].plane;
    handler.failover := table[e].failover;
    if FIX_TABLE_REUSE then
      undefine table[e];
      table[e].valid := false;
    endif;
  endif;

  -- victim leaves the tags at once and enters the table
  slot[w].valid := false;
  if SlotOpen(w) then
    f := TableFree();
    assert f != TABLE "victim open with the table full";
    table[f].valid := true;
    table[f].conn := slot[w].conn;
    table[f].plane := slot[w].plane;
    table[f].failover := false;
  endif;
  if !slot[w].holds then
    handler.phase := MISS_FETCH;
  endif;
end;

-- POST AND ACKNOWLEDGMENT

function PostHeld(w : Way) : boolean;
var
  spills : boolean;
  e : JobOrNone;
begin
  if post.start then
    return false;
  endif;
  spills := post.psn = slot[w].head & Dist(slot[w].base, slot[w].head) < RING & slot[w].count = CHIP;
  if spills & WritesFree() = 0 then
    return true;
  endif;
  e := LiveJob(w);
  if spills & e != JOBS then
    if job[e].phase != JOB_RANGED | job[e].copied then
      return false;
    elsif FIX_HOLD then
      return true;
    else
      return job[e].next_read != job[e].first;
    endif;
  endif;
  return false;
end;

procedure GhostPost(c : Conn; p : Psn; start : boolean; x : Plane; down : boolean);
begin
  if start then
    ghost[c].opened := true;
    ghost[c].base := p;
    ghost[c].head := p;
    ghost[c].plane := x;
    ghost[c].needs_job := false;
    undefine ghost[c].lost_from;
    undefine ghost[c].sent_on;
    undefine ghost_job[c];
    ghost_job[c].active := false;
  endif;
  if !ghost[c].opened | p != ghost[c].head | Dist(ghost[c].base, ghost[c].head) >= RING then
    return;
  endif;
  ghost[c].head := Add(p, 1);
  ghost[c].plane := x;
  ghost[c].sent_on[p % RING] := x;
  if down | !plane_up[x] then
    GhostLose(c, p);
  endif;
end;

procedure GhostAck(c : Conn; a : Psn);
begin
  if ghost[c].opened & InWindow(a, ghost[c].base, ghost[c].head) then
    ghost[c].base := Add(a, 1);
    if ghost[c].needs_job & !InWindow(ghost[c].lost_from, ghost[c].base, ghost[c].head) then
      ghost[c].lost_from := ghost[c].base;
    endif;
  endif;
end;

procedure ClearPost();
begin
  undefine post;
  post.full := false;
end;

procedure ClearAck();
begin
  undefine ack;
  ack.full := false;
end;

-- RESET AND GEOMETRY

procedure ClearJobs();
begin
  for w : Way do
    slot[w].pending := false;
  endfor;
  for e : JobIndex do
    FreeJob(e);
  endfor;
  for l : Lane do
    undefine lane[l];
    lane[l].count := 0;
  endfor;
end;

procedure ForgetConnection(c : Conn);
begin
  undefine ghost[c];
  ghost[c].opened := false;
  undefine ghost_job[c];
  ghost_job[c].active := false;
end;

startstate "reset"
begin
  for x : Plane do
    plane_up[x] := true;
  endfor;
  for w : Way do
    undefine slot[w];
    slot[w].valid := false;
    slot[w].holds := false;
  endfor;
  ClearJobs();
  undefine handler;
  handler.phase := MISS_IDLE;
  for e : Entry do
    undefine table[e];
    table[e].valid := false;
  endfor;
  for k : Write do
    undefine writes[k];
    writes[k].used := false;
  endfor;
  for c : Conn do
    undefine ring[c];
    undefine context[c];
    context[c].valid := false;
    ForgetConnection(c);
  endfor;
  ClearPost();
  ClearAck();
  offers_left := OFFERS;
  drops_left := DROPS;
  resets_left := RESETS;
end;

-- SENDER AND RECEIVER

ruleset c : Conn; x : Plane do
  rule "post with start"
    !post.full & offers_left > 0
  ==>
  begin
    offers_left := offers_left - 1;
    post.full := true;
    post.conn := c;
    post.psn := START_PSN;
    post.start := true;
    post.plane := x;
    post.down := !plane_up[x];
  end;
endruleset;

-- Posts without start carry the expected PSN. A connection keeps its plane
-- while its window is open, except that a post may name a plane that the
-- sender has not yet seen drop.
ruleset c : Conn; x : Plane do
  rule "post"
    !post.full & ghost[c].opened & offers_left > 0
    & (x = ghost[c].plane | !plane_up[x] | ghost[c].base = ghost[c].head)
  ==>
  begin
    offers_left := offers_left - 1;
    post.full := true;
    post.conn := c;
    post.psn := ghost[c].head;
    post.start := false;
    post.plane := x;
    post.down := !plane_up[x];
  end;
endruleset;

ruleset c : Conn; a : Psn do
  rule "acknowledgment"
    !ack.full & offers_left > 0
    & (ghost[c].opened & InWindow(a, ghost[c].base, ghost[c].head)
       | !ghost[c].opened & a = 0)
  ==>
  begin
    offers_left := offers_left - 1;
    ack.full := true;
    ack.conn := c;
    ack.psn := a;
  end;
endruleset;

ruleset x : Plane do
  rule "plane drop"
    plane_up[x] & drops_left > 0
  ==>
  var
    q : Psn;
  begin
    drops_left := drops_left - 1;
    plane_up[x] := false;

    -- a post on its way to the pipeline keeps the drop
    if post.full & post.plane = x then
      post.down := true;
    endif;

    -- jobs sending on the dropped plane restart
    for e : JobIndex do
      if job[e].phase = JOB_RANGED & !job[e].dead & !job[e].ended & job[e].planed
         & job[e].plane = x & FIX_RESTART then
        KillJob(e);
      endif;
    endfor;

    -- walk the slot summary
    for w : Way do
      if slot[w].valid & slot[w].plane = x & SlotOpen(w) & !slot[w].pending
         & (FIX_WALK_ENDED ? LiveJob(w) = JOBS : !Busy(w)) then
        slot[w].pending := true;
      endif;
    endfor;

    -- A post accepted since a job's state read lies past its end. When its
    -- plane drops, the job is followed by another.
    for e : JobIndex do
      if job[e].phase = JOB_RANGED & !job[e].dead & !job[e].ended & job[e].posted
         & job[e].post_plane = x & !(job[e].planed & job[e].plane = x) & FIX_WALK_BUSY then
        job[e].follow := true;
      endif;
    endfor;

    -- walk the evicted-window table
    if FIX_TABLE_WALK then
      for e : Entry do
        if table[e].valid & table[e].plane = x then
          table[e].failover := true;
        endif;
      endfor;
      if handler.phase != MISS_IDLE & handler.from_table & handler.table_plane = x then
        handler.failover := true;
      endif;
    endif;

    for c : Conn do
      if ghost[c].opened then
        q := ghost[c].head;
        while q != ghost[c].base do
          q := Sub(q, 1);
          if ghost[c].sent_on[q % RING] = x
             & !(ghost_job[c].active & InWindow(q, ghost_job[c].next, ghost_job[c].stop)) then
            GhostLose(c, q);
          endif;
        end;
      endif;
    endfor;
  end;

  rule "plane rise"
    x < RISING & !plane_up[x]
  ==>
  begin
    plane_up[x] := true;
  end;
endruleset;

-- A core reset loses the port registers, the slot summary, the table, the
-- jobs and every write that has not landed. Windows are forgotten, and each
-- connection must be opened again with a start post.
rule "core reset"
  resets_left > 0 & exists w : Way do slot[w].holds endexists
==>
begin
  cover !COVERS | exists e : JobIndex do job[e].phase != JOB_FREE endexists
    "core reset with a job in flight";
  resets_left := resets_left - 1;
  for w : Way do
    if FIX_RESET then
      slot[w].valid := false;
      slot[w].holds := false;
      undefine slot[w].conn;
      undefine slot[w].base;
      undefine slot[w].head;
      undefine slot[w].count;
      undefine slot[w].plane;
    endif;
  endfor;
  ClearJobs();
  undefine handler;
  handler.phase := MISS_IDLE;
  for e : Entry do
    undefine table[e];
    table[e].valid := false;
  endfor;
  for k : Write do
    undefine writes[k];
    writes[k].used := false;
  endfor;
  for c : Conn do
    ForgetConnection(c);
  endfor;
  ClearPost();
  ClearAck();
end;

-- A geometry commit moves every ring and record, so the block sees fresh
-- memory. Closed connections are forgotten and opened again with start.
rule "geometry commit"
  (!FIX_GEOMETRY
   | (forall w : Way do !slot[w].valid & !slot[w].holds endforall)
     & (forall e : Entry do !table[e].valid endforall)
     & (forall k : Write do !writes[k].used endforall)
     & handler.phase = MISS_IDLE)
  & exists c : Conn do ghost[c].opened endexists & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  for c : Conn do
    undefine ring[c];
    undefine context[c];
    context[c].valid := false;
    if ghost[c].opened & ghost[c].base = ghost[c].head then
      ForgetConnection(c);
    endif;
  endfor;
end;

-- POST PORT

rule "post hit"
  post.full & HitWay(post.conn) != WAYS & !PostHeld(HitWay(post.conn))
==>
var
  w : Way;
  c : Conn;
  p : Psn;
  e : JobOrNone;
  moved : boolean;
  down : boolean;
begin
  w := HitWay(post.conn);
  c := post.conn;
  p := post.psn;
  alias s : slot[w] do
    -- A start post ends the slot's job. What the job has not sent is dropped.
    if post.start then
      s.base := p;
      s.head := p;
      if FIX_START then
        s.count := 0;
      endif;
      s.pending := false;
      e := LiveJob(w);
      if e != JOBS then
        job[e].ended := true;
        job[e].follow := false;
      endif;
    endif;

    if p = s.head & Dist(s.base, s.head) < RING then
      moved := FIX_PLANE_MOVE & s.base != s.head & post.plane != s.plane;
      down := !plane_up[post.plane] | FIX_POST_DOWN & post.down;

      -- the oldest on-chip descriptor shares the row of the new one
      if s.count = CHIP then
        WriteRing(c, Sub(p, CHIP) % RING, s.bank[p % CHIP]);
      else
        s.count := s.count + 1;
      endif;
      s.bank[p % CHIP].conn := c;
      s.bank[p % CHIP].psn := p;
      s.head := Add(p, 1);
      s.plane := post.plane;

      e := LiveJob(w);
      if e != JOBS & job[e].phase = JOB_RANGED then
        job[e].posted := true;
        job[e].post_plane := post.plane;
      endif;

      -- Descriptors left on the old plane would be missed by a later walk,
      -- so a move replays the window as a post to a down plane does.
      if down | moved then
        OweJob(w);
      endif;
    endif;
  endalias;

  cover !COVERS | post.down & plane_up[post.plane] & !post.start
    "post down at its transfer and up at its application";
  cover !COVERS | !post.start & exists e : JobIndex do
      job[e].phase = JOB_RANGED & job[e].slot = w & !job[e].dead & !job[e].ended
    endexists
    "post past the end of a job";
  GhostPost(c, p, post.start, post.plane, post.down);
  Normalize(c);
  ClearPost();
end;

ruleset w : Way do
  rule "post miss"
    post.full & HitWay(post.conn) = WAYS & handler.phase = MISS_IDLE
    & VictimAllowed(w, post.conn)
  ==>
  begin
    StartMiss(post.conn, w, FROM_POST);
  end;
endruleset;

-- ACKNOWLEDGMENT PORT

rule "acknowledgment hit"
  ack.full & HitWay(ack.conn) != WAYS
==>
var
  w : Way;
  a : Psn;
begin
  w := HitWay(ack.conn);
  a := ack.psn;
  alias s : slot[w] do
    if InWindow(a, s.base, s.head) then
      s.base := Add(a, 1);
      if Dist(s.base, s.head) < s.count then
        s.count := Dist(s.base, s.head);
      endif;
    endif;
  endalias;
  cover !COVERS | exists e : JobIndex do
      job[e].phase = JOB_RANGED & job[e].slot = w & !job[e].dead & job[e].next_send != job[e].stop
    endexists
    "acknowledgment during a fill";
  GhostAck(ack.conn, a);
  Normalize(ack.conn);
  ClearAck();
end;

ruleset w : Way do
  rule "acknowledgment miss"
    ack.full & HitWay(ack.conn) = WAYS & TableFind(ack.conn) != TABLE
    & handler.phase = MISS_IDLE & VictimAllowed(w, ack.conn)
  ==>
  begin
    StartMiss(ack.conn, w, FROM_ACK);
  end;
endruleset;

-- An acknowledgment that finds neither slot nor entry is judged only while the
-- miss handler is idle, since the connection may be the one being fetched.
rule "acknowledgment unknown"
  ack.full & HitWay(ack.conn) = WAYS & TableFind(ack.conn) = TABLE
  & (FIX_ACK_DURING_FETCH ? handler.phase = MISS_IDLE : true)
==>
begin
  assert !(ghost[ack.conn].opened & InWindow(ack.psn, ghost[ack.conn].base, ghost[ack.conn].head))
    "acknowledgment of an open window dropped as unknown";
  ClearAck();
end;

-- MISS HANDLER STEPS

ruleset e : Entry; w : Way do
  rule "failover refetch"
    table[e].valid & table[e].failover & handler.phase = MISS_IDLE
    & HitWay(table[e].conn) = WAYS & VictimAllowed(w, table[e].conn)
  ==>
  begin
    StartMiss(table[e].conn, w, FROM_WALK);
  end;
endruleset;

rule "evict victim"
  handler.phase = MISS_EVICT & WritesFree() >= slot[handler.way].count + 1
==>
var
  v : Conn;
  q : Psn;
  r : ContextRecord;
begin
  alias s : slot[handler.way] do
    v := s.conn;

    -- window spill, then the record
    q := Sub(s.head, s.count);
    while q != s.head do
      WriteRing(v, q % RING, s.bank[q % CHIP]);
      q := Add(q, 1);
    end;
    r.valid := true;
    r.base := s.base;
    r.head := s.head;
    r.plane := s.plane;
    WriteContext(v, r);

    s.holds := false;
    undefine s.conn;
    undefine s.base;
    undefine s.head;
    undefine s.count;
    undefine s.plane;
  endalias;
  handler.phase := MISS_FETCH;
end;

-- A start post needs no record. Skipping the read also keeps a record left
-- from before a core reset from reviving a forgotten window.
rule "fetch and install"
  handler.phase = MISS_FETCH
  & (!FIX_READ_ORDER | !ContextBusy(handler.requester) | FIX_START_NO_FETCH & handler.start)
==>
var
  c : Conn;
  r : ContextRecord;
  e : EntryOrNone;
begin
  c := handler.requester;
  if FIX_START_NO_FETCH & handler.start then
    undefine r;
    r.valid := false;
  else
    r := context[c];
  endif;
  if handler.source != FROM_POST & !r.valid then
    error "refetch found no record for a connection with an open window";
  endif;

  e := TableFind(c);
  if e != TABLE then
    handler.failover := handler.failover | table[e].failover;
    undefine table[e];
    table[e].valid := false;
  endif;

  alias s : slot[handler.way] do
    s.valid := true;
    s.holds := true;
    s.conn := c;
    s.pending := false;
    if FIX_START_NO_FETCH & handler.start then
      s.base := post.psn;
      s.head := post.psn;
      s.plane := post.plane;
      ghost[c].opened := true;
      ghost[c].base := post.psn;
      ghost[c].head := post.psn;
      ghost[c].plane := post.plane;
      ghost[c].needs_job := false;
      undefine ghost[c].lost_from;
      undefine ghost[c].sent_on;
    elsif r.valid then
      s.base := r.base;
      s.head := r.head;
      s.plane := r.plane;
    else
      s.base := 0;
      s.head := 0;
      s.plane := 0;
    endif;
    if FIX_COUNT then
      s.count := 0;
    elsif Dist(s.base, s.head) < CHIP then
      s.count := Dist(s.base, s.head);
    else
      s.count := CHIP;
    endif;
    if handler.failover | s.base != s.head & !plane_up[s.plane] then
      s.pending := true;
    endif;
  endalias;

  Normalize(c);
  undefine handler;
  handler.phase := MISS_IDLE;
end;

-- FAILOVER JOBS

-- Acknowledgments can pass the end PSN once posts follow the state read, so
-- the compare is made against the current head.
function Unacknowledged(e : JobIndex; q : Psn) : boolean;
var
  w : Way;
begin
  w := job[e].slot;
  if FIX_DISCARD_HEAD then
    return InWindow(q, slot[w].base, slot[w].head);
  else
    return InWindow(q, slot[w].base, job[e].stop);
  endif;
end;

-- entries that still send rows
function Sends(e : JobIndex) : boolean;
begin
  return job[e].phase = JOB_RANGED & !job[e].dead & (!job[e].ended | !FIX_END_SKIP);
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

-- A row of the host part can leave once its read has landed, a row of the
-- on-chip part once the window is copied.
function RowReady(e : JobIndex; q : Psn) : boolean;
begin
  if Dist(job[e].first, q) < Dist(job[e].first, job[e].split) then
    return Dist(job[e].first, q) < Dist(job[e].first, job[e].next_read);
  endif;
  return job[e].copied;
end;

-- The lane with the fewest jobs takes the job, standing in for the fewest
-- rows reserved.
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

-- The state read fixes the range and places the job in a lane.
procedure JobRange(e : JobIndex; resume : boolean; resume_psn : Psn);
var
  c : Conn;
  l : Lane;
begin
  l := LaneChoice();
  alias s : slot[job[e].slot]; j : job[e] do
    c := s.conn;
    if resume & Dist(s.base, resume_psn) <= Dist(s.base, s.head) then
      j.first := resume_psn;
    else
      j.first := s.base;
    endif;
    j.split := Sub(s.head, s.count);
    if Dist(s.base, j.split) < Dist(s.base, j.first) then
      j.split := j.first;
    endif;
    j.stop := s.head;
    j.next_read := j.first;
    j.next_send := j.first;
    j.phase := JOB_RANGED;
    j.lane := l;
    lane[l].entry[lane[l].count] := e;
    lane[l].count := lane[l].count + 1;

    if ghost[c].needs_job & Dist(s.base, j.first) <= Dist(s.base, ghost[c].lost_from) then
      ghost[c].needs_job := false;
      undefine ghost[c].lost_from;
    endif;
    ghost_job[c].active := true;
    ghost_job[c].next := j.first;
    ghost_job[c].stop := j.stop;
  endalias;
end;

-- A pending slot takes a free entry while a plane is up, and the entry reads
-- the slot's state. Both are one step here, because a post applied between
-- them is covered by the job either way.
ruleset w : Way do
  rule "job state read"
    slot[w].pending & FreeEntry() != JOBS & exists x : Plane do plane_up[x] endexists
  ==>
  var
    e : JobIndex;
  begin
    e := FreeEntry();
    slot[w].pending := false;
    undefine job[e];
    job[e].slot := w;
    job[e].planed := false;
    job[e].copied := false;
    job[e].dead := false;
    job[e].ended := false;
    job[e].follow := false;
    job[e].posted := false;
    JobRange(e, false, 0);
  end;
endruleset;

ruleset e : JobIndex do
  -- A dead job's host reads still complete. Their data is not kept.
  rule "job host read"
    job[e].phase = JOB_RANGED & job[e].next_read != job[e].split
    & (!FIX_READ_ORDER | !RingBusy(slot[job[e].slot].conn, job[e].next_read % RING))
  ==>
  begin
    alias j : job[e] do
      if Sends(e) then
        CopyDesc(j.staging[j.next_read % RING], ring[slot[j.slot].conn][j.next_read % RING]);
      endif;
      j.next_read := Add(j.next_read, 1);
    endalias;
  end;

  -- The copy selector serves a job with a held post at once (early copy), and
  -- any other job when its lane reaches the on-chip part (direct copy). Both
  -- take the window as it is when the window register is loaded.
  rule "job on-chip copy"
    Sends(e) & !job[e].copied
    & (post.full & HitWay(post.conn) = job[e].slot & PostHeld(job[e].slot)
       | LaneHead(job[e].lane, e) & Dist(job[e].first, job[e].next_send) >= Dist(job[e].first, job[e].split))
  ==>
  var
    q : Psn;
  begin
    alias j : job[e] do
      q := j.split;
      while q != j.stop do
        CopyDesc(j.staging[q % RING], slot[j.slot].bank[q % CHIP]);
        q := Add(q, 1);
      end;
      j.copied := true;
    endalias;
  end;

  -- Staging exit: an acknowledged row is discarded, any other is sent on the
  -- job's reissue port.
  rule "job replay"
    Sends(e) & job[e].planed & LaneHead(job[e].lane, e) & job[e].next_send != job[e].stop
    & RowReady(e, job[e].next_send)
    & (plane_up[job[e].plane] | !Unacknowledged(e, job[e].next_send))
  ==>
  var
    c : Conn;
    q : Psn;
    r : Psn;
  begin
    c := slot[job[e].slot].conn;
    q := job[e].next_send;
    if Unacknowledged(e, q) then
      assert ghost_job[c].active "replay without a job";
      assert InWindow(q, ghost_job[c].next, ghost_job[c].stop) "replay out of PSN order";
      r := ghost_job[c].next;
      while r != q do
        assert !InWindow(r, ghost[c].base, ghost[c].head) "unacknowledged PSN skipped in replay";
        r := Add(r, 1);
      end;
      assert SameDesc(job[e].staging[q % RING], c, q) "replayed descriptor is lost or belongs to another PSN";
      ghost_job[c].next := Add(q, 1);
      ghost[c].sent_on[q % RING] := job[e].plane;
    endif;
    undefine job[e].staging[q % RING];
    job[e].next_send := Add(q, 1);
  end;

  -- A dead or ended job leaves its lane unsent once it reaches the head.
  rule "job skipped"
    job[e].phase = JOB_RANGED & !Sends(e) & LaneHead(job[e].lane, e)
    & job[e].next_read = job[e].split
  ==>
  begin
    LanePop(job[e].lane);
    FreeJob(e);
  end;
endruleset;

-- The job at the head of its lane takes a plane that is up before its first
-- row leaves. Posts accepted since its state read lie past its end, and a
-- plane other than theirs would split the window over two planes.
ruleset e : JobIndex; x : Plane do
  rule "job plane"
    Sends(e) & LaneHead(job[e].lane, e) & !job[e].planed & plane_up[x]
  ==>
  var
    c : Conn;
  begin
    c := slot[job[e].slot].conn;
    job[e].planed := true;
    job[e].plane := x;
    slot[job[e].slot].plane := x;
    if !job[e].ended then
      ghost[c].plane := x;
    endif;
    if FIX_PLAN_MOVE & job[e].posted & job[e].post_plane != x & FIX_CHAIN then
      job[e].follow := true;
    endif;
  end;
endruleset;

ruleset e : JobIndex do
  rule "job done"
    Sends(e) & job[e].planed & LaneHead(job[e].lane, e) & job[e].next_send = job[e].stop
    & job[e].next_read = job[e].split
  ==>
  var
    c : Conn;
    r : Psn;
    stop : Psn;
  begin
    c := slot[job[e].slot].conn;
    if !job[e].ended then
      r := ghost_job[c].next;
      while r != ghost_job[c].stop do
        assert !InWindow(r, ghost[c].base, ghost[c].head) "unacknowledged PSN missing at the end of a job";
        r := Add(r, 1);
      end;
      undefine ghost_job[c];
      ghost_job[c].active := false;
    endif;

    LanePop(job[e].lane);
    stop := job[e].stop;
    if job[e].follow & !job[e].ended then
      -- A chain that started from the end PSN would leave the first part of
      -- the window on the first job's plane, where a later drop loses it.
      alias j : job[e] do
        undefine j.plane;
        undefine j.post_plane;
        undefine j.staging;
        j.planed := false;
        j.copied := false;
        j.follow := false;
        j.posted := false;
      endalias;
      JobRange(e, !FIX_CHAIN_BASE, stop);
    else
      FreeJob(e);
    endif;
  end;
endruleset;

-- AXI FABRIC
-- One ID, so writes complete in issue order. A write lands and is answered in
-- one step, which may come any time after its issue.

rule "write completes"
  writes[0].used
==>
begin
  if writes[0].is_record then
    context[writes[0].conn] := writes[0].context;
  else
    CopyDesc(ring[writes[0].conn][writes[0].index], writes[0].desc);
  endif;
  for k : Write do
    if k < WRITES - 1 then
      writes[k] := writes[k + 1];
    endif;
  endfor;
  undefine writes[WRITES - 1];
  writes[WRITES - 1].used := false;
  for c : Conn do
    Normalize(c);
  endfor;
end;

-- PROPERTIES

function WindowKept(c : Conn) : boolean;
var
  w : WayOrNone;
  r : ContextRecord;
  q : Psn;
  split : Psn;
begin
  if !ghost[c].opened then
    return true;
  endif;
  w := HolderWay(c);
  if w != WAYS then
    if slot[w].base != ghost[c].base | slot[w].head != ghost[c].head then
      return false;
    endif;
    if slot[w].count > Dist(slot[w].base, slot[w].head) then
      return false;
    endif;
    split := Sub(slot[w].head, slot[w].count);
    q := ghost[c].base;
    while q != ghost[c].head do
      if InWindow(q, split, slot[w].head) then
        if !SameDesc(slot[w].bank[q % CHIP], c, q) then
          return false;
        endif;
      elsif !SameDesc(RingView(c, q % RING), c, q) then
        return false;
      endif;
      q := Add(q, 1);
    end;
    return true;
  endif;

  if Fetching(c) & ghost[c].base = ghost[c].head then
    return true;
  endif;
  r := ContextView(c);
  if !r.valid | r.base != ghost[c].base | r.head != ghost[c].head then
    return false;
  endif;
  q := ghost[c].base;
  while q != ghost[c].head do
    if !SameDesc(RingView(c, q % RING), c, q) then
      return false;
    endif;
    q := Add(q, 1);
  end;
  return true;
end;

invariant "every unacknowledged descriptor is held once, in host ring or on chip, with its own data"
  forall c : Conn do WindowKept(c) endforall;

invariant "an evicted open window is in the table"
  forall c : Conn do
    ghost[c].opened & ghost[c].base != ghost[c].head & HolderWay(c) = WAYS & !Fetching(c)
    -> TableFind(c) != TABLE
  endforall;

invariant "no slot keeps an open window of a forgotten connection"
  forall w : Way do
    slot[w].valid -> ghost[slot[w].conn].opened | slot[w].base = slot[w].head & !Busy(w)
  endforall;

invariant "every window sent on a dropped plane is replayed"
  handler.phase = MISS_IDLE
  & (forall w : Way do !Busy(w) endforall)
  & (forall e : Entry do !table[e].valid | !table[e].failover endforall)
  -> forall c : Conn do
       !(ghost[c].opened & ghost[c].needs_job & ghost[c].base != ghost[c].head)
     endforall;

liveness "post port proceeds"
  !post.full;

liveness "acknowledgment port proceeds"
  !ack.full;

liveness "failover jobs finish"
  forall w : Way do !Busy(w) endforall;

-- CASES THAT THE CHECK MUST REACH

cover "no plane up with a job in flight"
  !COVERS | (forall x : Plane do !plane_up[x] endforall)
            & exists e : JobIndex do job[e].phase != JOB_FREE endexists;

cover "jobs of both ways in flight"
  !COVERS | job[0].phase != JOB_FREE & job[1].phase != JOB_FREE & job[0].slot != job[1].slot;

cover "a dead job and its restart"
  !COVERS | exists e : JobIndex do exists f : JobIndex do
              e != f & job[e].phase != JOB_FREE & job[f].phase != JOB_FREE
              & job[e].slot = job[f].slot & job[e].dead & !job[f].dead
            endexists endexists;

cover "a post held for a job's copy"
  !COVERS | post.full & !post.start & HitWay(post.conn) != WAYS & WritesFree() > 0
            & LiveJob(HitWay(post.conn)) != JOBS & PostHeld(HitWay(post.conn));

cover "an ended job in its lane"
  !COVERS | exists e : JobIndex do job[e].phase != JOB_FREE & job[e].ended endexists;

cover "a job to be followed by another"
  !COVERS | exists e : JobIndex do job[e].phase != JOB_FREE & job[e].follow endexists;
