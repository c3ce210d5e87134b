-- SIZE

const
  PORT_COUNT: 3;          -- ports 0 and 1 on station 0, port 2 on station 1
  TRIGGER_PORT: 1;        -- the only port whose own trigger rises
  STATION_COUNT: 2;
  ENTRY_COUNT: 2;
  POSTED_RESERVE: 1;
  SLOT_COUNT: 2;
  QUEUE_DEPTH: 2;
  CORE_RESET_BUDGET: 1;

  -- Switch side of the obligations. With STRICT_DRAIN the drain time of d
  -- ends only after every release for d has been taken and has taken effect.
  -- With RESET_FLUSH the switch drops its own peer traffic with rst_n. With
  -- STRANDED_DROPPED it drops the requests it holds for a port it stops.
  STRICT_DRAIN: 1;
  RESET_FLUSH: 1;
  STRANDED_DROPPED: 1;

type
  Port: 0..PORT_COUNT-1;
  Station: 0..STATION_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  Count: 0..ENTRY_COUNT * PORT_COUNT;

  -- one request stream per source port, so the token names rid and tag
  TokenState: enum { TokIdle, TokTaken, TokRetry, TokQueued };
  Token: record
    state: TokenState;
    dst: Port;
    nonposted: boolean;
    gen: boolean;                 -- ghost, tells a recording from the one before
    entry: Entry;
    refuse: boolean;
    stranded: boolean;            -- held by the switch for a port it has stopped
    old_src: boolean;             -- ghost, its source was recovered since
    old_dst: boolean;             -- ghost, its destination was recovered since
  end;

  -- release of a token: presented on the link, in the unit pipeline, or a
  -- late one that the switch may still present after a purge notice
  ReleaseState: enum { RelNone, RelLate, RelLink, RelPipe };
  Release: record
    state: ReleaseState;
    dst: Port;
    entry: Entry;
    gen: boolean;
    cancel: boolean;
  end;

  EntryRecord: record
    busy: boolean;
    nonposted: boolean;
    hold: boolean;
    token: Port;
    gen: boolean;
    slot: Slot;
  end;

  LogRecord: record
    valid: boolean;
    dst: Port;
    entry: Entry;
  end;

  PurgeState: enum { PurgeIdle, PurgeRun };
  Purge: record
    state: PurgeState;
    index: Slot;
    repeat: boolean;
  end;

  RecordKind: enum { RecordUR, RecordDiscard };
  CompletionRecord: record
    kind: RecordKind;
    token: Port;
    gen: boolean;
    dst: Port;
    entry: Entry;
  end;

var
  -- SWITCH
  tokens: array [Port] of Token;
  releases: array [Port] of Release;
  trigger_seen: array [Port] of boolean;   -- registered trigger
  core_reset_budget: 0..CORE_RESET_BUDGET;

  -- UNIT
  contained: array [Port] of boolean;
  drain_passed: array [Port] of boolean;
  timed_out: array [Port] of boolean;
  entries: array [Port] of array [Entry] of EntryRecord;
  counter: array [Port] of array [Port] of 0..ENTRY_COUNT;
  logs: array [Station] of array [Slot] of LogRecord;
  purge: array [Station] of Purge;
  queue: array [QueueIndex] of CompletionRecord;
  queue_count: QueueCount;

-- HELPERS

function station_of(p: Port): Station;
begin
  return p / 2;
end;

procedure clear_entry(var e: EntryRecord);
begin
  e.busy := false;
  e.nonposted := false;
  e.hold := false;
  e.token := 0;
  e.gen := false;
  e.slot := 0;
end;

procedure clear_release(var r: Release);
begin
  r.state := RelNone;
  r.dst := 0;
  r.entry := 0;
  r.gen := false;
  r.cancel := false;
end;

procedure clear_token(var t: Token);
begin
  t.state := TokIdle;
  t.gen := false;
  t.dst := 0;
  t.nonposted := false;
  t.entry := 0;
  t.refuse := false;
  t.stranded := false;
  t.old_src := false;
  t.old_dst := false;
end;

procedure clear_log(var l: LogRecord);
begin
  l.valid := false;
  l.dst := 0;
  l.entry := 0;
