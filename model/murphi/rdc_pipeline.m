const
  CONNS : 3;                         -- 0 and 1 start resident, 2 misses
  WAYS : 2;                          -- one set
  PSN_MOD : 4;
  WINDOW : 2;                        -- sender keeps at most this many unacknowledged
  BANKS : 2;
  BUFFER : 1;                        -- posted-write buffer entries per bank
  PARK : 3;                          -- operations of one port between arbitration and compare
  OPERATIONS : 6;                    -- posts and acknowledgments offered in one run
  JOBS : 2;                          -- failover job entries
  JOB_STARTS : 2;                    -- jobs started in one run

  -- RULE SWITCHES
  -- Each switch is true in the checked model. Setting one false removes a
  -- stall or bypass of the plan, and the checker must then fail.
  FIX_VALID_FORWARD : true;          -- victim valid clear reaches stage 3 at once
  FIX_TAG_FORWARD : true;            -- tag allocation reaches stage 3 at once
  FIX_FORWARD_5 : true;              -- stage 5 result forwarded to the next compute
  FIX_FORWARD_6 : true;              -- stage 6 write forwarded to the state read
  FIX_DRAIN : true;                  -- handler waits for victim operations past stage 3
  FIX_BANK_HOLD : true;              -- pipeline holds while a write buffer is full
  FIX_PORT_ORDER : true;             -- operations behind a parked one park too
  FIX_SETUP_SNOOP : true;            -- a job takes the state write in the cycle of its setup
  FIX_VICTIM_BUSY : true;            -- a slot with a job is never a victim

type
  Conn : scalarset(CONNS);
  Way : 0..WAYS-1;
  Psn : 0..PSN_MOD-1;
  Bank : 0..BANKS-1;
  Fill : 0..BUFFER;
  Port : enum { POST_PORT, ACK_PORT };
  ParkCount : 0..PARK;
  ParkIndex : 0..PARK-1;
  JobIndex : 0..JOBS-1;
  JobOrNone : 0..JOBS;

  Window : record
    owner : Conn;                    -- connection whose state this is
    base : Psn;
    head : Psn;
  end;

  Op : record
    valid : boolean;
    port : Port;
    conn : Conn;
    psn : Psn;
    replayed : boolean;              -- re-entered from the park queue
    job : JobOrNone;                 -- state read of a failover job, JOBS for a port
    way : Way;
    data : Window;
    seen_valid : array [Way] of boolean;
    seen_tag : array [Way] of Conn;
  end;

  HandlerPhase : enum { MISS_IDLE, MISS_DRAIN, MISS_SPILL, MISS_FETCH, MISS_INSTALL };

  JobPhase : enum { JOB_FREE, JOB_READ, JOB_WAIT, JOB_SETUP, JOB_RANGED };

  Job : record
    phase : JobPhase;
    way : Way;
    conn : Conn;
    base : Psn;                      -- kept current from the state write port
  end;

var
  tag : array [Way] of Conn;
  summary_valid : array [Way] of boolean;
  state : array [Way] of Window;
  context : array [Conn] of Window;
  buffer : array [Bank] of Fill;

  port_reg : array [Port] of Op;
  parked : array [Port] of array [ParkIndex] of Op;
  parked_count : array [Port] of ParkCount;
  replaying : array [Port] of boolean;

  s2 : Op;
  s3 : Op;
  s4 : Op;
  s5 : Op;
  s6 : Op;

  miss_phase : HandlerPhase;
  miss_way : Way;
  miss_conn : Conn;

  job : array [JobIndex] of Job;
  starts_left : 0..JOB_STARTS;

  ghost : array [Conn] of Window;
  sender_head : array [Conn] of Psn;
  offers_left : 0..OPERATIONS;

function Dist(origin : Psn; target : Psn) : Psn;
begin
  return (target - origin + PSN_MOD) % PSN_MOD;
end;

function InWindow(p : Psn; base : Psn; head : Psn) : boolean;
begin
  return Dist(base, p) < Dist(base, head);
end;

function BankOf(op : Op) : Bank;
begin
  return (op.psn + 2 * op.way) % BANKS;
end;

function WayBusy(w : Way) : boolean;
begin
  return exists e : JobIndex do job[e].phase != JOB_FREE & job[e].way = w endexists;
end;

function ReadWaiting() : JobOrNone;
begin
  for e : JobIndex do
    if job[e].phase = JOB_READ then
      return e;
    endif;
  endfor;
  return JOBS;
end;

function Resident(c : Conn) : boolean;
begin
  return exists w : Way do summary_valid[w] & tag[w] = c endexists;
end;

procedure Empty(var op : Op);
begin
  undefine op;
  op.valid := false;
end;

