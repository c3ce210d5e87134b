-- SIZE AND SCALED TIMES

const
  PORT_COUNT: 3;          -- one station holds all three ports, banks are {0, 1} and {2}
  ENTRY_COUNT: 2;
  POSTED_RESERVE: 1;
  SLOT_COUNT: 2;
  QUEUE_DEPTH: 1;
  READS_IN_FLIGHT: 3;
  TRIGGER_PORT: 1;

  DRAIN: 4;               -- drain time from the rise of block
  SWITCH_STOP: 1;         -- the switch stops a blocked port this many cycles after block
  TIMEOUT: 5;             -- completion timeout from the rise of block
  HOLD: 6;                -- hold time after the last claim

  -- A log slot is marked valid when A takes it. With 0 it is marked by the
  -- append at the end of W, and the pause test sees only the bitmap.
  LOG_VALID_AT_A: 1;
  LOG_SLOT_SKIPS_W: 0;    -- with 1 the prepared slot also skips the one in W

type
  Port: 0..PORT_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  SlotCount: 0..SLOT_COUNT;
  Bank: 0..1;
  QueueCount: 0..QUEUE_DEPTH;
  Stage: 0..2;            -- R, D and M of a read
  BlockAge: 0..TIMEOUT;   -- TIMEOUT is the longest of the three times
  HoldCount: 0..HOLD;

  Status: enum { Recorded, Retry, Unsupported };

  Request: record
    valid: boolean;
    token: Port;
    dst: Port;
    nonposted: boolean;
    refuse: boolean;
  end;

  WriteStage: record
    valid: boolean;
    token: Port;
    dst: Port;
    nonposted: boolean;
    status: Status;
    entry: Entry;
    slot: Slot;
    gen: boolean;
  end;

  Line: record            -- scoreboard word
    token: Port;
    nonposted: boolean;
    slot: Slot;
    gen: boolean;
  end;

  ReleaseStage: record
    valid: boolean;
    token: Port;
    dst: Port;
    entry: Entry;
    gen: boolean;
    cancel: boolean;
    data: Line;
  end;

  EngineRead: record
    valid: boolean;
    dst: Port;
    entry: Entry;
    cancel: boolean;
    data: Line;
  end;

  Freelist: record
    busy: array [Entry] of boolean;
    nonposted: array [Entry] of boolean;
    hold: array [Entry] of boolean;
    next_entry: Entry;
    next_ok: boolean;
    np_ok: boolean;
  end;

  LogRecord: record
    dst: Port;
    entry: Entry;
  end;

  RecordKind: enum { RecordUR, RecordDiscard };
  CompletionRecord: record
    kind: RecordKind;
    token: Port;
    gen: boolean;
  end;

  -- switch side of one request stream
  TokenState: enum { TokIdle, TokPresent, TokInUnit, TokRetry, TokQueued };
  ReleaseState: enum { RelNone, RelPresent, RelInUnit };
  Token: record
    state: TokenState;
    dst: Port;
    nonposted: boolean;
    entry: Entry;
    gen: boolean;
    stranded: boolean;
    rel: ReleaseState;
    rel_dst: Port;
    rel_entry: Entry;
    rel_gen: boolean;
  end;

var
  -- SWITCH
  tokens: array [Port] of Token;
  port_contain: array [Port] of boolean;

  -- CONTAINMENT
  trigger_q: array [Port] of boolean;
  contained: array [Port] of boolean;
  contained_prev: array [Port] of boolean;   -- station copy one cycle back, for growth
  counter: array [Port] of array [Port] of 0..ENTRY_COUNT;
  nonzero: array [Port] of array [Port] of boolean;
  source_np: array [Port] of 0..ENTRY_COUNT * PORT_COUNT;
  recovery_pending: array [Port] of boolean;

  -- REQUEST PIPELINE
  req_q: array [0..1] of Request;
  req_ready: boolean;
  w: WriteStage;

  -- FREELISTS AND SCOREBOARD
  fl: array [Port] of Freelist;
  sb: array [Port] of array [Entry] of Line;

  -- LOG AND PURGE
  log_valid: array [Slot] of boolean;
  log_ram: array [Slot] of LogRecord;
  log_in_valid: boolean;                     -- append in the log input register
  log_in_slot: Slot;
  log_in: LogRecord;
  next_slot: Slot;
  next_slot_ok: boolean;
  pause: boolean;
  pass_running: boolean;
  pass_index: SlotCount;
  pass_repeat: boolean;
  purge_reads: array [Stage] of record valid: boolean; slot: Slot; end;

  -- RELEASE PIPELINE
  rel_q: array [0..1] of ReleaseStage;
  rel_ready: boolean;
  rel_r: ReleaseStage;
  rel_d: ReleaseStage;
  rel_m: ReleaseStage;
  last_winner_engine: array [Bank] of boolean;

  -- UR ENGINE
  block_age: array [Port] of BlockAge;       -- drain timer and timeout counter in one
  walk_dst: Port;
  walk_pos: 0..ENTRY_COUNT;
  engine: array [Stage] of EngineRead;
  queue: array [0..QUEUE_DEPTH-1] of CompletionRecord;
  queue_count: QueueCount;
  hold_count: HoldCount;