end;

procedure clear_record(var r: CompletionRecord);
begin
  r.kind := RecordUR;
  r.token := 0;
  r.gen := false;
  r.dst := 0;
  r.entry := 0;
end;

procedure clear_purge(var p: Purge);
begin
  p.state := PurgeIdle;
  p.index := 0;
  p.repeat := false;
end;

-- Port 0 sends both kinds to ports 1 and 2. Port 2 sends posted writes to
-- port 0, which gives the chain 2, 0, 1 and a log on each station. Port 1
-- only receives, so one request stream per station is enough.
function may_request(s: Port; d: Port; np: boolean): boolean;
begin
  return (s = 0 & d != 0) | (s = 2 & d = 0 & !np);
end;

function nonposted_count(d: Port): Count;
var n: Count;
begin
  n := 0;
  for e: Entry do
    if entries[d][e].busy & entries[d][e].nonposted then n := n + 1; end;
  end;
  return n;
end;

function source_nonposted(s: Port): Count;
var n: Count;
begin
  n := 0;
  for d: Port do
    for e: Entry do
      if entries[d][e].busy & entries[d][e].nonposted & entries[d][e].token = s then n := n + 1; end;
    end;
  end;
  return n;
end;

function any_free_entry(d: Port): boolean;
begin
  return exists e: Entry do !entries[d][e].busy end;
end;

function any_free_slot(k: Station): boolean;
begin
  return exists i: Slot do !logs[k][i].valid end;
end;

function any_held(): boolean;
begin
  return exists d: Port do exists e: Entry do entries[d][e].hold end end;
end;

function release_in_unit(d: Port): boolean;
begin
  return exists t: Port do
    (releases[t].state = RelLink | releases[t].state = RelPipe) & releases[t].dst = d
  end;
end;

function release_names_held(): boolean;
begin
  return exists t: Port do
    (releases[t].state = RelLink | releases[t].state = RelPipe) & entries[releases[t].dst][releases[t].entry].hold
  end;
end;

function discard_queued(): boolean;
begin
  return exists i: QueueIndex do i < queue_count & queue[i].kind = RecordDiscard end;
end;

function record_for_requester(p: Port): boolean;
begin
  return exists i: QueueIndex do i < queue_count & queue[i].token = p end;
end;

function outstanding(t: Port; r: CompletionRecord): boolean;
begin
  return tokens[t].nonposted & tokens[t].gen = r.gen & tokens[t].dst = r.dst & tokens[t].entry = r.entry;
end;

-- Pick the generation bit that no live trace of the stream uses, so that
-- idle streams need no history.
function fresh_gen(t: Port): boolean;
begin
  return (exists d: Port do exists e: Entry do
            entries[d][e].busy & !entries[d][e].hold & entries[d][e].token = t & !entries[d][e].gen end end)
         | (releases[t].state != RelNone & !releases[t].gen)
         | (exists i: QueueIndex do i < queue_count & queue[i].token = t & !queue[i].gen end);
end;

-- Every free of an entry cancels the releases in the pipeline that name it.
procedure cancel_releases(d: Port; e: Entry);
begin
  for t: Port do
    if releases[t].state = RelPipe & releases[t].dst = d & releases[t].entry = e then
      releases[t].cancel := true;
    end;
  end;
end;

-- A claim (purge, UR engine, timeout) frees the entry into hold.
procedure claim_entry(d: Port; e: Entry);
begin
  assert entries[d][e].busy & !entries[d][e].hold "entry claimed twice";
  entries[d][e].hold := true;
  entries[d][e].nonposted := false;
  entries[d][e].token := 0;
  entries[d][e].gen := false;
  entries[d][e].slot := 0;
  cancel_releases(d, e);
end;

procedure unit_reset();
begin
  for p: Port do
    contained[p] := true;
    drain_passed[p] := false;
    timed_out[p] := false;
    for e: Entry do clear_entry(entries[p][e]); end;
    for q: Port do counter[p][q] := 0; end;
  end;
  for k: Station do
    for i: Slot do clear_log(logs[k][i]); end;
    clear_purge(purge[k]);
  end;
  for i: QueueIndex do clear_record(queue[i]); end;
  queue_count := 0;
