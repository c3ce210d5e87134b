  // loop bounds held in variables, so that the simulator keeps the loops rolled
  int port_count;
  int entry_count;
  int station_count;
  int slot_limit;

  function automatic void set_loop_bounds();
    port_count = 16;
    entry_count = ENTRIES;
    station_count = 4;
    slot_limit = 64;
  endfunction

  function automatic int loop_limit(int value);
    return value + port_count - 16;
  endfunction

  // MODEL STATE
  entry_t entry [16][64];
  request_t last_released [16][64];
  bit last_released_valid [16][64];
  int busy_count [16];
  int held_count [16];
  int np_count [16];
  int last_np_full [16];
  int last_no_free [16];
  int recent_free [16][$];
  int recent_np_free [16][$];
  int live_posted [4];
  int seq_next [4];
  int releasing_dst [$];
  int releasing_entry [$];
  request_t claimed [$];
  int claimed_entry [$];

  // counters: 0-3 refused, 4-7 stale, 8 UR, 9 discard, 10 purge, 11 ignored, 12-15 malformed
  localparam int C_REFUSED = 0;
  localparam int C_STALE = 4;
  localparam int C_UR = 8;
  localparam int C_DISCARD = 9;
  localparam int C_PURGE = 10;
  localparam int C_IGNORED = 11;
  localparam int C_MALFORMED = 12;
  int counter [16];
  int counter_event [16][$];
  int purge_seq [4];

  int drain_reg = 64;
  int timeout_reg = 4096;
  logic [15:0] triggered_must = '0;
  logic [15:0] triggered_may = '0;
  logic [15:0] recovery_requested = '0;
  logic [31:0] status_value = '0;
  logic [31:0] status_certain = '0;

  // CONTAINMENT HISTORY
  logic [15:0] block_now = '1;
  logic [15:0] block_prev = '1;
  logic [15:0] block_prev2 = '1;
  logic [15:0] trigger_level = '0;
  logic [15:0] contain_history [8];
  int episode_rise [16][$];
  int episode_fall [16][$];
  int rise_time [16];
  int stop_at [16];
  int rise_records [16];
  int rise_stall [16];
  int last_growth = -1000;
  int last_purge_notice = -100000;
  int hold_events [$];
  int records_seen = 0;
  int stall_cycles = 0;
  bit engine_may_work = 1'b0;
  int purged_src [$];
  int purged_dst [$];
  int first_purge [4];
  int last_purge [4];
  int purges_in_pass [4];

  // STATION MODELS
  request_t request_queue [4][$];
  request_t grant_queue [4][$];
  request_t current_request [4];
  bit current_valid [4];
  bit current_saw_block [4];
  release_t release_pending [4][$];
  release_t current_release [4];
  bit current_release_valid [4];
  int unsigned request_number = 0;
  int unsigned release_number = 0;

  // traffic knobs, per station
  bit generate_on [4];
  int generate_pct [4];
  int present_pct [4];
  int release_present_pct [4];
  int np_pct [4];
  int malformed_pct [4];
  logic [15:0] source_ports [4];
  logic [15:0] destination_ports [4];
  int release_min = 4;
  int release_max = 40;
  bit stop_latest = 1'b0;        // the switch stops a blocked port at the end of its drain allowance
  int late_release_pct = 0;
  int junk_release_pct = 0;
  int cpl_ready_pct = 70;
  int cpl_mode = 0;              // 0 random, 1 high, 2 low
  bit core_was_reset = 1'b1;
  bit trace = 1'b0;
  int reset_end = 0;
  int core_resets = 0;

  // outcomes by request number: R released, P purged, U UR completion, D discard notice
  byte outcome [int unsigned];
  logic [1:0] status_seen [int unsigned];
  int grant_time [int unsigned];
  int purge_time [int unsigned];
  int record_time [int unsigned];
  int gate_of_release [int unsigned];    // request whose grant must come before this release

  // statistics
  int accepted_requests [4];
  int accepted_releases [4];
  int grants_seen = 0;
  int retry_grants = 0;
  int late_releases = 0;
  int purges_seen = 0;
  int stale_seen = 0;
  int records_by_kind [2];

  function automatic int drain_effective();
    int value = drain_reg & 12'hFFF;
    return value < 16 ? 16 : value;
  endfunction

  function automatic int timeout_effective();
    int value = timeout_reg & 16'hFFFF;
    return value == 0 ? 1 : value;
  endfunction

  function automatic void bump(int which);
    if (which >= C_STALE && which < C_UR) stale_seen++;
    counter[which]++;
    counter_event[which].push_back(now);
    if (counter_event[which].size() > 64) void'(counter_event[which].pop_front());
  endfunction

  function automatic int recent_events(int which, int span);
    int n = 0;
    for (int i = 0; i < counter_event[which].size(); i++)
      if (counter_event[which][i] >= now - span) n++;
    return n;
  endfunction

  // BLOCK EPISODES
  function automatic bit any_blocked(int port, int first, int last);
    for (int i = episode_rise[port].size() - 1; i >= 0; i--) begin
      if (episode_rise[port][i] <= last && (episode_fall[port][i] < 0 || episode_fall[port][i] - 1 >= first))
        return 1'b1;
      if (episode_fall[port][i] >= 0 && episode_fall[port][i] - 1 < first)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic void track_episodes();
    for (int p = 0; p < port_count; p++) begin
      if (block_now[p] && !block_prev[p]) begin
        episode_rise[p].push_back(now);
        episode_fall[p].push_back(-1);
        if (episode_rise[p].size() > 32) begin
          void'(episode_rise[p].pop_front());
          void'(episode_fall[p].pop_front());
        end
        rise_time[p] = now;
        rise_records[p] = records_seen;
        rise_stall[p] = stall_cycles;
        stop_at[p] = now + (stop_latest ? drain_effective() - 16 : random_range(0, drain_effective() - 16));
        last_growth = now;
        engine_may_work = 1'b1;
      end
      if (!block_now[p] && block_prev[p] && episode_fall[p].size() > 0)
        episode_fall[p][episode_fall[p].size() - 1] = now;
    end
  endfunction

  function automatic bit drained(int d, int granted);
    // UR allowed: d contained long enough in an episode that covers the entry
    for (int i = episode_rise[d].size() - 1; i >= 0; i--) begin
      int rise = episode_rise[d][i];
      int fall = episode_fall[d][i];
      if (fall >= 0 && fall < granted - 2) return 1'b0;
      if (now >= rise + drain_effective() - 1 && (fall < 0 || fall >= rise + drain_effective() - 1)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit timed_out(int s);
    int size = episode_rise[s].size();
    if (size == 0) return 1'b0;
    return now >= episode_rise[s][size - 1] + 256 * timeout_effective() - 1;
  endfunction

  function automatic bit claimable(int d, int e);
    request_t r = entry[d][e].request;
    if (entry[d][e].state != BUSY || r.kind != NON_POSTED) return 1'b0;
    return drained(d, entry[d][e].granted) || (timed_out(r.src) && block_now[r.src]);
  endfunction

  // MODEL RESET
  function automatic void model_core_reset();
    for (int d = 0; d < port_count; d++) begin
      for (int e = 0; e < slot_limit; e++) begin
        entry[d][e].state = FREE;
        entry[d][e].releasing = 1'b0;
        entry[d][e].free_min = -1000;
        last_released_valid[d][e] = 1'b0;
      end
      busy_count[d] = 0;
      held_count[d] = 0;
      np_count[d] = 0;
      last_np_full[d] = -1000;
      last_no_free[d] = -1000;
      recent_free[d].delete();
      recent_np_free[d].delete();
    end
    releasing_dst.delete();
    releasing_entry.delete();
    claimed.delete();
    claimed_entry.delete();
    for (int k = 0; k < station_count; k++) begin
      grant_queue[k].delete();
      release_pending[k].delete();
      current_release_valid[k] = 1'b0;
      live_posted[k] = 0;
      seq_next[k] = 0;
      purge_seq[k] = 0;
    end
    for (int c = 0; c < port_count; c++) begin
      counter[c] = 0;
      counter_event[c].delete();
    end
    drain_reg = 64;
    timeout_reg = 4096;
    triggered_must = '0;
    triggered_may = '0;
    recovery_requested = '0;
    last_purge_notice = -100000;
    hold_events.delete();
    core_resets++;
  endfunction

  // RELEASES IN THE UNIT
  function automatic void free_by_release(int d, int e);
    request_t r = entry[d][e].request;
    recent_free[d].push_back(entry[d][e].free_min);
    if (r.kind == NON_POSTED) recent_np_free[d].push_back(entry[d][e].free_min);
    entry[d][e].state = FREE;
    entry[d][e].releasing = 1'b0;
    busy_count[d]--;
    if (r.kind == NON_POSTED) np_count[d]--;
    else live_posted[r.station]--;
    last_released[d][e] = r;
    last_released_valid[d][e] = 1'b1;
    outcome[r.number] = "R";
    for (int i = 0; i < releasing_dst.size(); i++) begin
      if (releasing_dst[i] == d && releasing_entry[i] == e) begin
        releasing_dst.delete(i);
        releasing_entry.delete(i);
        break;
      end
    end
  endfunction

  function automatic void finalize_releases();
    for (int i = releasing_dst.size() - 1; i >= 0; i--) begin
      int d = releasing_dst[i];
      int e = releasing_entry[i];
      if (entry[d][e].free_max <= now - 2) free_by_release(d, e);
    end
  endfunction

  // a claim beat a release that was in the pipe
  function automatic void release_loses(int d, int e);
    if (!entry[d][e].releasing) return;
    entry[d][e].releasing = 1'b0;
    bump(C_STALE + d / 4);
    for (int i = 0; i < releasing_dst.size(); i++) begin
      if (releasing_dst[i] == d && releasing_entry[i] == e) begin
        releasing_dst.delete(i);
        releasing_entry.delete(i);
        break;
      end
    end
  endfunction

  // Earliest end of a hold that began at since: each purge before that end restarts it.
  // A claim the bench cannot see only makes the end later.
  function automatic int hold_expiry(int since, bit known);
    int expiry;
    if (!known) return since;
    expiry = since + HOLD;
    for (int i = 0; i < hold_events.size(); i++) begin
      if (hold_events[i] <= since) continue;
      if (hold_events[i] >= expiry) break;
      expiry = hold_events[i] + HOLD;
    end
    return expiry;
  endfunction

  function automatic void put_on_hold(int d, int e, int since, bit known);
    request_t r = entry[d][e].request;
    entry[d][e].state = HELD;
    entry[d][e].hold_since = since;
    entry[d][e].hold_known = known;
    busy_count[d]--;
    held_count[d]++;
    if (r.kind == NON_POSTED) np_count[d]--;
    else live_posted[r.station]--;
  endfunction

  function automatic void void_release(int d, int e, logic [15:0] rid, logic [13:0] tag);
    int k = d / 4;
    for (int i = 0; i < release_pending[k].size(); i++) begin
      if (release_pending[k][i].dst == d && release_pending[k][i].entry == e && release_pending[k][i].rid == rid &&
          release_pending[k][i].tag == tag && release_pending[k][i].void_at < 0) begin
        if (chance(late_release_pct)) begin
          release_pending[k][i].void_at = now;
          release_pending[k][i].ready_at = now + random_range(1, LATE_RELEASE - 10);
        end else begin
          release_pending[k].delete(i);
        end
        return;
      end
    end
  endfunction

  function automatic void model_release(int k, release_t rel);
    int d = rel.dst;
    int e = rel.entry;
    accepted_releases[k]++;
    if (d / 4 != k) begin
      bump(C_MALFORMED + k);
      return;
    end
    if (e < ENTRIES && entry[d][e].state == BUSY && !entry[d][e].releasing &&
        entry[d][e].request.rid == rel.rid && entry[d][e].request.tag == rel.tag) begin
      entry[d][e].releasing = 1'b1;
      entry[d][e].free_min = now + RELEASE_DELAY;
      entry[d][e].free_max = now + RELEASE_DELAY + (engine_may_work ? 8 : 0);
      releasing_dst.push_back(d);
      releasing_entry.push_back(e);
    end else begin
      bump(C_STALE + k);
    end
  endfunction

  // GRANTS
  function automatic int pending_to(int d, int station, bit np_only);
    int n = 0;
    for (int k = 0; k < station_count; k++) begin
      if (k == station) continue;
      for (int i = 0; i < grant_queue[k].size(); i++)
        if (grant_queue[k][i].dst == d && (!np_only || grant_queue[k][i].kind == NON_POSTED)) n++;
    end
    return n;
  endfunction

  function automatic void schedule_release(request_t r, int e);
    release_t rel;
    int delay = r.release_delay;
    if (delay < 0) return;
    rel.number = release_number++;
    rel.dst = r.dst;
    rel.entry = e[5:0];
    rel.rid = r.rid;
    rel.tag = r.tag;
    rel.ready_at = now + (delay > 0 ? delay : random_range(release_min, release_max));
    rel.void_at = -1;
    rel.request_number = r.number;
    release_pending[r.dst / 4].push_back(rel);
  endfunction

  function automatic void process_grant(int k);
    request_t r;
    int d;
    int e;
    bit must_unsupported;
    bit may_unsupported;
    logic [1:0] status;
    if (grant_queue[k].size() == 0) begin
      fail($sformatf("station %0d grant with no request outstanding", k));
      return;
    end
    r = grant_queue[k].pop_front();
    grants_seen++;
    status = grant_status[k];
    status_seen[r.number] = status;
    grant_time[r.number] = now;
    d = r.dst;
    e = grant_entry[k];
    check(grant_dest[k] == r.dst, $sformatf("station %0d grant dest %0d, request %0d had dst %0d", k, grant_dest[k], r.number, r.dst));
    check(now >= r.taken + 2, $sformatf("station %0d grant %0d cycles after its request", k, now - r.taken));
    if (status != RECORDED)
      check(e == 0, $sformatf("station %0d grant status %0d with entry %0d", k, status, e));
    if (request_malformed(r)) begin
      check(status == MALFORMED, $sformatf("station %0d request %0d malformed, grant status %0d", k, r.number, status));
      bump(C_MALFORMED + k);
      return;
    end
    must_unsupported = any_blocked(r.src, r.taken, now - 3 > r.taken ? now - 3 : r.taken) ||
                       any_blocked(r.dst, r.taken, now - 3 > r.taken ? now - 3 : r.taken);
    may_unsupported = any_blocked(r.src, r.taken, now - 1) || any_blocked(r.dst, r.taken, now - 1);
    if (must_unsupported) begin
      check(status == UNSUPPORTED, $sformatf("station %0d request %0d %0d->%0d taken at %0d: port contained, grant status %0d",
                                             k, r.number, r.src, r.dst, r.taken, status));
    end else if (status == UNSUPPORTED) begin
      check(may_unsupported, $sformatf("station %0d request %0d %0d->%0d UNSUPPORTED with both ports healthy", k, r.number, r.src, r.dst));
    end
    case (status)
      UNSUPPORTED: begin
        if (r.kind == POSTED) bump(C_REFUSED + k);
      end
      MALFORMED: fail($sformatf("station %0d request %0d well formed, grant MALFORMED", k, r.number));
      RETRY: begin
        bit retry_ok = r.kind == NON_POSTED &&
                       (last_np_full[d] >= r.taken - 1 || last_no_free[d] >= r.taken - 1 ||
                        np_count[d] + pending_to(d, k, 1) >= NP_LIMIT ||
                        busy_count[d] + held_count[d] + pending_to(d, k, 0) >= ENTRIES);
        retry_grants++;
        check(retry_ok, $sformatf("station %0d request %0d to %0d RETRY with %0d non-posted and %0d busy entries",
                                  k, r.number, d, np_count[d], busy_count[d]));
        if (r.retries >= 0) begin
          r.retries++;
          request_queue[k].push_back(r);
        end
      end
      RECORDED: begin
        record_entry(k, r, e);
      end
    endcase
  endfunction

  function automatic void record_entry(int k, request_t r, int e);
    int d = r.dst;
    bit ok = 1'b0;
    if (e >= ENTRIES) begin
      fail($sformatf("station %0d grant entry %0d beyond %0d entries", k, e, ENTRIES));
      return;
    end
    case (entry[d][e].state)
      FREE: begin
        ok = 1'b1;
        if (entry[d][e].free_min > now - 2)
          fail($sformatf("entry (%0d,%0d) recorded %0d cycles after its release", d, e, now - entry[d][e].free_min));
      end
      HELD: begin
        ok = now - 2 >= hold_expiry(entry[d][e].hold_since, entry[d][e].hold_known);
        if (!ok) fail($sformatf("entry (%0d,%0d) on hold since %0d recorded again", d, e, entry[d][e].hold_since));
        held_count[d]--;
        entry[d][e].state = FREE;
      end
      BUSY: begin
        if (entry[d][e].releasing && now >= entry[d][e].free_min + 2) begin
          free_by_release(d, e);
          ok = 1'b1;
        end else if (entry[d][e].request.kind == NON_POSTED && drained(d, entry[d][e].granted)) begin
          claimed.push_back(entry[d][e].request);
          claimed_entry.push_back(e);
          put_on_hold(d, e, now, 1'b0);
          held_count[d]--;
          entry[d][e].state = FREE;
          ok = 1'b1;
        end else begin
          fail($sformatf("station %0d grant names entry (%0d,%0d) still holding request %0d", k, d, e, entry[d][e].request.number));
        end
      end
    endcase
    if (!ok) return;
    entry[d][e].state = BUSY;
    entry[d][e].request = r;
    entry[d][e].granted = now;
    entry[d][e].releasing = 1'b0;
    last_released_valid[d][e] = 1'b0;
    busy_count[d]++;
    if (r.kind == NON_POSTED) begin
      np_count[d]++;
      if (np_count[d] > NP_LIMIT) begin
        int loose = 0;
        for (int i = 0; i < entry_count; i++) if (claimable(d, i)) loose++;
        check(np_count[d] - loose <= NP_LIMIT, $sformatf("destination %0d has %0d non-posted entries", d, np_count[d]));
      end
    end else begin
      entry[d][e].seq = seq_next[k];
      seq_next[k] = (seq_next[k] + 1) % (1 << 20);
      live_posted[k]++;
      check(live_posted[k] <= SLOTS, $sformatf("station %0d has %0d logged writes", k, live_posted[k]));
    end
    schedule_release(r, e);
  endfunction

  // PURGE NOTICES
  function automatic void process_purge(int k);
    int d = purge_dest[k];
    int e = purge_entry[k];
    request_t r;
    if (e >= ENTRIES || entry[d][e].state != BUSY || entry[d][e].request.kind != POSTED) begin
      fail($sformatf("station %0d purge of (%0d,%0d), which holds no posted write", k, d, e));
      return;
    end
    r = entry[d][e].request;
    check(r.station == k, $sformatf("station %0d purge of (%0d,%0d), a write of station %0d", k, d, e, r.station));
    check(((block_prev | block_prev2) & ((16'd1 << r.src) | (16'd1 << r.dst))) != 0,
          $sformatf("station %0d purge of (%0d,%0d) %0d->%0d with both ports healthy", k, d, e, r.src, r.dst));
    release_loses(d, e);
    outcome[r.number] = "P";
    purge_time[r.number] = now;
    put_on_hold(d, e, now - 1, 1'b1);
    last_purge_notice = now;
    hold_events.push_back(now - 1);
    if (hold_events.size() > 512) void'(hold_events.pop_front());
    purges_seen++;
    bump(C_PURGE);
    purge_seq[k] = entry[d][e].seq;
    purged_src.push_back(r.src);
    purged_dst.push_back(r.dst);
    if (purges_in_pass[k] == 0) first_purge[k] = now;
    last_purge[k] = now;
    purges_in_pass[k]++;
    void_release(d, e, r.rid, r.tag);
  endfunction

  // COMPLETION RECORDS
  function automatic void process_record();
    logic [63:0] record = cpl_desc;
    logic [1:0] kind = record[1:0];
    int d = record[9:6];
    int e = record[15:10];
    logic [15:0] rid = record[31:16];
    logic [13:0] tag = record[45:32];
    request_t r;
    bit found = 1'b0;
    records_seen++;
    check(kind == KIND_UR || kind == KIND_DISCARD, $sformatf("completion record kind %0d", kind));
    if (e < ENTRIES && entry[d][e].state == BUSY && entry[d][e].request.kind == NON_POSTED &&
        entry[d][e].request.rid == rid && entry[d][e].request.tag == tag) begin
      r = entry[d][e].request;
      found = 1'b1;
      release_loses(d, e);
      put_on_hold(d, e, now, 1'b0);
    end
    if (!found) begin
      foreach (claimed[i]) begin
        if (claimed[i].dst == d && claimed_entry[i] == e && claimed[i].rid == rid && claimed[i].tag == tag) begin
          r = claimed[i];
          claimed.delete(i);
          claimed_entry.delete(i);
          found = 1'b1;
          break;
        end
      end
    end
    if (!found && e < ENTRIES && last_released_valid[d][e] && last_released[d][e].rid == rid && last_released[d][e].tag == tag &&
        last_released[d][e].kind == NON_POSTED) begin
      // the claim took the entry before the release that the model had let through
      r = last_released[d][e];
      found = 1'b1;
      last_released_valid[d][e] = 1'b0;
      bump(C_STALE + d / 4);
      if (entry[d][e].state == FREE) begin
        entry[d][e].state = HELD;
        entry[d][e].hold_known = 1'b0;
        held_count[d]++;
      end else if (kind == KIND_DISCARD) begin
        fail($sformatf("entry (%0d,%0d) recorded again before its discard notice", d, e));
      end
    end
    if (!found) begin
      fail($sformatf("completion record %h names no stranded request", record));
      return;
    end
    outcome[r.number] = kind == KIND_UR ? "U" : "D";
    record_time[r.number] = now;
    check(record == expected_record(r, kind, e[5:0]),
          $sformatf("completion record %h, expected %h", record, expected_record(r, kind, e[5:0])));
    if (kind == KIND_UR) begin
      check(drained(d, r.taken + 2),
            $sformatf("UR completion for (%0d,%0d) before the drain time of port %0d", d, e, d));
      bump(C_UR);
      records_by_kind[0]++;
    end else begin
      check(timed_out(r.src), $sformatf("discard notice for (%0d,%0d) before the timeout of port %0d", d, e, r.src));
      check(!(block_now[d] && episode_rise[d].size() > 0 && episode_rise[d][episode_rise[d].size() - 1] + 2 <
              episode_rise[r.src][episode_rise[r.src].size() - 1] + 256 * timeout_effective()),
            $sformatf("discard notice for (%0d,%0d) while its destination was contained", d, e));
      bump(C_DISCARD);
      records_by_kind[1]++;
    end
    void_release(d, e, rid, tag);
  endfunction


  // CONTAINMENT CHECK
  function automatic void check_block();
    logic [15:0] trigger_registered = contain_history[(now - 2) & 7];
    logic [15:0] yes [16];
    logic [15:0] maybe [16];
    int c = now - 1;
    for (int s = 0; s < port_count; s++) begin
      yes[s] = '0;
      maybe[s] = '0;
    end
    if (block_prev != 16'hFFFF && block_prev != 16'h0000) begin
      for (int d = 0; d < port_count; d++) begin
        if (!block_prev[d]) continue;
        for (int e = 0; e < entry_count; e++) begin
          if (entry[d][e].state == BUSY && entry[d][e].request.kind == POSTED) begin
            int s = entry[d][e].request.src;
            if (!entry[d][e].releasing || c <= entry[d][e].free_min) yes[s][d] = 1'b1;
            else if (c <= entry[d][e].free_max) maybe[s][d] = 1'b1;
          end
        end
      end
      foreach (purged_src[i])
        if (block_prev[purged_dst[i]]) maybe[purged_src[i]][purged_dst[i]] = 1'b1;
    end
    for (int s = 0; s < port_count; s++) begin
      if (!block_prev[s]) begin
        bit must = trigger_registered[s] || (yes[s] & block_prev) != 0;
        bit may = must || (maybe[s] & block_prev) != 0;
        if (must && !block_now[s])
          fail($sformatf("port_block[%0d] not raised: trigger %0b, writes in flight to %h", s, trigger_registered[s], yes[s] & block_prev));
        if (block_now[s] && !may)
          fail($sformatf("port_block[%0d] raised with no trigger and no write in flight to a contained port", s));
        if (block_now[s] && trigger_registered[s]) triggered_must[s] = 1'b1;
      end else if (trigger_registered[s]) begin
        triggered_may[s] = 1'b1;
      end
      if (block_prev[s] && !block_now[s]) check_fall(s);
    end
    purged_src.delete();
    purged_dst.delete();
  endfunction

  function automatic void check_fall(int p);
    check(recovery_requested[p], $sformatf("port_block[%0d] fell with no recovery requested", p));
    check(!contain_history[(now - 2) & 7][p], $sformatf("port_block[%0d] fell while its trigger was high", p));
    check(now - last_purge_notice >= HOLD - 1,
          $sformatf("port_block[%0d] fell %0d cycles after a purge put an entry on hold", p, now - last_purge_notice));
    for (int d = 0; d < port_count; d++) begin
      for (int e = 0; e < entry_count; e++) begin
        request_t r = entry[d][e].request;
        if (entry[d][e].state != BUSY) continue;
        if (r.kind == NON_POSTED && r.src == p && !(entry[d][e].releasing && entry[d][e].free_min <= now - 1))
          fail($sformatf("port %0d recovered with its read (%0d,%0d) outstanding", p, d, e));
        if (r.kind == POSTED && (r.src == p || r.dst == p) && !(entry[d][e].releasing && entry[d][e].free_min <= now - 1))
          fail($sformatf("port %0d recovered with write (%0d,%0d) %0d->%0d live", p, d, e, r.src, r.dst));
        if (r.kind == NON_POSTED && d == p && !entry[d][e].releasing) begin
          if (drained(d, entry[d][e].granted)) begin
            claimed.push_back(r);
            claimed_entry.push_back(e);
            put_on_hold(d, e, now, 1'b0);
          end else begin
            fail($sformatf("port %0d recovered with read (%0d,%0d) recorded", p, d, e));
          end
        end
      end
    end
    foreach (claimed[i])
      if (claimed[i].src == p && claimed[i].dst != p)
        fail($sformatf("port %0d recovered before the record for its request to %0d left", p, claimed[i].dst));
    recovery_requested[p] = 1'b0;
    triggered_must[p] = 1'b0;
    triggered_may[p] = 1'b0;
  endfunction

  // DEADLINES
  function automatic void check_deadlines();
    bit work = claimed.size() > 0;
    for (int d = 0; d < port_count; d++) begin
      for (int e = 0; e < entry_count; e++) begin
        request_t r;
        if (entry[d][e].state != BUSY || entry[d][e].releasing) continue;
        r = entry[d][e].request;
        if (r.kind == POSTED) begin
          if ((block_now[r.src] || block_now[r.dst]) && now > last_growth + 2 * SLOTS + 80 &&
              now > entry[d][e].granted + 2 * SLOTS + 80)
            fail($sformatf("posted write (%0d,%0d) %0d->%0d not purged after containment", d, e, r.src, r.dst));
        end else if (block_now[r.dst]) begin
          int bound = rise_time[d] + drain_effective() + 64 + 4 * (records_seen - rise_records[d] + CPL_DEPTH + 4) +
                      (stall_cycles - rise_stall[d]);
          work = 1'b1;
          if (now > bound && now > entry[d][e].granted + 64 + 4 * (CPL_DEPTH + 4) + drain_effective())
            fail($sformatf("read (%0d,%0d) from %0d not answered within the drain bound", d, e, r.src));
        end else if (block_now[r.src]) begin
          int s = r.src;
          int bound = rise_time[s] + 256 * (timeout_effective() + 1) + 64 + 4 * (records_seen - rise_records[s] + CPL_DEPTH + 4) +
                      (stall_cycles - rise_stall[s]);
          if (now + 16 > rise_time[s] + 256 * timeout_effective()) work = 1'b1;
          if (now > bound)
            fail($sformatf("read (%0d,%0d) from contained port %0d not discarded after the timeout", d, e, s));
        end
      end
    end
    engine_may_work = work || cpl_valid;
  endfunction

  // CORE STEP
  task automatic core_step();
    bit in_reset;
    now = cyc + 1;
    in_reset = !core_sync[1];
    block_prev2 = block_prev;
    block_prev = block_now;
    block_now = port_block;
    track_episodes();

    // completion ready
    case (cpl_mode)
      1: cpl_ready = 1'b1;
      2: cpl_ready = 1'b0;
      default: cpl_ready = chance(cpl_ready_pct);
    endcase
    if (!cpl_ready) stall_cycles++;

    // trigger for this edge
    port_contain = trigger_level;
    contain_history[now & 7] = trigger_level;

    if (in_reset) begin
      if (model_on) begin
        check(req_ready == 4'h0 && rel_ready == 4'h0, "ready high while the core is in reset");
        check(grant_valid == 4'h0 && purge_valid == 4'h0 && !cpl_valid, "valid output high while the core is in reset");
        check(port_block == 16'hFFFF, "port_block not all ones while the core is in reset");
      end
      if (!core_was_reset) model_core_reset();
      core_was_reset = 1'b1;
      drive_stations(1'b1);
      ring_window_update();
      return;
    end
    if (core_was_reset) reset_end = now;
    core_was_reset = 1'b0;
    if (!model_on) begin
      drive_stations(1'b1);
      return;
    end

    if ($isunknown({req_ready, rel_ready, grant_valid, purge_valid, port_block, cpl_valid}))
      fail($sformatf("unknown control output: req_ready %b rel_ready %b grant_valid %b purge_valid %b port_block %b cpl_valid %b",
                     req_ready, rel_ready, grant_valid, purge_valid, port_block, cpl_valid));
    finalize_releases();
    if (trace) begin
      if (block_now != block_prev) $display("%0d block %h", now, block_now);
      for (int k = 0; k < station_count; k++) begin
        if (grant_valid[k]) $display("%0d grant %0d status %0d dest %0d entry %0d", now, k, grant_status[k], grant_dest[k], grant_entry[k]);
        if (purge_valid[k]) $display("%0d purge %0d (%0d,%0d)", now, k, purge_dest[k], purge_entry[k]);
      end
      if (cpl_valid && cpl_ready) $display("%0d record %h", now, cpl_desc);
    end
    for (int k = 0; k < station_count; k++) begin
      if (grant_valid[k]) process_grant(k);
      if (purge_valid[k]) process_purge(k);
    end
    if (cpl_valid && cpl_ready) process_record();
    check_block();
    if ((now & 7) == 0) check_deadlines();
    // an entry freed in the last three cycles may still count as taken
    for (int d = 0; d < port_count; d++) begin
      while (recent_free[d].size() > 0 && recent_free[d][0] + 3 <= now) void'(recent_free[d].pop_front());
      while (recent_np_free[d].size() > 0 && recent_np_free[d][0] + 3 <= now) void'(recent_np_free[d].pop_front());
      if (np_count[d] + recent_np_free[d].size() >= NP_LIMIT) last_np_full[d] = now;
      if (busy_count[d] + held_count[d] + recent_free[d].size() >= ENTRIES) last_no_free[d] = now;
    end
    drive_stations(1'b0);
    ring_window_update();
  endtask

  // STATION DRIVE
  function automatic request_t new_request(int k);
    request_t r;
    int src;
    int dst;
    int tries = 0;
    do begin
      src = pick_port(source_ports[k]);
      dst = pick_port(destination_ports[k] & ~(16'h1 << src));
      tries++;
    end while ((src < 0 || dst < 0 || (block_now[src] && now > stop_at[src])) && tries < 40);
    r.number = request_number++;
    r.kind = chance(np_pct[k]) ? NON_POSTED : POSTED;
    r.src = src;
    r.dst = dst;
    r.rid = random32();
    r.tag = request_number[13:0];
    r.tc = random32();
    r.attr = random32();
    r.len = random32();
    r.reserved = random32();
    r.station = k;
    r.retries = 0;
    r.release_delay = 0;
    if (chance(malformed_pct[k])) begin
      case (random_range(0, 2))
        0: r.kind = 2'd2 + random_range(0, 1);
        1: r.src = 4 * ((k + 1) % 4) + random_range(0, 3);
        default: r.dst = r.src;
      endcase
    end
    if (tries >= 40) r.number = 32'hFFFF_FFFF;
    return r;
  endfunction

  function automatic int pick_port(logic [15:0] ports);
    int count = 0;
    int choice;
    for (int p = 0; p < port_count; p++) count += ports[p];
    if (count == 0) return -1;
    choice = random_range(0, count - 1);
    for (int p = 0; p < port_count; p++) begin
      if (ports[p] && choice == 0) return p;
      if (ports[p]) choice--;
    end
    return -1;
  endfunction

  function automatic bit release_expired(release_t rel);
    return (rel.void_at >= 0 && now > rel.void_at + LATE_RELEASE - 2) || (block_now[rel.dst] && now > stop_at[rel.dst]);
  endfunction

  function automatic bit release_allowed(release_t rel);
    if (gate_of_release.exists(rel.request_number) && !status_seen.exists(gate_of_release[rel.request_number])) return 1'b0;
    if (rel.void_at >= 0 && now > rel.void_at + LATE_RELEASE - 2) return 1'b0;
    if (block_now[rel.dst] && now > stop_at[rel.dst]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void drive_stations(bit quiet);
    for (int k = 0; k < station_count; k++) begin
      bit valid = 1'b0;
      bit release_valid = 1'b0;

      // request link
      if (!current_valid[k]) begin
        if (request_queue[k].size() > 0) begin
          current_request[k] = request_queue[k].pop_front();
          current_valid[k] = 1'b1;
          current_saw_block[k] = 1'b0;
        end else if (generate_on[k] && chance(generate_pct[k])) begin
          current_request[k] = new_request(k);
          current_valid[k] = current_request[k].number != 32'hFFFF_FFFF;
          current_saw_block[k] = 1'b0;
        end
      end
      if (current_valid[k]) begin
        request_t r = current_request[k];
        bit blocked = block_now[r.src] || block_now[r.dst];
        if (blocked) current_saw_block[k] = 1'b1;
        if (current_saw_block[k] && !blocked) begin
          current_valid[k] = 1'b0;
        end else if (block_now[r.src] && now > stop_at[r.src] && !quiet && r.src[3:2] == k) begin
          current_valid[k] = 1'b0;
        end else begin
          valid = chance(present_pct[k]);
        end
      end
      req_valid[k] = valid;
      req_desc[k] = valid ? pack_request(current_request[k]) : {random32(), random32()};
      if (trace && valid && !req_ready[k]) $display("%0d station %0d request %0d to %0d waits, %0d busy, %0d held, %0d logged", now, k,
                                                         current_request[k].number, current_request[k].dst, busy_count[current_request[k].dst],
                                                         held_count[current_request[k].dst], live_posted[k]);
      if (valid && req_ready[k] && !quiet) begin
        current_request[k].taken = now;
        grant_queue[k].push_back(current_request[k]);
        if (trace) $display("%0d request %0d taken by %0d: %0d->%0d kind %0d", now, current_request[k].number, k,
                            current_request[k].src, current_request[k].dst, current_request[k].kind);
        current_valid[k] = 1'b0;
        accepted_requests[k]++;
      end else if (valid && req_ready[k]) begin
        current_valid[k] = 1'b0;
      end

      // release link
      if (current_release_valid[k] && release_expired(current_release[k])) current_release_valid[k] = 1'b0;
      if (!current_release_valid[k]) begin
        int best = -1;
        for (int i = release_pending[k].size() - 1; i >= 0; i--)
          if (release_expired(release_pending[k][i])) release_pending[k].delete(i);
        for (int i = 0; i < release_pending[k].size(); i++)
          if (release_pending[k][i].ready_at <= now && release_allowed(release_pending[k][i]) &&
              (best < 0 || release_pending[k][i].ready_at < release_pending[k][best].ready_at))
            best = i;
        if (best >= 0) begin
          current_release[k] = release_pending[k][best];
          current_release_valid[k] = 1'b1;
          release_pending[k].delete(best);
        end else if (chance(junk_release_pct)) begin
          current_release[k].number = release_number++;
          current_release[k].dst = chance(20) ? random_range(0, 15) : 4 * k + random_range(0, 3);
          current_release[k].entry = random_range(0, ENTRIES - 1);
          current_release[k].rid = random32();
          current_release[k].tag = random32();
          current_release[k].void_at = -1;
          current_release_valid[k] = 1'b1;
        end
      end
      if (current_release_valid[k]) release_valid = chance(release_present_pct[k]);
      rel_valid[k] = release_valid;
      rel_desc[k] = release_valid ? pack_release(current_release[k]) : {random32(), random32()};
      if (release_valid && rel_ready[k]) begin
        if (current_release[k].void_at >= 0) late_releases++;
        if (!quiet) model_release(k, current_release[k]);
        if (trace) $display("%0d release taken by %0d: (%0d,%0d)", now, k, current_release[k].dst, current_release[k].entry);
        current_release_valid[k] = 1'b0;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (clocks_on) begin
      core_step();
      -> stepped;
    end
  end