-- HELPERS

function bank_of(d: Port): Bank;
begin
  return d / 2;
end;

-- Only port 2 receives non-posted requests and only port 0 sends them, so
-- the other ages stop where they no longer change anything.
function age_limit(p: Port): BlockAge;
begin
  if p = 0 then
    return TIMEOUT;
  elsif p = 2 then
    return DRAIN;
  else
    return SWITCH_STOP;
  end;
end;

function drain_done(d: Port): boolean;
begin
  return contained[d] & block_age[d] >= DRAIN & age_limit(d) >= DRAIN;
end;

function timeout_done(s: Port): boolean;
begin
  return contained[s] & block_age[s] = TIMEOUT & age_limit(s) = TIMEOUT;
end;

-- the switch still forwards traffic of p
function switch_open(p: Port): boolean;
begin
  return !contained[p] | block_age[p] < SWITCH_STOP;
end;

-- entry taken by the recording now in W, whose word is not yet written
function in_w(d: Port; e: Entry): boolean;
begin
  return w.valid & w.status = Recorded & w.dst = d & w.entry = e;
end;

function np_count(d: Port): 0..ENTRY_COUNT;
var n: 0..ENTRY_COUNT;
begin
  n := 0;
  for e: Entry do
    if fl[d].nonposted[e] then n := n + 1; end;
  end;
  return n;
end;

function any_held(): boolean;
begin
  return exists d: Port do exists e: Entry do fl[d].hold[e] end end;
end;

procedure clear_line(var l: Line);
begin
  l.token := 0;
  l.nonposted := false;
  l.slot := 0;
  l.gen := false;
end;

procedure clear_request(var r: Request);
begin
  r.valid := false;
  r.token := 0;
  r.dst := 0;
  r.nonposted := false;
  r.refuse := false;
end;

procedure clear_release_stage(var r: ReleaseStage);
begin
  r.valid := false;
  r.token := 0;
  r.dst := 0;
  r.entry := 0;
  r.gen := false;
  r.cancel := false;
  clear_line(r.data);
end;

procedure clear_engine_read(var r: EngineRead);
begin
  r.valid := false;
  r.dst := 0;
  r.entry := 0;
  r.cancel := false;
  clear_line(r.data);
end;

procedure clear_w(var x: WriteStage);
begin
  x.valid := false;
  x.token := 0;
  x.dst := 0;
  x.nonposted := false;
  x.status := Recorded;
  x.entry := 0;
  x.slot := 0;
  x.gen := false;
end;

procedure clear_token_request(var t: Token);
begin
  t.state := TokIdle;
  t.dst := 0;
  t.nonposted := false;
  t.entry := 0;
  t.gen := false;
  t.stranded := false;
end;

procedure clear_token_release(var t: Token);
begin
  t.rel := RelNone;
  t.rel_dst := 0;
  t.rel_entry := 0;
  t.rel_gen := false;
end;

-- generation bit that no live trace of the stream uses
function fresh_gen(t: Port): boolean;
begin
  return (exists d: Port do exists e: Entry do
            fl[d].busy[e] & !fl[d].hold[e] & sb[d][e].token = t & !sb[d][e].gen end end)
         | (tokens[t].rel != RelNone & !tokens[t].rel_gen)
         | (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].token = t & !queue[i].gen end);
end;

-- lowest free entry other than the one taken now, from the registered bitmap
procedure prepare_entry(busy: array [Entry] of boolean; taken: boolean; taken_entry: Entry;
                        var next: Entry; var ok: boolean);
begin
  ok := false;
  next := 0;
  for e: Entry do
    if !ok & !busy[e] & !(taken & e = taken_entry) then
      next := e;
      ok := true;
    end;
  end;
end;

-- the switch has a step to take for this stream
function can_move(t: Port): boolean;
begin
  alias x: tokens[t] do
    return x.state = TokQueued & !x.stranded & switch_open(x.dst) & x.rel = RelNone;
  end;
end;

-- START