end;

-- START

startstate "powered"
begin
  for p: Port do
    tokens[p].gen := false;
    clear_token(tokens[p]);
    clear_release(releases[p]);
    trigger_seen[p] := false;
  end;
  core_reset_budget := CORE_RESET_BUDGET;
  unit_reset();
  for p: Port do contained[p] := false; end;
end;

-- REQUESTS

ruleset s: Port; d: Port; np: boolean do
  rule "station presents a request"
    may_request(s, d, np) & tokens[s].state = TokIdle & releases[s].state != RelLate
    & !contained[s] & !contained[d]
  ==>
  begin
    tokens[s].state := TokTaken;
    tokens[s].dst := d;
    tokens[s].nonposted := np;
    tokens[s].entry := 0;
    tokens[s].refuse := false;
    tokens[s].stranded := false;
    tokens[s].old_src := false;
    tokens[s].old_dst := false;
  end;
end;

ruleset s: Port do
  rule "station presents a retried request again"
    tokens[s].state = TokRetry & !contained[s] & !contained[tokens[s].dst]
  ==>
  begin
    tokens[s].state := TokTaken;
    tokens[s].refuse := false;
  end;
end;

-- Each station has one requesting port, so requests are decided in order.
ruleset s: Port do
  rule "unit decides a request"
    tokens[s].state = TokTaken
  ==>
  var k: Station;
      d: Port;
      e: Entry;
      i: Slot;
      found: boolean;
  begin
    k := station_of(s);
    d := tokens[s].dst;

    if tokens[s].refuse | contained[s] | contained[d] then
      -- UNSUPPORTED: the station answers a non-posted request itself
      clear_token(tokens[s]);

    elsif tokens[s].nonposted & (nonposted_count(d) >= ENTRY_COUNT - POSTED_RESERVE | !any_free_entry(d)) then
      tokens[s].state := TokRetry;

    elsif any_free_entry(d) & (tokens[s].nonposted | (any_free_slot(k) & purge[k].state = PurgeIdle)) then
      found := false;
      for x: Entry do
        if !found & !entries[d][x].busy then e := x; found := true; end;
      end;
      tokens[s].gen := fresh_gen(s);
      entries[d][e].busy := true;
      entries[d][e].nonposted := tokens[s].nonposted;
      entries[d][e].hold := false;
      entries[d][e].token := s;
      entries[d][e].gen := tokens[s].gen;
      entries[d][e].slot := 0;
      if !tokens[s].nonposted then
        found := false;
        for y: Slot do
          if !found & !logs[k][y].valid then i := y; found := true; end;
        end;
        logs[k][i].valid := true;
        logs[k][i].dst := d;
        logs[k][i].entry := e;
        entries[d][e].slot := i;
        counter[s][d] := counter[s][d] + 1;
      end;
      tokens[s].state := TokQueued;
      tokens[s].entry := e;
      tokens[s].refuse := false;
    end;
  end;
end;

-- SWITCH TRAFFIC

ruleset s: Port do
  rule "posted write leaves on the destination link"
    tokens[s].state = TokQueued & !tokens[s].nonposted & !tokens[s].stranded
    & !drain_passed[tokens[s].dst] & releases[s].state = RelNone
  ==>
  begin
    if tokens[s].old_dst then
      error "old posted write reaches a recovered port";
    end;
    releases[s].state := RelLink;
    releases[s].dst := tokens[s].dst;
    releases[s].entry := tokens[s].entry;
    releases[s].gen := tokens[s].gen;
    releases[s].cancel := false;
    clear_token(tokens[s]);
  end;

  rule "completion is forwarded and its release presented"
    tokens[s].state = TokQueued & tokens[s].nonposted & !tokens[s].stranded
    & !drain_passed[tokens[s].dst] & releases[s].state = RelNone
  ==>
  begin
    if tokens[s].old_dst then
      error "old request reaches a recovered port";
    end;
    if tokens[s].old_src then
      error "old completion reaches a recovered port";
    end;
    releases[s].state := RelLink;
    releases[s].dst := tokens[s].dst;
    releases[s].entry := tokens[s].entry;
    releases[s].gen := tokens[s].gen;
    releases[s].cancel := false;
    clear_token(tokens[s]);
  end;

  rule "late release is presented"
    releases[s].state = RelLate & !drain_passed[releases[s].dst]
  ==>
  begin
    releases[s].state := RelLink;
    releases[s].cancel := false;
  end;

  rule "late release is dropped by the switch"
    releases[s].state = RelLate
  ==>
  begin
    clear_release(releases[s]);
  end;