function Victimized(op : Op) : boolean;
begin
  return op.valid & miss_phase = MISS_DRAIN & op.way = miss_way;
end;

procedure Park(op : Op);
var
  p : Port;
begin
  p := op.port;
  assert parked_count[p] < PARK "park queue overflow";
  parked[p][parked_count[p]] := op;
  undefine parked[p][parked_count[p]].way;
  undefine parked[p][parked_count[p]].data;
  undefine parked[p][parked_count[p]].seen_valid;
  undefine parked[p][parked_count[p]].seen_tag;
  parked_count[p] := parked_count[p] + 1;
end;

-- A replayed operation that misses again goes back to the front.
procedure ParkFront(op : Op);
var
  p : Port;
begin
  p := op.port;
  assert parked_count[p] < PARK "park queue overflow";
  for i : ParkIndex do
    if PARK - 1 - i > 0 then
      parked[p][PARK - 1 - i] := parked[p][PARK - 2 - i];
    endif;
  endfor;
  parked[p][0] := op;
  parked[p][0].replayed := false;
  undefine parked[p][0].way;
  undefine parked[p][0].data;
  undefine parked[p][0].seen_valid;
  undefine parked[p][0].seen_tag;
  parked_count[p] := parked_count[p] + 1;
end;

procedure Unpark(p : Port; var op : Op);
begin
  op := parked[p][0];
  op.replayed := true;
  for i : ParkIndex do
    if i < PARK - 1 then
      parked[p][i] := parked[p][i + 1];
    endif;
  endfor;
  Empty(parked[p][PARK - 1]);
  parked_count[p] := parked_count[p] - 1;
end;

ruleset first : Conn; second : Conn do
startstate "reset"
begin
  tag[0] := first;
  tag[1] := second;
  for w : Way do
    summary_valid[w] := true;
    state[w].owner := tag[w];
    state[w].base := 0;
    state[w].head := 0;
  endfor;
  for c : Conn do
    if c = first | c = second then
      undefine context[c];
    else
      context[c].owner := c;
      context[c].base := 0;
      context[c].head := 0;
    endif;
    ghost[c].owner := c;
    ghost[c].base := 0;
    ghost[c].head := 0;
    sender_head[c] := 0;
  endfor;
  for b : Bank do
    buffer[b] := 0;
  endfor;
  offers_left := OPERATIONS;
  for p : Port do
    Empty(port_reg[p]);
    for i : ParkIndex do
      Empty(parked[p][i]);
    endfor;
    parked_count[p] := 0;
    replaying[p] := false;
  endfor;
  Empty(s2);
  Empty(s3);
  Empty(s4);
  Empty(s5);
  Empty(s6);
  miss_phase := MISS_IDLE;
  undefine miss_way;
  undefine miss_conn;
  for e : JobIndex do
    undefine job[e];
    job[e].phase := JOB_FREE;
  endfor;
  starts_left := JOB_STARTS;
end;
endruleset;

-- SENDER

ruleset c : Conn do
  rule "post offered"
    !port_reg[POST_PORT].valid & Dist(ghost[c].base, sender_head[c]) < WINDOW & offers_left > 0
  ==>
  begin
    offers_left := offers_left - 1;
    Empty(port_reg[POST_PORT]);
    port_reg[POST_PORT].valid := true;
    port_reg[POST_PORT].port := POST_PORT;
    port_reg[POST_PORT].conn := c;
    port_reg[POST_PORT].psn := sender_head[c];
    port_reg[POST_PORT].replayed := false;
    port_reg[POST_PORT].job := JOBS;
    sender_head[c] := (sender_head[c] + 1) % PSN_MOD;
  end;

  rule "acknowledgment offered"
    !port_reg[ACK_PORT].valid & ghost[c].base != sender_head[c] & offers_left > 0
  ==>
  begin
    offers_left := offers_left - 1;
    Empty(port_reg[ACK_PORT]);
    port_reg[ACK_PORT].valid := true;
    port_reg[ACK_PORT].port := ACK_PORT;
    port_reg[ACK_PORT].conn := c;
    port_reg[ACK_PORT].psn := (sender_head[c] + PSN_MOD - 1) % PSN_MOD;
    port_reg[ACK_PORT].replayed := false;
    port_reg[ACK_PORT].job := JOBS;
  end;
endruleset;

-- FAILOVER SEQUENCER
-- A slot that owes a job takes an entry, which asks for a state read. The
-- victim of a miss has its valid bit clear and takes no job.

ruleset w : Way; e : JobIndex do
  rule "job start"
    summary_valid[w] & !WayBusy(w) & starts_left > 0 & job[e].phase = JOB_FREE
    & forall k : JobIndex do k < e -> job[k].phase != JOB_FREE endforall
  ==>
  begin
    starts_left := starts_left - 1;
    job[e].phase := JOB_READ;
    job[e].way := w;
    job[e].conn := tag[w];
  end;