startstate "after recovery of every port"
begin
  for p: Port do
    clear_token_request(tokens[p]);
    clear_token_release(tokens[p]);
    port_contain[p] := false;
    trigger_q[p] := false;
    contained[p] := false;
    contained_prev[p] := false;
    source_np[p] := 0;
    recovery_pending[p] := false;
    block_age[p] := 0;
    for q: Port do
      counter[p][q] := 0;
      nonzero[p][q] := false;
    end;
    for e: Entry do
      fl[p].busy[e] := false;
      fl[p].nonposted[e] := false;
      fl[p].hold[e] := false;
      clear_line(sb[p][e]);
    end;
    fl[p].next_entry := 0;
    fl[p].next_ok := true;
    fl[p].np_ok := true;
  end;
  for i: 0..1 do
    clear_request(req_q[i]);
    clear_release_stage(rel_q[i]);
  end;
  req_ready := true;
  rel_ready := true;
  clear_w(w);
  for i: Slot do
    log_valid[i] := false;
    log_ram[i].dst := 0;
    log_ram[i].entry := 0;
  end;
  log_in_valid := false;
  log_in_slot := 0;
  log_in.dst := 0;
  log_in.entry := 0;
  next_slot := 0;
  next_slot_ok := true;
  pause := false;
  pass_running := false;
  pass_index := 0;
  pass_repeat := false;
  for i: Stage do
    purge_reads[i].valid := false;
    purge_reads[i].slot := 0;
    clear_engine_read(engine[i]);
  end;
  clear_release_stage(rel_r);
  clear_release_stage(rel_d);
  clear_release_stage(rel_m);
  for b: Bank do last_winner_engine[b] := false; end;
  walk_dst := 0;
  walk_pos := 0;
  for i: 0..QUEUE_DEPTH-1 do
    queue[i].kind := RecordUR;
    queue[i].token := 0;
    queue[i].gen := false;
  end;
  queue_count := 0;
  hold_count := 0;
end;

-- ONE CLOCK CYCLE

-- Event kinds of the switch and software, one per cycle:
--   0 nothing, 1 present a request, 2 toggle the trigger of port 1,
--   3 recovery write, 4 move a stream on, 5 hold cpl_ready low
ruleset kind: 0..5; who: Port; dst: Port; np: boolean do
rule "clock"
  (kind = 0 & who = 0 & dst = 0 & !np)
  | (kind = 1 & tokens[who].state = TokIdle
     & ((who = 0 & dst = 1 & !np) | (who = 0 & dst = 2 & np) | (who = 2 & dst = 0 & !np)))
  | (kind = 2 & who = 0 & dst = 0 & !np & (port_contain[TRIGGER_PORT] | !contained[TRIGGER_PORT]))
  | (kind = 3 & dst = 0 & !np & contained[who] & !recovery_pending[who])
  | (kind = 4 & dst = 0 & !np & can_move(who))
  | (kind = 5 & who = 0 & dst = 0 & !np & queue_count > 0)
==>
var
  cpl_ready: boolean;
  r_data: Line;
  e_data: Line;
  busy_before: array [Port] of array [Entry] of boolean;
  valid_before: array [Slot] of boolean;
  w_append: boolean;
  w_slot: Slot;

  -- request stage A
  a_valid: boolean;
  a: Request;
  a_leaves: boolean;
  a_status: Status;
  a_record: boolean;
  a_entry: Entry;
  a_slot: Slot;
  a_gen: boolean;
  req_take: boolean;

  -- frees and claims of this cycle
  claim: array [Port] of array [Entry] of boolean;     -- purge or UR claim
  release_free: array [Port] of array [Entry] of boolean;
  purge_claim: boolean;
  purge_slot: Slot;
  purge_dst: Port;
  purge_entry: Entry;
  purge_token: Port;
  engine_claim: boolean;
  engine_kind: RecordKind;

  -- read ports
  rel_a_valid: boolean;
  rel_a_grant: boolean;
  engine_issue: boolean;
  engine_entry: Entry;
  engine_wants: boolean;
  in_flight: 0..READS_IN_FLIGHT;
  rel_take: boolean;
  rel_advance: boolean;

  -- release stage M
  m_free: boolean;

  -- containment
  pending: array [Port] of array [Port] of boolean;
  propagate: array [Port] of boolean;
  recover: array [Port] of boolean;
  contained_next: array [Port] of boolean;
  grew: boolean;
  live_valid: boolean;

  -- next values
  counter_next: array [Port] of array [Port] of 0..ENTRY_COUNT;
  take_entry: array [Port] of boolean;
  dequeue: boolean;
  held_now: boolean;
  discard_waits: boolean;
  found: boolean;
  pass_start: boolean;
  t: Port;
  d: Port;
  e: Entry;
  s: Port;
  n: 0..ENTRY_COUNT * PORT_COUNT;