end;

ruleset p: Port do
  -- A trigger pulse stands for the level. Recovery waits for the level to
  -- fall, which the rule below can always let happen.
  rule "port raises its trigger"
    p = TRIGGER_PORT & !contained[p] & !trigger_seen[p]
  ==>
  begin
    trigger_seen[p] := true;
  end;
end;

-- RELEASES

ruleset t: Port do
  rule "unit takes a release"
    releases[t].state = RelLink
  ==>
  begin
    releases[t].state := RelPipe;
    releases[t].cancel := false;
  end;

  rule "release reaches stage M"
    releases[t].state = RelPipe
  ==>
  var d: Port;
      e: Entry;
  begin
    d := releases[t].dst;
    e := releases[t].entry;
    if !releases[t].cancel & entries[d][e].busy & !entries[d][e].hold & entries[d][e].token = t then
      if entries[d][e].gen != releases[t].gen then
        error "release frees an entry that was reallocated";
      end;
      if !entries[d][e].nonposted then
        assert counter[t][d] > 0 "pair counter underflow";
        counter[t][d] := counter[t][d] - 1;
        clear_log(logs[station_of(t)][entries[d][e].slot]);
      end;
      clear_entry(entries[d][e]);
      cancel_releases(d, e);
    end;
    clear_release(releases[t]);
  end;
end;

-- CONTAINMENT

rule "containment fold"
  exists p: Port do
    !contained[p] & (trigger_seen[p] | exists d: Port do contained[d] & counter[p][d] > 0 end)
  end
==>
var grown: array [Port] of boolean;
begin
  for p: Port do
    grown[p] := !contained[p] & (trigger_seen[p] | exists d: Port do contained[d] & counter[p][d] > 0 end);
  end;
  for p: Port do
    if grown[p] then
      contained[p] := true;
      trigger_seen[p] := false;
      drain_passed[p] := false;
      timed_out[p] := false;
    end;
  end;

  -- sticky refuse in the unit, and held retries refused by their station
  for s: Port do
    if grown[s] | grown[tokens[s].dst] then
      if tokens[s].state = TokTaken then
        tokens[s].refuse := true;
      elsif tokens[s].state = TokRetry then
        clear_token(tokens[s]);
      end;
    end;
  end;

  for k: Station do
    if exists i: Slot do logs[k][i].valid end then
      if purge[k].state = PurgeIdle then
        purge[k].state := PurgeRun;
        purge[k].index := 0;
        purge[k].repeat := false;
      else
        purge[k].repeat := true;
      end;
    end;
  end;
end;

-- PURGE

ruleset k: Station; leaving: boolean do
  rule "purge pass checks a slot"
    purge[k].state = PurgeRun
  ==>
  var i: Slot;
      d: Port;
      e: Entry;
      s: Port;
      gen: boolean;
  begin
    i := purge[k].index;
    if logs[k][i].valid then
      d := logs[k][i].dst;
      e := logs[k][i].entry;
      s := entries[d][e].token;
      gen := entries[d][e].gen;
      assert entries[d][e].busy & !entries[d][e].nonposted & station_of(s) = k & entries[d][e].slot = i
        "log record without its entry";
      if contained[s] | contained[d] then
        claim_entry(d, e);
        assert counter[s][d] > 0 "pair counter underflow";
        counter[s][d] := counter[s][d] - 1;
        clear_log(logs[k][i]);

        -- purge notice at the station of s
        if tokens[s].state = TokQueued & tokens[s].gen = gen & tokens[s].dst = d & tokens[s].entry = e then
          clear_token(tokens[s]);
          -- one release record per stream, so a write that is leaving while an
          -- older release is still out is taken as discarded
          if leaving & releases[s].state = RelNone then
            releases[s].state := RelLate;
            releases[s].dst := d;
            releases[s].entry := e;
            releases[s].gen := gen;
            releases[s].cancel := false;
          end;
        elsif (releases[s].state = RelLink | releases[s].state = RelPipe)
              & releases[s].gen = gen & releases[s].dst = d & releases[s].entry = e then
          -- the write has left; its release is stale
        else
          error "purge notice for a write the station does not hold";
        end;
      end;
    end;

    if i < SLOT_COUNT - 1 then
      purge[k].index := i + 1;
    elsif purge[k].repeat then
      purge[k].index := 0;
      purge[k].repeat := false;
    else
      clear_purge(purge[k]);
    end;
  end;