endruleset;

ruleset e : JobIndex do
  rule "job ends"
    job[e].phase = JOB_RANGED
  ==>
  begin
    undefine job[e];
    job[e].phase := JOB_FREE;
  end;
endruleset;

-- ONE CLOCK CYCLE
-- pick breaks a tie between the two port registers, busy_bank is the bank
-- whose port a read takes this cycle (BANKS for none), and victim is the way
-- that a miss starting this cycle replaces.

ruleset pick : Port; busy_bank : 0..BANKS; victim : Way; turn : boolean do
  rule "cycle"
    (pick = POST_PORT | port_reg[POST_PORT].valid & port_reg[ACK_PORT].valid)
    & (!turn | ReadWaiting() != JOBS)
  ==>
  var
    hold : boolean;
    drained : array [Bank] of boolean;
    next2 : Op;
    next3 : Op;
    next4 : Op;
    next5 : Op;
    next6 : Op;
    hit : boolean;
    way : Way;
    data : Window;
    source : Port;
    start_miss : boolean;
    requester : Conn;
    was_setup : array [JobIndex] of boolean;
    e : JobOrNone;
  begin
    for k : JobIndex do
      was_setup[k] := job[k].phase = JOB_SETUP;
    endfor;

    -- BANK WRITE BUFFERS
    -- Reads win the bank port, so a buffer drains only in a cycle without one.
    for b : Bank do
      drained[b] := false;
      if buffer[b] > 0 & b != busy_bank then
        buffer[b] := buffer[b] - 1;
        drained[b] := true;
      endif;
    endfor;

    hold := false;
    if s6.valid & s6.port = POST_PORT & buffer[BankOf(s6)] = BUFFER then
      if FIX_BANK_HOLD then
        hold := true;
      else
        error "posted descriptor dropped at a full write buffer";
      endif;
    endif;

    -- MISS HANDLER
    start_miss := false;
    switch miss_phase
    case MISS_IDLE:
      for p : Port do
        if !start_miss & parked_count[p] > 0 then
          if !Resident(parked[p][0].conn) & (!FIX_VICTIM_BUSY | !WayBusy(victim)) then
            start_miss := true;
            requester := parked[p][0].conn;
          endif;
        endif;
      endfor;
    case MISS_DRAIN:
      if !FIX_DRAIN
         | !((s4.valid & s4.way = miss_way) | (s5.valid & s5.way = miss_way)
             | (s6.valid & s6.way = miss_way)) then
        miss_phase := MISS_SPILL;
      endif;
    case MISS_SPILL:
      context[state[miss_way].owner] := state[miss_way];
      miss_phase := MISS_FETCH;
    case MISS_FETCH:
      miss_phase := MISS_INSTALL;
    case MISS_INSTALL:
      tag[miss_way] := miss_conn;
      summary_valid[miss_way] := true;
      state[miss_way] := context[miss_conn];
      undefine context[miss_conn];
      miss_phase := MISS_IDLE;
      undefine miss_way;
      undefine miss_conn;
    endswitch;

    if !hold then
      -- STAGE 4 STATE READ
      -- The array returns its old value when it is written in the same cycle.
      next5 := s4;
      if s4.valid then
        next5.data := state[s4.way];
        if FIX_FORWARD_6 & s6.valid & s6.way = s4.way then
          next5.data := s6.data;
        endif;
      endif;

      -- STAGE 6 STATE WRITE
      -- Every job entry snoops the write port for its slot. A state read
      -- returns its result here instead.
      if s6.valid & s6.job = JOBS then
        assert state[s6.way].owner = s6.conn "state write to a slot given to another connection";
        state[s6.way] := s6.data;
        if s6.port = POST_PORT then
          buffer[BankOf(s6)] := buffer[BankOf(s6)] + 1;
        endif;
        for k : JobIndex do
          if (job[k].phase = JOB_RANGED | job[k].phase = JOB_SETUP & FIX_SETUP_SNOOP)
             & job[k].way = s6.way then
            job[k].base := s6.data.base;
          endif;
        endfor;
      elsif s6.valid then
        assert s6.data.owner = job[s6.job].conn "state read returned another connection's window";
        job[s6.job].base := s6.data.base;
        job[s6.job].phase := JOB_SETUP;
      endif;

      -- STAGE 5 COMPUTE
      Empty(next6);
      if s5.valid then
        data := s5.data;
        if FIX_FORWARD_5 & s6.valid & s6.way = s5.way then
          data := s6.data;
        endif;
        assert data.owner = s5.conn "state compute used another connection's state";
        assert data.base = ghost[s5.conn].base & data.head = ghost[s5.conn].head
          "state compute used a stale value";
        if s5.job != JOBS then
          -- state read, nothing to compute
        elsif s5.port = POST_PORT then
          assert s5.psn = data.head "posted descriptor lost or out of order";
          data.head := (s5.psn + 1) % PSN_MOD;
        elsif InWindow(s5.psn, data.base, data.head) then
          data.base := (s5.psn + 1) % PSN_MOD;
        endif;
        ghost[s5.conn] := data;
        next6 := s5;
        next6.data := data;
      endif;

      -- STAGE 3 TAG COMPARE
      Empty(next4);
      if s3.valid & s3.job != JOBS then
        next4 := s3;
      elsif s3.valid then
        hit := false;
        for w : Way do
          if (FIX_VALID_FORWARD ? summary_valid[w] : s3.seen_valid[w])
             & (FIX_TAG_FORWARD ? tag[w] : s3.seen_tag[w]) = s3.conn then
            hit := true;
            way := w;
          endif;
        endfor;
        if s3.replayed then
          replaying[s3.port] := false;
        endif;
        if hit & (parked_count[s3.port] = 0 | s3.replayed | !FIX_PORT_ORDER) then
          next4 := s3;
          next4.way := way;
          next4.replayed := false;
          undefine next4.seen_valid;
          undefine next4.seen_tag;
        elsif s3.replayed then
          ParkFront(s3);
        else
          Park(s3);
        endif;
      endif;

      -- STAGE 2 TAG READ
      next3 := s2;
      if s2.valid & (!FIX_VALID_FORWARD | !FIX_TAG_FORWARD) then
        for w : Way do
          next3.seen_valid[w] := summary_valid[w];
          next3.seen_tag[w] := tag[w];
        endfor;
      endif;

      -- STAGE 1 ARBITRATION
      -- Parked operations re-enter one at a time once their connection is
      -- resident, so a second miss cannot reorder them. The port stays held
      -- until nothing of it is parked.
      Empty(next2);
      for p : Port do
        if !next2.valid & parked_count[p] > 0 & !replaying[p] & miss_phase = MISS_IDLE & !start_miss then
          if Resident(parked[p][0].conn) then
            Unpark(p, next2);
            replaying[p] := true;
          endif;
        endif;
      endfor;
      e := ReadWaiting();
      if !next2.valid & turn & e != JOBS then
        next2.valid := true;
        next2.port := ACK_PORT;
        next2.job := e;
        next2.way := job[e].way;
        next2.conn := job[e].conn;
        next2.replayed := false;
        job[e].phase := JOB_WAIT;
      endif;
      if !next2.valid then
        source := pick;
        if !port_reg[source].valid | parked_count[source] > 0 | replaying[source] then
          source := (source = POST_PORT) ? ACK_PORT : POST_PORT;
        endif;
        if port_reg[source].valid & parked_count[source] = 0 & !replaying[source] then
          next2 := port_reg[source];
          Empty(port_reg[source]);
        endif;
      endif;

      s2 := next2;
      s3 := next3;
      s4 := next4;
      s5 := next5;
      s6 := next6;
    endif;

    -- setup takes one cycle after the result
    for k : JobIndex do
      if was_setup[k] then
        job[k].phase := JOB_RANGED;
      endif;
      if job[k].phase = JOB_RANGED then
        assert job[k].base = state[job[k].way].base "job base is stale";
      endif;
    endfor;

    -- victim leaves the tags at the end of the cycle
    if start_miss then
      miss_phase := MISS_DRAIN;
      miss_way := victim;
      miss_conn := requester;
      summary_valid[victim] := false;
    endif;
  end;
endruleset;

-- PROPERTIES

assume "two different connections start resident" tag[0] != tag[1];

function Quiet() : boolean;
begin
  return !s2.valid & !s3.valid & !s4.valid & !s5.valid & !s6.valid & miss_phase = MISS_IDLE
    & parked_count[POST_PORT] = 0 & parked_count[ACK_PORT] = 0;
end;

invariant "a quiet pipeline holds every window as computed"
  Quiet() ->
  forall c : Conn do
    exists w : Way do
      summary_valid[w] & tag[w] = c & state[w] = ghost[c]
    endexists
    | !Resident(c) & context[c].owner = c & context[c] = ghost[c]
  endforall;

liveness "post port proceeds"
  !port_reg[POST_PORT].valid & parked_count[POST_PORT] = 0;

liveness "acknowledgment port proceeds"
  !port_reg[ACK_PORT].valid & parked_count[ACK_PORT] = 0;

liveness "write buffers drain"
  forall b : Bank do buffer[b] = 0 endforall;