begin
  cpl_ready := kind != 5;

  -- macro reads at the end of R see the words written before this edge
  r_data := sb[rel_r.dst][rel_r.entry];
  e_data := sb[engine[0].dst][engine[0].entry];
  for x: Port do
    for y: Entry do busy_before[x][y] := fl[x].busy[y]; end;
  end;
  for i: Slot do valid_before[i] := log_valid[i]; end;
  w_append := w.valid & w.status = Recorded & !w.nonposted;
  w_slot := w.slot;

  -- SWITCH EVENTS

  if kind = 1 then
    tokens[who].state := TokPresent;
    tokens[who].dst := dst;
    tokens[who].nonposted := np;
    tokens[who].stranded := false;
  elsif kind = 2 then
    port_contain[TRIGGER_PORT] := !port_contain[TRIGGER_PORT];
  elsif kind = 4 then
    alias x: tokens[who] do
      -- posted write leaves, or completion forwarded, and its release presented
      if can_move(who) then
        x.rel := RelPresent;
        x.rel_dst := x.dst;
        x.rel_entry := x.entry;
        x.rel_gen := x.gen;
        clear_token_request(x);
      end;
    end;
  end;

  -- A station that sees block on a held request refuses it itself.
  for p: Port do
    if (tokens[p].state = TokPresent | tokens[p].state = TokRetry)
       & (contained[p] | contained[tokens[p].dst]) then
      clear_token_request(tokens[p]);
    end;
  end;

  -- A retried request is presented again at once.
  for p: Port do
    if tokens[p].state = TokRetry then
      tokens[p].state := TokPresent;
    end;
  end;

  -- RELEASE STAGE M

  for x: Port do
    for y: Entry do
      claim[x][y] := false;
      release_free[x][y] := false;
    end;
  end;

  -- purge check, three cycles after its read
  purge_claim := false;
  purge_slot := 0;
  purge_dst := 0;
  purge_entry := 0;
  purge_token := 0;
  if purge_reads[2].valid then
    purge_slot := purge_reads[2].slot;
    if log_valid[purge_slot] then
      purge_dst := log_ram[purge_slot].dst;
      purge_entry := log_ram[purge_slot].entry;
      purge_token := sb[purge_dst][purge_entry].token;
      if contained[purge_token] | contained[purge_dst] then
        purge_claim := true;
        claim[purge_dst][purge_entry] := true;
      end;
    end;
  end;

  -- UR engine decision, three cycles after its read
  engine_claim := false;
  engine_kind := RecordUR;
  if engine[2].valid & !engine[2].cancel then
    d := engine[2].dst;
    e := engine[2].entry;
    s := engine[2].data.token;
    if fl[d].nonposted[e] then
      if drain_done(d) then
        engine_claim := true;
        engine_kind := RecordUR;
      elsif !contained[d] & timeout_done(s) then
        engine_claim := true;
        engine_kind := RecordDiscard;
      end;
    end;
    if engine_claim then
      assert !claim[d][e] "two claims on one entry";
      claim[d][e] := true;
    end;
  end;

  -- the release claim loses to any other claim in the same cycle
  m_free := false;
  if rel_m.valid then
    d := rel_m.dst;
    e := rel_m.entry;
    if !rel_m.cancel & fl[d].busy[e] & !fl[d].hold[e] & !claim[d][e]
       & rel_m.data.token = rel_m.token then
      if rel_m.data.gen != rel_m.gen | sb[d][e].gen != rel_m.gen then
        error "release frees an entry that was reallocated";
      end;
      m_free := true;
      release_free[d][e] := true;
    end;
  end;

  -- REQUEST STAGE A

  a_valid := req_q[0].valid;
  a := req_q[0];
  a_leaves := false;
  a_record := false;
  a_status := Recorded;
  a_entry := 0;
  a_slot := 0;
  a_gen := false;
  if a_valid then
    if a.refuse | contained[a.token] | contained[a.dst] then
      a_leaves := true;
      a_status := Unsupported;
    elsif a.nonposted & (!fl[a.dst].np_ok | !fl[a.dst].next_ok) then
      a_leaves := true;
      a_status := Retry;
    elsif fl[a.dst].next_ok & (a.nonposted | (next_slot_ok & !pause)) then
      a_leaves := true;
      a_record := true;
      a_status := Recorded;
      a_entry := fl[a.dst].next_entry;
      a_slot := next_slot;
      a_gen := fresh_gen(a.token);
      assert !fl[a.dst].busy[a_entry] "prepared entry is busy";
    end;
  end;

  -- READ PORT ARBITRATION

  rel_a_valid := rel_q[0].valid;
  in_flight := 0;
  for i: Stage do
    if engine[i].valid then in_flight := in_flight + 1; end;
  end;

  -- walker: next set np bit of the current destination
  engine_wants := false;
  engine_entry := 0;
  found := false;
  if (drain_done(walk_dst) | exists q: Port do timeout_done(q) & source_np[q] > 0 end)
     & in_flight < READS_IN_FLIGHT & in_flight + queue_count < QUEUE_DEPTH then
    for y: Entry do
      if !found & y >= walk_pos & fl[walk_dst].nonposted[y] then
        engine_entry := y;
        found := true;
      end;
    end;
    engine_wants := found;
  end;

  rel_a_grant := false;
  engine_issue := false;
  if rel_a_valid & engine_wants & bank_of(rel_q[0].dst) = bank_of(walk_dst) then
    if last_winner_engine[bank_of(walk_dst)] then
      rel_a_grant := true;
      last_winner_engine[bank_of(walk_dst)] := false;
    else
      engine_issue := true;
      last_winner_engine[bank_of(walk_dst)] := true;
    end;
  else
    rel_a_grant := rel_a_valid;
    engine_issue := engine_wants;
  end;

  -- CANCELS

  -- Every free of an entry cancels the reads in flight that name it.
  for x: Port do
    for y: Entry do
      if claim[x][y] | release_free[x][y] then
        if rel_q[0].valid & rel_q[0].dst = x & rel_q[0].entry = y then rel_q[0].cancel := true; end;
        if rel_r.valid & rel_r.dst = x & rel_r.entry = y then rel_r.cancel := true; end;
        if rel_d.valid & rel_d.dst = x & rel_d.entry = y then rel_d.cancel := true; end;
        for i: Stage do
          if engine[i].valid & engine[i].dst = x & engine[i].entry = y then engine[i].cancel := true; end;
        end;
      end;
    end;
  end;

  -- CONTAINMENT FOLD

  for x: Port do
    for y: Port do
      pending[x][y] := w.valid & w.status = Recorded & !w.nonposted & w.token = x & w.dst = y;
    end;
  end;

  for x: Port do
    recover[x] := recovery_pending[x] & !trigger_q[x] & !pause & !pass_running
                  & np_count(x) = 0 & source_np[x] = 0
                  & !(exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].token = x end)
                  & !(engine_claim & engine[2].data.token = x)
                  & !any_held();
    propagate[x] := exists y: Port do contained[y] & (nonzero[x][y] | pending[x][y]) end;
    contained_next[x] := (contained[x] | trigger_q[x] | propagate[x]) & !recover[x];
  end;

  -- one cycle per propagation step, from the in-flight writes themselves
  for y: Port do
    if contained[y] & !contained_prev[y] then
      for x: Port do
        n := 0;
        for z: Entry do
          if fl[y].busy[z] & !fl[y].hold[z] & !sb[y][z].nonposted & sb[y][z].token = x
             & !in_w(y, z) then
            n := n + 1;
          end;
        end;
        if (n > 0 | pending[x][y]) & !contained_next[x] then
          error "propagation misses a step";
        end;
      end;
    end;
  end;

  for x: Port do
    if trigger_q[x] & !contained_next[x] then
      error "block later than one cycle after the registered trigger";
    end;
  end;

  -- PURGE PASS

  grew := exists x: Port do contained[x] & !contained_prev[x] end;
  live_valid := exists i: Slot do log_valid[i] end;
  pass_start := pause & !pass_running
                & !(w.valid & w.status = Recorded & !w.nonposted) & !log_in_valid;

  -- COMPLETION QUEUE

  dequeue := queue_count > 0 & cpl_ready;
  if dequeue then
    t := queue[0].token;
    alias x: tokens[t] do
      if queue[0].kind = RecordUR then
        if x.state = TokQueued & x.nonposted & x.gen = queue[0].gen then
          clear_token_request(x);
        else
          error "UR completion for a request that is not outstanding";
        end;
      else
        if x.state = TokQueued & x.nonposted & x.gen = queue[0].gen then
          clear_token_request(x);
        end;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH - 1 then queue[i] := queue[i + 1]; end;
    end;
    queue[QUEUE_DEPTH - 1].kind := RecordUR;
    queue[QUEUE_DEPTH - 1].token := 0;
    queue[QUEUE_DEPTH - 1].gen := false;
    queue_count := queue_count - 1;
  end;

  -- CLOCK EDGE: FREES AND CLAIMS

  for x: Port do
    for y: Port do counter_next[x][y] := counter[x][y]; end;
  end;

  if purge_claim then
    alias fe: fl[purge_dst] do
      assert fe.busy[purge_entry] & !fe.hold[purge_entry] & !fe.nonposted[purge_entry] "purge of a free entry";
      fe.hold[purge_entry] := true;
    end;
    assert counter_next[purge_token][purge_dst] > 0 "pair counter underflow";
    counter_next[purge_token][purge_dst] := counter_next[purge_token][purge_dst] - 1;
    log_valid[purge_slot] := false;

    -- purge notice at the station
    alias x: tokens[purge_token] do
      if x.state = TokQueued & !x.nonposted & x.dst = purge_dst & x.entry = purge_entry
         & x.gen = sb[purge_dst][purge_entry].gen then
        clear_token_request(x);
      elsif !((x.rel = RelPresent | x.rel = RelInUnit) & x.rel_dst = purge_dst & x.rel_entry = purge_entry
              & x.rel_gen = sb[purge_dst][purge_entry].gen) then
        error "purge notice for a write the station does not hold";
      end;
    end;
    clear_line(sb[purge_dst][purge_entry]);
  end;

  if engine_claim then
    d := engine[2].dst;
    e := engine[2].entry;
    assert fl[d].busy[e] & !fl[d].hold[e] "UR claim of a free entry";
    fl[d].hold[e] := true;
    fl[d].nonposted[e] := false;
    assert source_np[engine[2].data.token] > 0 "source count underflow";
    source_np[engine[2].data.token] := source_np[engine[2].data.token] - 1;
    queue[queue_count].kind := engine_kind;
    queue[queue_count].token := engine[2].data.token;
    queue[queue_count].gen := engine[2].data.gen;
    queue_count := queue_count + 1;
    clear_line(sb[d][e]);
  end;

  if m_free then
    d := rel_m.dst;
    e := rel_m.entry;
    if rel_m.data.nonposted then
      assert source_np[rel_m.token] > 0 "source count underflow";
      source_np[rel_m.token] := source_np[rel_m.token] - 1;
    else
      assert counter_next[rel_m.token][d] > 0 "pair counter underflow";
      counter_next[rel_m.token][d] := counter_next[rel_m.token][d] - 1;
      log_valid[rel_m.data.slot] := false;
    end;
    fl[d].busy[e] := false;
    fl[d].nonposted[e] := false;
    clear_line(sb[d][e]);
  end;
  if rel_m.valid then
    clear_token_release(tokens[rel_m.token]);
  end;

  -- hold timer and expiry
  held_now := any_held();
  discard_waits := (exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].kind = RecordDiscard end);
  if purge_claim | engine_claim | discard_waits then
    hold_count := 0;
  elsif held_now then
    if hold_count = HOLD then
      for x: Port do
        for y: Entry do
          if fl[x].hold[y] then
            fl[x].busy[y] := false;
            fl[x].hold[y] := false;
          end;
        end;
      end;
      hold_count := 0;
    else
      hold_count := hold_count + 1;
    end;
  else
    hold_count := 0;
  end;

  -- CLOCK EDGE: STAGE W

  -- the log macro writes the append of the cycle before
  if log_in_valid then
    log_ram[log_in_slot] := log_in;
    log_in_valid := false;
    log_in_slot := 0;
    log_in.dst := 0;
    log_in.entry := 0;
  end;

  if w.valid then
    alias x: tokens[w.token] do
      assert x.state = TokInUnit "grant for a request not taken";
      if w.status = Recorded then
        sb[w.dst][w.entry].token := w.token;
        sb[w.dst][w.entry].nonposted := w.nonposted;
        sb[w.dst][w.entry].slot := w.slot;
        sb[w.dst][w.entry].gen := w.gen;
        if w.nonposted then
          source_np[w.token] := source_np[w.token] + 1;
        else
          counter_next[w.token][w.dst] := counter_next[w.token][w.dst] + 1;
          log_valid[w.slot] := true;
          log_in_valid := true;
          log_in_slot := w.slot;
          log_in.dst := w.dst;
          log_in.entry := w.entry;
        end;

        -- grant at the station
        x.state := TokQueued;
        x.entry := w.entry;
        x.gen := w.gen;
        if !switch_open(x.dst) then
          x.stranded := true;
        end;
      elsif w.status = Retry then
        x.state := TokRetry;
      else
        clear_token_request(x);
      end;
    end;
  end;

  if a_leaves then
    w.valid := true;
    w.token := a.token;
    w.dst := a.dst;
    w.nonposted := a.nonposted;
    w.status := a_status;
    w.entry := a_entry;
    w.slot := a_slot;
    w.gen := a_gen;
    if a_record then
      fl[a.dst].busy[a_entry] := true;
      fl[a.dst].nonposted[a_entry] := a.nonposted;
      if !a.nonposted then
        assert !valid_before[a_slot] "prepared slot is live";
        if LOG_VALID_AT_A = 1 then
          log_valid[a_slot] := true;
        end;
      end;
    end;
  else
    clear_w(w);
  end;

  -- CLOCK EDGE: REQUEST QUEUE

  req_take := false;
  for p: Port do
    if tokens[p].state = TokPresent & req_ready & !req_take then
      req_take := true;
      t := p;
    end;
  end;
  if a_leaves then
    req_q[0] := req_q[1];
    clear_request(req_q[1]);
  end;
  if req_take then
    if !req_q[0].valid then
      req_q[0].valid := true;
      req_q[0].token := t;
      req_q[0].dst := tokens[t].dst;
      req_q[0].nonposted := tokens[t].nonposted;
      req_q[0].refuse := false;
    else
      assert !req_q[1].valid "request skid overflow";
      req_q[1].valid := true;
      req_q[1].token := t;
      req_q[1].dst := tokens[t].dst;
      req_q[1].nonposted := tokens[t].nonposted;
      req_q[1].refuse := false;
    end;
    tokens[t].state := TokInUnit;
  end;
  for i: 0..1 do
    if req_q[i].valid & (contained_next[req_q[i].token] | contained_next[req_q[i].dst]) then
      req_q[i].refuse := true;
    end;
  end;
  req_ready := !req_q[1].valid;

  -- CLOCK EDGE: RELEASE PIPELINE

  rel_m := rel_d;
  rel_d := rel_r;
  if rel_r.valid then
    rel_d.data := r_data;
  end;
  clear_release_stage(rel_r);
  rel_advance := rel_a_grant;
  if rel_advance then
    rel_r := rel_q[0];
    rel_q[0] := rel_q[1];
    clear_release_stage(rel_q[1]);
  end;

  rel_take := false;
  for p: Port do
    if tokens[p].rel = RelPresent & rel_ready & !rel_take then
      rel_take := true;
      t := p;
    end;
  end;
  if rel_take then
    alias x: tokens[t] do
      if !rel_q[0].valid then
        rel_q[0].valid := true;
        rel_q[0].token := t;
        rel_q[0].dst := x.rel_dst;
        rel_q[0].entry := x.rel_entry;
        rel_q[0].gen := x.rel_gen;
        rel_q[0].cancel := false;
      else
        assert !rel_q[1].valid "release skid overflow";
        rel_q[1].valid := true;
        rel_q[1].token := t;
        rel_q[1].dst := x.rel_dst;
        rel_q[1].entry := x.rel_entry;
        rel_q[1].gen := x.rel_gen;
        rel_q[1].cancel := false;
      end;
      x.rel := RelInUnit;
    end;
  end;
  rel_ready := !rel_q[1].valid;

  -- CLOCK EDGE: UR ENGINE

  engine[2] := engine[1];
  engine[1] := engine[0];
  if engine[0].valid then
    engine[1].data := e_data;
  end;
  clear_engine_read(engine[0]);
  if engine_issue then
    engine[0].valid := true;
    engine[0].dst := walk_dst;
    engine[0].entry := engine_entry;
    engine[0].cancel := false;
    walk_pos := engine_entry + 1;
  elsif !engine_wants & in_flight = 0 then
    -- Reads done, so move on in round-robin order. The walker stays put
    -- when no destination is eligible.
    found := false;
    for step: 1..PORT_COUNT do
      d := (walk_dst + step) % PORT_COUNT;
      if !found & np_count(d) > 0 & (drain_done(d) | exists q: Port do timeout_done(q) & source_np[q] > 0 end) then
        walk_dst := d;
        found := true;
      end;
    end;
    walk_pos := 0;
  end;

  -- CLOCK EDGE: PURGE SCAN

  purge_reads[2] := purge_reads[1];
  purge_reads[1] := purge_reads[0];
  purge_reads[0].valid := false;
  purge_reads[0].slot := 0;
  if pass_start | pass_running then
    if pass_start then
      pass_running := true;
      pass_index := 0;
    end;
    if pass_index < SLOT_COUNT then
      purge_reads[0].valid := true;
      purge_reads[0].slot := pass_index;
      pass_index := pass_index + 1;
    elsif !purge_reads[1].valid & !purge_reads[2].valid then
      if pass_repeat then
        pass_index := 0;
        pass_repeat := false;
      else
        pass_running := false;
        pause := false;
        pass_index := 0;
      end;
    end;
  end;
  if grew & live_valid then
    if pass_running then
      pass_repeat := true;
    else
      pause := true;
    end;
  end;

  -- CLOCK EDGE: FREELISTS AND LOG SLOT

  for x: Port do
    take_entry[x] := a_record & a.dst = x;
    prepare_entry(busy_before[x], take_entry[x], a_entry, fl[x].next_entry, fl[x].next_ok);
    fl[x].np_ok := np_count(x) < ENTRY_COUNT - POSTED_RESERVE;
  end;
  found := false;
  next_slot := 0;
  for i: Slot do
    if !found & !valid_before[i] & !(a_record & !a.nonposted & a_slot = i)
       & !(LOG_SLOT_SKIPS_W = 1 & w_append & w_slot = i) then
      next_slot := i;
      found := true;
    end;
  end;
  next_slot_ok := found;

  -- CLOCK EDGE: CONTAINMENT

  for x: Port do
    if recover[x] then
      for y: Entry do
        assert !fl[x].busy[y] "recovery finds a live entry";
      end;
      for y: Port do
        assert counter_next[x][y] = 0 & counter_next[y][x] = 0 "recovery finds a live pair counter";
      end;
      recovery_pending[x] := false;
      for p: Port do
        if tokens[p].state = TokQueued & tokens[p].dst = x & !tokens[p].stranded then
          error "recovery with a request for the port still in the switch";
        end;
      end;
    end;
    if contained_next[x] & contained[x] then
      if block_age[x] < age_limit(x) then block_age[x] := block_age[x] + 1; end;
    else
      block_age[x] := 0;
    end;
  end;

  -- the switch drops what it holds for a port it stops
  for p: Port do
    if tokens[p].state = TokQueued & contained[tokens[p].dst] & !switch_open(tokens[p].dst) then
      tokens[p].stranded := true;
    end;
  end;

  for x: Port do
    for y: Port do
      counter[x][y] := counter_next[x][y];
      nonzero[x][y] := counter_next[x][y] > 0;
    end;
    contained_prev[x] := contained[x];
    contained[x] := contained_next[x];
    trigger_q[x] := port_contain[x];
  end;

  if kind = 3 then
    if contained[who] & !recover[who] then
      recovery_pending[who] := true;
    end;
  end;