end;

-- UR ENGINE

ruleset p: Port do
  -- The switch stops the traffic of p before the drain time ends, and the
  -- requests that it holds for p are never sent, even after a recovery.
  rule "switch stops a blocked port and its drain time passes"
    contained[p] & !drain_passed[p] & nonposted_count(p) > 0
    & (STRICT_DRAIN = 0 | !release_in_unit(p))
  ==>
  begin
    drain_passed[p] := true;
    if STRANDED_DROPPED = 1 then
      for t: Port do
        if tokens[t].state = TokQueued & tokens[t].dst = p then
          tokens[t].stranded := true;
        end;
      end;
    end;
  end;

  rule "completion timeout of a contained source passes"
    contained[p] & !timed_out[p] & source_nonposted(p) > 0
  ==>
  begin
    timed_out[p] := true;
  end;
end;

ruleset d: Port; e: Entry do
  rule "UR engine claims a non-posted entry"
    entries[d][e].busy & entries[d][e].nonposted & !entries[d][e].hold
    & queue_count < QUEUE_DEPTH
    & ((contained[d] & drain_passed[d])
       | (!contained[d] & contained[entries[d][e].token] & timed_out[entries[d][e].token]))
  ==>
  begin
    if contained[d] then
      queue[queue_count].kind := RecordUR;
    else
      queue[queue_count].kind := RecordDiscard;
    end;
    queue[queue_count].token := entries[d][e].token;
    queue[queue_count].gen := entries[d][e].gen;
    queue[queue_count].dst := d;
    queue[queue_count].entry := e;
    queue_count := queue_count + 1;
    claim_entry(d, e);
  end;
end;

rule "switch takes the completion record at the head"
  queue_count > 0
==>
var t: Port;
begin
  t := queue[0].token;
  if queue[0].kind = RecordUR then
    if tokens[t].state = TokQueued & outstanding(t, queue[0]) then
      if tokens[t].old_src then
        error "old UR completion reaches a recovered port";
      end;
      clear_token(tokens[t]);
    else
      error "UR completion for a request that is not outstanding";
    end;
  else
    -- Discard notice at the destination station. The completion may have
    -- been forwarded already, with its release lost to the timeout claim, so
    -- a notice for a request no longer held is dropped.
    if tokens[t].state = TokQueued & outstanding(t, queue[0]) then
      clear_token(tokens[t]);
    end;
  end;

  for i: QueueIndex do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  clear_record(queue[QUEUE_DEPTH - 1]);
  queue_count := queue_count - 1;
end;

-- HOLD

-- The hold outlasts the switch's late releases, so expiry closes every late
-- window and needs no release of a held entry to be left in flight.
rule "hold expires"
  any_held() & !discard_queued() & !release_names_held()
==>
begin
  for d: Port do
    for e: Entry do
      if entries[d][e].hold then
        clear_entry(entries[d][e]);
      end;
    end;
  end;
  for t: Port do
    if releases[t].state = RelLate then
      clear_release(releases[t]);
    end;
  end;
end;

-- RECOVERY

ruleset p: Port do
  -- A write for a port that is not contained, or a repeated one, is ignored
  -- and changes no state, so only the write that takes effect is modelled.
  rule "software recovers a port"
    contained[p]
    & (forall k: Station do purge[k].state = PurgeIdle end)
    & nonposted_count(p) = 0 & source_nonposted(p) = 0
    & !record_for_requester(p) & !any_held()
  ==>
  begin
    for e: Entry do
      assert !entries[p][e].busy "recovery finds a live entry";
    end;
    for q: Port do
      assert counter[p][q] = 0 & counter[q][p] = 0 "recovery finds a live pair counter";
    end;
    contained[p] := false;
    drain_passed[p] := false;
    timed_out[p] := false;
    for t: Port do
      if tokens[t].state != TokIdle then
        if t = p then tokens[t].old_src := true; end;
        if tokens[t].dst = p then tokens[t].old_dst := true; end;
      end;
    end;
  end;
end;

-- CORE RESET

rule "core reset"
  core_reset_budget > 0
==>
begin
  core_reset_budget := core_reset_budget - 1;
  unit_reset();
  for t: Port do
    if tokens[t].state = TokTaken then
      clear_token(tokens[t]);
    end;
    if RESET_FLUSH = 1 then
      clear_token(tokens[t]);
      clear_release(releases[t]);
    elsif releases[t].state = RelLink | releases[t].state = RelPipe then
      clear_release(releases[t]);
    end;
  end;
end;

-- INVARIANTS

-- Counters, log records, reserve and entry owners are checked in one pass,
-- which keeps the run time down.
function tables_agree(): boolean;
var live: array [Port] of array [Port] of Count;
    np: array [Port] of Count;
    owner: Port;
begin
  for s: Port do
    np[s] := 0;
    for d: Port do live[s][d] := 0; end;
  end;

  for d: Port do
    for e: Entry do
      alias x: entries[d][e] do
        if x.busy & !x.hold then
          owner := x.token;
          if x.nonposted then
            np[d] := np[d] + 1;
          else
            live[owner][d] := live[owner][d] + 1;
            alias l: logs[station_of(owner)][x.slot] do
              if !(l.valid & l.dst = d & l.entry = e) then return false; end;
            end;
          end;

          -- held by its request, or by the release of that request
          if !((tokens[owner].state = TokQueued & tokens[owner].gen = x.gen
                & tokens[owner].dst = d & tokens[owner].entry = e)
               | ((releases[owner].state = RelLink | releases[owner].state = RelPipe)
                  & releases[owner].gen = x.gen & releases[owner].dst = d & releases[owner].entry = e)) then
            return false;
          end;
        end;
      end;
    end;
  end;

  for s: Port do
    for d: Port do
      if counter[s][d] != live[s][d] then return false; end;
    end;
    if np[s] > ENTRY_COUNT - POSTED_RESERVE then return false; end;
  end;

  for k: Station do
    for i: Slot do
      alias l: logs[k][i] do
        if l.valid then
          alias x: entries[l.dst][l.entry] do
            if !(x.busy & !x.hold & !x.nonposted & x.slot = i & station_of(x.token) = k) then return false; end;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

-- A recorded request stays in its entry until it is answered or released.
function requests_kept(): boolean;
var found: boolean;
begin
  for s: Port do
    alias t: tokens[s] do
      if t.state = TokQueued then
        alias x: entries[t.dst][t.entry] do
          found := x.busy & !x.hold & x.token = s & x.gen = t.gen;
        end;
        for i: QueueIndex do
          if i < queue_count & queue[i].token = s & queue[i].gen = t.gen then found := true; end;
        end;
        if !found then return false; end;
      end;
    end;
  end;
  return true;
end;

invariant "pair counters, log records and entries agree"
  tables_agree();

invariant "no recorded request is lost"
  requests_kept();

liveness "all traffic settles"
  queue_count = 0
  & tokens[0].state = TokIdle & tokens[1].state = TokIdle & tokens[2].state = TokIdle
  & releases[0].state = RelNone & releases[1].state = RelNone & releases[2].state = RelNone
  & purge[0].state = PurgeIdle & purge[1].state = PurgeIdle
  & !entries[0][0].hold & !entries[0][1].hold & !entries[1][0].hold
  & !entries[1][1].hold & !entries[2][0].hold & !entries[2][1].hold;