end;
end;

-- INVARIANTS

function tables_agree(): boolean;
var live: 0..ENTRY_COUNT;
    np: 0..ENTRY_COUNT * PORT_COUNT;
begin
  for s: Port do
    for d: Port do
      live := 0;
      for e: Entry do
        if fl[d].busy[e] & !fl[d].hold[e] & !fl[d].nonposted[e]
           & !in_w(d, e) & sb[d][e].token = s then
          live := live + 1;
        end;
      end;
      if counter[s][d] != live | nonzero[s][d] != (live > 0) then return false; end;
    end;
    np := 0;
    for d: Port do
      for e: Entry do
        if fl[d].nonposted[e] & !in_w(d, e) & sb[d][e].token = s then
          np := np + 1;
        end;
      end;
    end;
    if source_np[s] != np then return false; end;
  end;

  for d: Port do
    if np_count(d) > ENTRY_COUNT - POSTED_RESERVE then return false; end;
    for e: Entry do
      if fl[d].hold[e] & !fl[d].busy[e] then return false; end;
      if fl[d].nonposted[e] & (!fl[d].busy[e] | fl[d].hold[e]) then return false; end;
    end;
  end;

  -- every live posted write has its valid log slot
  for d: Port do
    for e: Entry do
      if fl[d].busy[e] & !fl[d].hold[e] & !fl[d].nonposted[e] & !in_w(d, e) then
        if !log_valid[sb[d][e].slot] then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "pair counters, bitmaps and log agree"
  tables_agree();

liveness "all traffic settles"
  queue_count = 0 & !w.valid & !req_q[0].valid & !rel_q[0].valid
  & !rel_r.valid & !rel_d.valid & !rel_m.valid & !pause & !pass_running
  & tokens[0].state = TokIdle & tokens[2].state = TokIdle
  & tokens[0].rel = RelNone & tokens[2].rel = RelNone
  & !(exists d: Port do exists e: Entry do fl[d].busy[e] end end);
