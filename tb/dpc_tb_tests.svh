  // COMMON STEPS
  task automatic cycles(int n);
    repeat (n) @(stepped);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(ring_stepped);
  endtask

  function automatic void traffic_off();
    for (int k = 0; k < station_count; k++) generate_on[k] = 1'b0;
  endfunction

  function automatic void traffic(int k, int rate, int np, logic [15:0] sources, logic [15:0] destinations);
    generate_on[k] = 1'b1;
    generate_pct[k] = rate;
    np_pct[k] = np;
    source_ports[k] = sources & (16'hF << (4 * k));
    destination_ports[k] = destinations;
  endfunction

  function automatic void defaults();
    for (int k = 0; k < station_count; k++) begin
      generate_on[k] = 1'b0;
      generate_pct[k] = 50;
      present_pct[k] = 90;
      release_present_pct[k] = 90;
      np_pct[k] = 40;
      malformed_pct[k] = 0;
      source_ports[k] = 16'hF << (4 * k);
      destination_ports[k] = 16'hFFFF;
      accepted_requests[k] = 0;
      accepted_releases[k] = 0;
      current_valid[k] = 1'b0;
      current_release_valid[k] = 1'b0;
      first_purge[k] = 0;
      last_purge[k] = 0;
      purges_in_pass[k] = 0;
    end
    for (int p = 0; p < port_count; p++) begin
      rise_time[p] = 0;
      stop_at[p] = 0;
    end
    for (int i = 0; i < 8; i++) contain_history[i] = '0;
  endfunction

  function automatic request_t make_request(int src, int dst, logic [1:0] kind, int release_delay);
    request_t r;
    r.number = request_number++;
    r.kind = kind;
    r.src = src;
    r.dst = dst;
    r.rid = random32();
    r.tag = request_number[13:0];
    r.tc = random32();
    r.attr = random32();
    r.len = random32();
    r.reserved = '0;
    r.station = src / 4;
    r.retries = 0;
    r.release_delay = release_delay;
    return r;
  endfunction

  // queue a request at the station of its source port
  function automatic int unsigned send(int src, int dst, logic [1:0] kind, int release_delay);
    request_t r = make_request(src, dst, kind, release_delay);
    request_queue[src / 4].push_back(r);
    return r.number;
  endfunction

  function automatic bit stations_idle();
    for (int k = 0; k < station_count; k++)
      if (current_valid[k] || request_queue[k].size() > 0 || grant_queue[k].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_grants(int limit);
    int waited = 0;
    while (!stations_idle() && waited < limit) begin
      cycles(1);
      waited++;
    end
    check(stations_idle(), "requests still waiting for their grants");
  endtask

  function automatic bit model_empty();
    for (int d = 0; d < port_count; d++) if (busy_count[d] != 0) return 1'b0;
    for (int k = 0; k < station_count; k++)
      if (release_pending[k].size() > 0 || current_release_valid[k]) return 1'b0;
    return stations_idle() && releasing_dst.size() == 0 && claimed.size() == 0;
  endfunction

  task automatic quiesce(int limit);
    int waited = 0;
    traffic_off();
    while (!model_empty() && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (!model_empty()) begin
      for (int d = 0; d < port_count; d++)
        for (int e = 0; e < entry_count; e++)
          if (entry[d][e].state == BUSY)
            $display("  still busy (%0d,%0d) request %0d %0d->%0d kind %0d releasing %0b", d, e, entry[d][e].request.number,
                     entry[d][e].request.src, entry[d][e].request.dst, entry[d][e].request.kind, entry[d][e].releasing);
      fail($sformatf("unit not drained after %0d cycles", limit));
    end
    for (int k = 0; k < station_count; k++) release_pending[k].delete();
  endtask

  function automatic int entry_of(int unsigned number);
    for (int d = 0; d < port_count; d++)
      for (int e = 0; e < entry_count; e++)
        if (entry[d][e].state == BUSY && entry[d][e].request.number == number) return 64 * d + e;
    return -1;
  endfunction

  // present the release of a recorded request at a chosen cycle
  function automatic void release_at(int unsigned number, int at);
    int where = entry_of(number);
    release_t rel;
    if (where < 0) return;
    rel.number = release_number++;
    rel.dst = where / 64;
    rel.entry = where % 64;
    rel.rid = entry[where / 64][where % 64].request.rid;
    rel.tag = entry[where / 64][where % 64].request.tag;
    rel.ready_at = at;
    rel.void_at = -1;
    rel.request_number = number;
    release_pending[rel.dst / 4].push_back(rel);
  endfunction

  task automatic wait_block(logic [15:0] mask, logic [15:0] value, int limit, string what);
    int waited = 0;
    while ((block_now & mask) != value && waited < limit) begin
      cycles(1);
      waited++;
    end
    check((block_now & mask) == value, $sformatf("%s: port_block %h after %0d cycles", what, block_now, limit));
  endtask

  task automatic recover(logic [15:0] ports, int limit);
    trigger_level &= ~ports;
    cycles(4);
    reg_write(REG_CONTAINED, {16'h0, ports & block_now});
    wait_block(ports, 16'h0, limit, "recovery");
  endtask

  task automatic core_reset(int low_cycles, real offset);
    #(offset);
    rst_n = 1'b0;
    #(low_cycles * clk_period);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int low_cycles, real offset);
    #(offset);
    ring_rst_n = 1'b0;
    #(low_cycles * ring_period);
    ring_rst_n = 1'b1;
  endtask

  task automatic power_on();
    clocks_on = 1'b1;
    defaults();
    model_core_reset();
    repeat (6) @(posedge ring_clk);
    model_on = 1'b1;
    #(0.3);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    while (!core_sync[1] || !ring_sync[1]) cycles(1);
    cycles(4);
    recover(16'hFFFF, 2000);
  endtask

  task automatic reg_check_counters();
    logic [31:0] value;
    for (int k = 0; k < station_count; k++) begin
      reg_read(REG_REFUSED + k, value);
      reg_read(REG_STALE + k, value);
      reg_read(REG_MALFORMED + k, value);
      reg_read(REG_PURGE_SEQ + k, value);
    end
    reg_read(REG_UR_COUNT, value);
    reg_read(REG_DISCARD_COUNT, value);
    reg_read(REG_PURGE_COUNT, value);
    reg_read(REG_IGNORED, value);
    reg_read(REG_CONTAINED, value);
    reg_read(REG_PENDING, value);
    reg_read(REG_TRIGGERED, value);
  endtask

  // every destination takes its full share of reads and then writes
  task automatic fill_check();
    int unsigned last [16];
    for (int d = 0; d < port_count; d++) begin
      int src = 4 * ((d / 4 + 1) % 4) + (d % 4);
      request_t r;
      for (int i = 0; i < loop_limit(NP_LIMIT); i++) void'(send(src, d, NON_POSTED, 900));
      r = make_request(src, d, NON_POSTED, 0);
      r.retries = -1;
      request_queue[src / 4].push_back(r);
      last[d] = r.number;
      for (int i = 0; i < loop_limit(RESERVE); i++) void'(send(src, d, POSTED, 900));
    end
    wait_grants(3000);
    for (int d = 0; d < port_count; d++) begin
      check(status_seen.exists(last[d]) && status_seen[last[d]] == RETRY, $sformatf("destination %0d took a read beyond its share", d));
      check(busy_count[d] == ENTRIES, $sformatf("destination %0d holds %0d entries after the fill", d, busy_count[d]));
    end
    quiesce(3000);
  endtask

  // contain halves of the ports: a leftover count, bit or log record would show
  task automatic split_check();
    reg_write(REG_DRAIN, 16);
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      for (int half = 0; half < 2; half++) begin
        logic [15:0] ports = '0;
        for (int p = 0; p < port_count; p++) if (p[bit_index] == half[0]) ports[p] = 1'b1;
        trigger_level = ports;
        wait_block(16'hFFFF, ports, 8, "split containment");
        cycles(140);
        status_certain = 32'h7F;
        status_value = '0;
        reg_expect(REG_STATUS, 32'h0);
        reg_expect(REG_TRIGGERED, {16'h0, ports});
        status_certain = '0;
        recover(ports, 2000);
      end
    end
    reg_write(REG_DRAIN, 64);
  endtask

  // every pair counter and source count goes up and down once by a release and once by a purge
  task automatic pair_check();
    for (int s = 0; s < port_count; s++) begin
      for (int d = 0; d < port_count; d++) begin
        if (s == d) continue;
        void'(send(s, d, POSTED, random_range(4, 40)));
        void'(send(s, d, NON_POSTED, random_range(4, 40)));
      end
    end
    wait_grants(2000);
    quiesce(3000);

    // purges of contained sources beside live writes of healthy ones in the same destinations
    for (int s = 0; s < port_count; s++) begin
      for (int d = 0; d < port_count; d++) begin
        if (s == d || d % 4 == 1) continue;
        if (s % 4 == 1) void'(send(s, d, POSTED, -1));
        else if (chance(60)) void'(send(s, d, chance(50) ? POSTED : NON_POSTED, random_range(2 * SLOTS + 60, 2 * SLOTS + 120)));
      end
    end
    wait_grants(2000);
    trigger_level = 16'h2222;
    cycles(SLOTS + 40);
    trigger_level = '0;
    quiesce(3000);
    cycles(HOLD + 40);
    recover(16'h2222, 4000);

    // every pair once through a purge
    for (int s = 0; s < port_count; s++)
      for (int d = 0; d < port_count; d++)
        if (s != d) void'(send(s, d, POSTED, -1));
    wait_grants(2000);
    trigger_level = '1;
    cycles(2 * SLOTS + 40);
    trigger_level = '0;
    quiesce(3000);
    cycles(HOLD + 40);
    recover(16'hFFFF, 4000);
  endtask

  task automatic final_check();
    quiesce(20000);
    cycles(HOLD + 40);
    recover(block_now, 4000);
    cycles(HOLD + 40);
    status_certain = 32'h7F;
    status_value = '0;
    reg_expect(REG_STATUS, 32'h0);
    status_certain = '0;
    reg_check_counters();
    pair_check();
    reg_check_counters();
    fill_check();
    cycles(HOLD + 40);
    split_check();
    cycles(20);
  endtask

  task automatic finish();
    $display("SUMMARY test=%s seed=%0d cycles=%0d grants=%0d retries=%0d ur=%0d discard=%0d purge=%0d stale=%0d late_releases=%0d core_resets=%0d ring_passed=%0d ring_busy=%0d checks=%0d failures=%0d",
             test_name, seed, now, grants_seen, retry_grants, records_by_kind[0], records_by_kind[1], purges_seen, stale_seen, late_releases,
             core_resets - 1, ring_passed, ring_busy_seen, checks, failures);
    $display("FIGURE cycles %0d", now);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    int window_start;
    int window_end;
    int window_start_ns;
    int requests_at [4];
    int releases_at [4];
    int lowest_requests = 1000;
    int lowest_releases = 1000;
    int gate;
    ring_other_pct = 20;
    release_min = 20;
    release_max = 36;
    for (int k = 0; k < station_count; k++) begin
      logic [15:0] next_station = 16'hF << (4 * ((k + 1) % 4));
      traffic(k, 100, 50, 16'hFFFF, next_station);
      present_pct[k] = 100;
      release_present_pct[k] = 100;
    end
    // hold the first releases back so that every station keeps a backlog
    for (int k = 0; k < station_count; k++) release_present_pct[k] = 0;
    cycles(release_max + 24);
    for (int k = 0; k < station_count; k++) release_present_pct[k] = 100;
    cycles(200);
    window_start = now;
    window_start_ns = int'($realtime);
    for (int k = 0; k < station_count; k++) begin
      requests_at[k] = accepted_requests[k];
      releases_at[k] = accepted_releases[k];
    end
    for (int i = 0; i < 8; i++) begin
      logic [31:0] value;
      cycles(300);
      reg_read(REG_CONTAINED, value);
    end
    window_end = now;
    $display("FIGURE workload_start_ns %0d", window_start_ns);
    $display("FIGURE workload_end_ns %0d", int'($realtime));
    for (int k = 0; k < station_count; k++) begin
      int request_pct = 100 * (accepted_requests[k] - requests_at[k]) / (window_end - window_start);
      int release_pct = 100 * (accepted_releases[k] - releases_at[k]) / (window_end - window_start);
      $display("station %0d: %0d requests and %0d releases in %0d cycles", k, accepted_requests[k] - requests_at[k],
               accepted_releases[k] - releases_at[k], window_end - window_start);
      if (request_pct < lowest_requests) lowest_requests = request_pct;
      if (release_pct < lowest_releases) lowest_releases = release_pct;
    end
    $display("FIGURE req_rate_pct %0d", lowest_requests);
    $display("FIGURE rel_rate_pct %0d", lowest_releases);
    check(lowest_requests >= 100, $sformatf("request rate %0d%% below one per cycle", lowest_requests));
    check(lowest_releases >= 100, $sformatf("release rate %0d%% below one per cycle", lowest_releases));
    release_min = 4;
    release_max = 40;
  endtask

  // CONTAINMENT
  task automatic test_contain();
    int order [16];
    int unsigned write_number [16];
    int rise [16];

    // trigger to block, one port per cycle
    for (int p = 0; p < port_count; p++) order[p] = p;
    order.shuffle();
    for (int p = 0; p < port_count; p++) begin
      trigger_level[order[p]] = 1'b1;
      cycles(1 + random_range(0, 2));
    end
    cycles(6);
    check(block_now == 16'hFFFF, "not every triggered port is blocked");
    reg_expect(REG_TRIGGERED, 32'hFFFF);
    recover(16'hFFFF, 2000);

    // a chain of fifteen steps
    order.shuffle();
    for (int i = 1; i < port_count; i++) write_number[i] = send(order[i], order[i - 1], POSTED, -1);
    wait_grants(200);
    cycles(10);
    trigger_level[order[0]] = 1'b1;
    for (int i = 0; i < port_count; i++) rise[i] = -1;
    for (int t = 0; t < 40; t++) begin
      cycles(1);
      for (int i = 0; i < port_count; i++) if (block_now[order[i]] && rise[i] < 0) rise[i] = now;
    end
    for (int i = 1; i < port_count; i++)
      check(rise[i] == rise[i - 1] + 1, $sformatf("chain step %0d: port %0d blocked at %0d, port %0d at %0d", i, order[i], rise[i],
                                                  order[i - 1], rise[i - 1]));
    reg_expect(REG_TRIGGERED, {16'h0, 16'h1 << order[0]});
    quiesce(2000);
    recover(16'hFFFF, 3000);

    // acceptance of a write around the trigger of its destination
    for (int offset = -6; offset <= 6; offset++) begin
      int s = random_range(0, 15);
      int d = (s + 1 + random_range(0, 14)) % 16;
      int unsigned number;
      int start;
      present_pct[s / 4] = 100;
      // one earlier write keeps the station's log live, so that a pass runs
      void'(send(s, d, POSTED, -1));
      wait_grants(100);
      cycles(4);
      start = now;
      if (offset < 0) begin
        number = send(s, d, POSTED, -1);
        cycles(-offset);
        trigger_level[d] = 1'b1;
      end else begin
        trigger_level[d] = 1'b1;
        cycles(offset);
        number = send(s, d, POSTED, -1);
      end
      cycles(12);
      trigger_level[d] = 1'b0;
      quiesce(2000);
      recover(block_now, 3000);
    end

    // release of a write around the containment of its destination
    for (int offset = -8; offset <= 2; offset++) begin
      int s = random_range(0, 15);
      int d = (s + 1 + random_range(0, 14)) % 16;
      int unsigned number = send(s, d, POSTED, -1);
      wait_grants(100);
      cycles(4);
      release_at(number, now + 8 + offset);
      cycles(8);
      trigger_level[d] = 1'b1;
      cycles(20);
      trigger_level[d] = 1'b0;
      quiesce(2000);
      recover(block_now, 3000);
    end
  endtask

  // UR COMPLETIONS
  task automatic test_ur();
    int start;
    int requests_at [4];
    int unsigned stranded [$];
    logic [31:0] value;

    // DR-01: every station reads from a contained port
    for (int k = 0; k < station_count; k++)
      for (int i = 0; i < 6; i++) stranded.push_back(send(4 * k + i % 4 == 9 ? 4 * k : 4 * k + i % 4, 9, NON_POSTED, -1));
    wait_grants(200);
    trigger_level[9] = 1'b1;
    cycles(4);
    for (int k = 0; k < station_count; k++) begin
      traffic(k, 100, 100, 16'hFFFF & ~16'h0200, 16'h0200);
      present_pct[k] = 100;
    end
    cpl_mode = 0;
    cpl_ready_pct = 50;
    cycles(50);
    start = now;
    for (int k = 0; k < station_count; k++) requests_at[k] = accepted_requests[k];
    cycles(600);
    for (int k = 0; k < station_count; k++)
      $display("station %0d: %0d requests to the contained port in %0d cycles", k, accepted_requests[k] - requests_at[k], now - start);
    for (int k = 0; k < station_count; k++)
      check(accepted_requests[k] - requests_at[k] == now - start,
            $sformatf("station %0d took %0d requests to a contained port in %0d cycles", k, accepted_requests[k] - requests_at[k], now - start));
    traffic_off();
    quiesce(3000);
    foreach (stranded[i])
      check(outcome.exists(stranded[i]) && outcome[stranded[i]] == "U", $sformatf("stranded read %0d got no UR completion", stranded[i]));
    cpl_ready_pct = 70;
    recover(16'hFFFF, 3000);

    // DR-02: requests and releases from 8 cycles before to 8 after the trigger
    reg_write(REG_DRAIN, 32);
    stop_latest = 1'b1;
    for (int offset = -8; offset <= 8; offset++) begin
      int p = random_range(0, 15);
      int unsigned reads [$];
      int unsigned late;
      int trigger_at;
      for (int k = 0; k < station_count; k++) begin
        int src = 4 * k + random_range(0, 3);
        if (src == p) src = 4 * k + (src + 1) % 4;
        reads.push_back(send(src, p, NON_POSTED, -1));
      end
      wait_grants(100);
      cycles(2);
      trigger_at = now + 10;
      foreach (reads[i]) release_at(reads[i], trigger_at + offset + i % 2);
      cycles(10 + offset);
      if (offset >= 0) trigger_level[p] = 1'b1;
      late = send(4 * ((p / 4 + 1) % 4), p, NON_POSTED, 60);
      if (offset < 0) begin
        cycles(-offset);
        trigger_level[p] = 1'b1;
      end
      cycles(40);
      trigger_level[p] = 1'b0;
      quiesce(2000);
      foreach (reads[i])
        check(outcome.exists(reads[i]) && (outcome[reads[i]] == "U" || outcome[reads[i]] == "R"),
              $sformatf("read %0d to port %0d: neither released nor answered", reads[i], p));
      recover(block_now, 3000);
    end
    reg_write(REG_DRAIN, 64);
    stop_latest = 1'b0;

    // a port contained only by propagation still gets its UR completions
    begin
      int a = 2;
      int f = 13;
      int unsigned read_number = send(a, f, NON_POSTED, -1);
      void'(send(a, f, POSTED, -1));
      wait_grants(100);
      cycles(3);
      trigger_level[f] = 1'b1;
      wait_block(16'h1 << a, 16'h1 << a, 10, "propagation to the requester");
      cycles(300);
      check(outcome.exists(read_number) && outcome[read_number] == "U", "requester contained by propagation got no UR completion");
      reg_expect(REG_TRIGGERED, {16'h0, 16'h1 << f});
      quiesce(2000);
      recover(16'hFFFF, 3000);
    end

    // a UR waits in the queue while its requester is contained and recovered
    begin
      int r = 6;
      int f = 11;
      int unsigned first = send(r, f, NON_POSTED, -1);
      int unsigned second = send(1, f, NON_POSTED, -1);
      int unsigned third = send(12, f, NON_POSTED, -1);
      wait_grants(100);
      cpl_mode = 2;
      trigger_level[f] = 1'b1;
      cycles(drain_effective() + 40);
      trigger_level[r] = 1'b1;
      cycles(10);
      trigger_level[r] = 1'b0;
      trigger_level[f] = 1'b0;
      cycles(4);
      reg_write(REG_CONTAINED, {16'h0, 16'h1 << r});
      cycles(400);
      check(block_now[r], "requester recovered while its UR completion waited in the queue");
      reg_expect(REG_PENDING, {16'h0, 16'h1 << r});
      status_certain = 32'h40;
      status_value = 32'h40;
      reg_read(REG_STATUS, value);
      status_certain = '0;
      cpl_mode = 1;
      wait_block(16'h1 << r, 16'h0, 400, "recovery after the UR left");
      check(outcome.exists(first) && outcome.exists(second) && outcome.exists(third), "queued UR completions did not all leave");
      cpl_mode = 0;
      quiesce(2000);
      recover(block_now, 3000);
    end

    // drain bound with the completion link always ready
    begin
      int unsigned reads [$];
      int rise;
      int last = 0;
      for (int i = 0; i < loop_limit(NP_LIMIT); i++) reads.push_back(send(i % 12 < 2 ? 12 + i % 12 : i % 12, 14, NON_POSTED, -1));
      wait_grants(300);
      cpl_mode = 1;
      trigger_level[14] = 1'b1;
      cycles(2);
      rise = now;
      cycles(drain_effective() + 4 * NP_LIMIT + 80);
      foreach (reads[i]) begin
        check(outcome.exists(reads[i]) && outcome[reads[i]] == "U", $sformatf("read %0d got no UR completion", reads[i]));
        if (record_time.exists(reads[i]) && record_time[reads[i]] > last) last = record_time[reads[i]];
      end
      $display("FIGURE ur_drain_cycles %0d", last - rise);
      check(last - rise <= drain_effective() + 4 * NP_LIMIT + 64,
            $sformatf("%0d UR completions took %0d cycles from the block", NP_LIMIT, last - rise));
      cpl_mode = 0;
      trigger_level[14] = 1'b0;
      quiesce(2000);
      recover(block_now, 3000);
    end

    // more URs than the queue holds while the completion link is stalled
    begin
      int unsigned reads [$];
      int records_at;
      int first_record = 1 << 30;
      int last_record = 0;
      for (int i = 0; i < loop_limit(24); i++) reads.push_back(send(i % 12 < 2 ? 12 + i % 12 : i % 12, 14, NON_POSTED, -1));
      wait_grants(200);
      cpl_mode = 2;
      trigger_level[14] = 1'b1;
      cycles(drain_effective() + 300);
      status_certain = 32'h40;
      status_value = 32'h40;
      reg_read(REG_STATUS, value);
      status_certain = '0;
      records_at = records_by_kind[0];
      cpl_mode = 1;
      cycles(200);
      foreach (reads[i]) begin
        check(outcome.exists(reads[i]) && outcome[reads[i]] == "U", $sformatf("read %0d behind a stalled queue got no UR completion", reads[i]));
        if (record_time.exists(reads[i]) && record_time[reads[i]] < first_record) first_record = record_time[reads[i]];
        if (record_time.exists(reads[i]) && record_time[reads[i]] > last_record) last_record = record_time[reads[i]];
      end
      check(records_by_kind[0] - records_at == reads.size(),
            $sformatf("%0d UR completions for %0d stalled reads", records_by_kind[0] - records_at, reads.size()));
      $display("FIGURE ur_restart_cycles %0d", last_record - first_record + 1);
      cpl_mode = 0;
      trigger_level[14] = 1'b0;
      quiesce(2000);
      recover(block_now, 3000);
    end

    // A stalled queue holds CPL_DEPTH discard notices, and their entries are already on hold, so they no
    // longer count against the destination's non-posted share. The first source fills all but one place
    // and the engine goes idle, then the second source's timeout must take the last place.
    begin
      int unsigned stranded [$];
      int unsigned later [$];
      int recorded = 0;
      int records_at;
      int first_record = 1 << 30;
      int last_record = 0;
      reg_write(REG_TIMEOUT, 0);
      for (int i = 0; i < loop_limit(NP_LIMIT); i++) stranded.push_back(send(i < CPL_DEPTH - 1 ? 1 : 2, 12, NON_POSTED, -1));
      present_pct[0] = 100;
      wait_grants(300);
      cpl_mode = 2;
      for (int p = 1; p <= 2; p++) begin
        trigger_level[p] = 1'b1;
        cycles(6);
        trigger_level[p] = 1'b0;
        cycles(2 * 256 + 100);
      end
      for (int i = 0; i < loop_limit(CPL_DEPTH + 2); i++) begin
        request_t r = make_request(5, 12, NON_POSTED, -1);
        r.retries = -1;
        request_queue[1].push_back(r);
        later.push_back(r.number);
      end
      present_pct[1] = 100;
      wait_grants(200);
      foreach (later[i]) if (status_seen.exists(later[i]) && status_seen[later[i]] == RECORDED) recorded++;
      $display("FIGURE stalled_discard_entries %0d", recorded);
      check(recorded >= CPL_DEPTH, $sformatf("%0d reads recorded beside a stalled queue of discard notices, expected %0d", recorded, CPL_DEPTH));

      // the rest of the timed-out reads follow once the link takes records again
      records_at = records_by_kind[1];
      cpl_mode = 1;
      cycles(300);
      foreach (stranded[i]) begin
        check(outcome.exists(stranded[i]) && outcome[stranded[i]] == "D", $sformatf("timed-out read %0d got no discard notice", stranded[i]));
        if (record_time.exists(stranded[i]) && record_time[stranded[i]] < first_record) first_record = record_time[stranded[i]];
        if (record_time.exists(stranded[i]) && record_time[stranded[i]] > last_record) last_record = record_time[stranded[i]];
      end
      check(records_by_kind[1] - records_at == stranded.size(),
            $sformatf("%0d discard notices for %0d timed-out reads", records_by_kind[1] - records_at, stranded.size()));
      $display("FIGURE discard_restart_cycles %0d", last_record - first_record + 1);
      foreach (later[i]) release_at(later[i], now + 1 + i);
      cpl_mode = 0;
      quiesce(2000);
      reg_write(REG_TIMEOUT, 4096);
      recover(block_now, 3000);
    end
  endtask

  // PURGE
  task automatic test_purge();
    logic [31:0] status_read;
    int notice_offset [int];
    int unsigned writes [$];
    int pass_cycles;
    int start;
    int requests_at;

    // a full pass over 256 live records
    for (int i = 0; i < loop_limit(SLOTS); i++) writes.push_back(send(0, 4 + i % 12, POSTED, -1));
    present_pct[0] = 100;
    wait_grants(2000);
    check(live_posted[0] == SLOTS, $sformatf("station 0 holds %0d logged writes", live_posted[0]));
    purges_in_pass[0] = 0;
    trigger_level[0] = 1'b1;
    cycles(30);
    status_certain = 32'h1;
    status_value = 32'h1;
    reg_read(REG_STATUS, status_read);
    status_certain = '0;
    cycles(400);
    pass_cycles = last_purge[0] - first_purge[0] + 1;
    $display("FIGURE purge_pass_cycles %0d", pass_cycles);
    check(purges_in_pass[0] == SLOTS, $sformatf("pass purged %0d of %0d writes", purges_in_pass[0], SLOTS));
    check(pass_cycles == SLOTS, $sformatf("pass took %0d cycles", pass_cycles));
    trigger_level[0] = 1'b0;
    quiesce(2000);
    recover(16'hFFFF, 3000);

    // DR-04: a first pass finds when each write is purged, and five more free each write by its release
    // in each cycle from two before to two after that purge. Writes in one slot go to four different
    // destination stations, so that their releases do not wait for each other.
    reg_write(REG_DRAIN, 600);
    stop_latest = 1'b1;
    for (int k = 0; k < station_count; k++) release_present_pct[k] = 100;
    for (int round = 0; round < 6; round++) begin
      int trigger_at;
      writes.delete();
      for (int i = 0; i < loop_limit(15); i++)
        for (int k = 0; k < station_count; k++) writes.push_back(send(4 * k + 1, (4 * k + 2 + i) % 16, POSTED, -1));
      for (int k = 0; k < station_count; k++) present_pct[k] = 100;
      wait_grants(500);
      cycles(8);
      trigger_at = now + 1;
      if (round > 0)
        foreach (writes[i])
          if (notice_offset.exists(i)) release_at(writes[i], trigger_at + notice_offset[i] - 5 + (i / 4 + round) % 5 - 2);
      trigger_level = 16'h2222;
      cycles(SLOTS + 60);
      if (round == 0) begin
        foreach (writes[i])
          if (purge_time.exists(writes[i])) notice_offset[i] = purge_time[writes[i]] - trigger_at;
      end else begin
        int purged = 0;
        int released = 0;
        int same = 0;
        foreach (writes[i]) begin
          if (outcome.exists(writes[i]) && outcome[writes[i]] == "P") purged++;
          if (outcome.exists(writes[i]) && outcome[writes[i]] == "R") released++;
          if (purge_time.exists(writes[i]) && notice_offset.exists(i) && purge_time[writes[i]] - trigger_at - notice_offset[i] <= 1 &&
              purge_time[writes[i]] - trigger_at - notice_offset[i] >= -1) same++;
        end
        $display("release and purge meeting, round %0d: %0d writes purged (%0d within a cycle of the first pass), %0d released",
                 round, purged, same, released);
      end
      trigger_level = '0;
      quiesce(2000);
      cycles(HOLD + 20);
      recover(16'hFFFF, 3000);
    end
    check(notice_offset.size() == 60, $sformatf("first pass purged %0d of 60 writes", notice_offset.size()));
    reg_write(REG_DRAIN, 64);
    stop_latest = 1'b0;
    for (int k = 0; k < station_count; k++) release_present_pct[k] = 90;

    // DR-06: one write held for 2000 cycles while the station runs at full rate
    void'(send(0, 5, POSTED, 2000));
    wait_grants(100);
    traffic(0, 100, 0, 16'hFFFF, 16'h00F0);
    present_pct[0] = 100;
    release_present_pct[1] = 100;
    release_min = 30;
    release_max = 40;
    cycles(100);
    start = now;
    requests_at = accepted_requests[0];
    cycles(2000);
    check(accepted_requests[0] - requests_at == now - start,
          $sformatf("station 0 took %0d writes in %0d cycles with one write held", accepted_requests[0] - requests_at, now - start));
    traffic_off();
    release_min = 4;
    release_max = 40;
    quiesce(3000);

    // a full log takes the next write as soon as one record leaves it
    writes.delete();
    for (int i = 0; i < loop_limit(SLOTS); i++) writes.push_back(send(12 + i % 4, i % 12, POSTED, -1));
    present_pct[3] = 100;
    wait_grants(2000);
    check(live_posted[3] == SLOTS, $sformatf("station 3 holds %0d logged writes", live_posted[3]));
    for (int i = 0; i < 4; i++) begin
      int unsigned number = send(12 + i, 4 + i, POSTED, -1);
      cycles(20);
      check(!status_seen.exists(number), "write recorded with every log slot of its station live");
      release_at(writes[i], now + 1);
      wait_grants(100);
      check(status_seen.exists(number) && status_seen[number] == RECORDED,
            $sformatf("write %0d not recorded after the release of logged write %0d", number, i));
    end
    for (int d = 0; d < 12; d++)
      for (int e = 0; e < entry_count; e++)
        if (entry[d][e].state == BUSY) release_at(entry[d][e].request.number, now + random_range(1, 60));
    quiesce(2000);

    // Two releases of one handle while a write with the same requester ID and tag waits for the entry. The
    // second is taken before the first takes effect, so it is stale and must not free the new write. In the
    // later rounds the UR engine walks the other destination of the bank, so that the releases wait for the
    // read port, and a stale release ahead of them settles whose turn it is.
    reg_write(REG_DRAIN, 16);
    present_pct[0] = 100;
    present_pct[2] = 100;
    present_pct[3] = 100;
    release_present_pct[1] = 100;
    cpl_mode = 1;
    for (int round = 0; round < 8; round++) begin
      int offset = 1 + round % 4;
      bit engine_busy = round >= 4;
      int e = random_range(0, ENTRIES - 1);
      int unsigned first;
      int unsigned behind;
      int records_at = records_by_kind[0];
      int waited = 0;
      request_t copy;
      release_t other;
      if (engine_busy)
        for (int i = 0; i < loop_limit(24); i++) void'(send(12 + i % 4, 7, NON_POSTED, -1));
      for (int i = 0; i < entry_count; i++) void'(send(i % 4, 6, POSTED, -1));
      wait_grants(300);
      first = entry[6][e].request.number;
      copy = make_request(8, 6, POSTED, -1);
      copy.rid = entry[6][e].request.rid;
      copy.tag = entry[6][e].request.tag;
      request_queue[2].push_back(copy);
      behind = send(9, 6, POSTED, -1);
      cycles(10);
      check(!status_seen.exists(copy.number), "write to a full destination was not kept waiting");
      if (engine_busy) begin
        trigger_level[7] = 1'b1;
        while (records_by_kind[0] == records_at && waited < 200) begin
          cycles(1);
          waited++;
        end
        check(waited < 200, "UR engine did not start on port 7");
        other.number = release_number++;
        other.dst = 6;
        other.entry = (e + 1) % ENTRIES;
        other.rid = ~entry[6][(e + 1) % ENTRIES].request.rid;
        other.tag = entry[6][(e + 1) % ENTRIES].request.tag;
        other.ready_at = now + 1;
        other.void_at = -1;
        other.request_number = 32'hFFFF_FFFF;
        release_pending[1].push_back(other);
      end
      release_at(first, now + 3);
      release_at(first, now + 3 + offset);
      cycles(30);
      check(entry_of(copy.number) == 64 * 6 + e, $sformatf("round %0d: waiting write did not take the freed entry %0d", round, e));
      check(!status_seen.exists(behind), $sformatf("round %0d: second release of (6,%0d) freed the write that took it again", round, e));
      reg_expect(REG_STALE + 1, counter[C_STALE + 1]);
      release_at(copy.number, now + 1);
      wait_grants(100);
      check(entry_of(behind) == 64 * 6 + e, $sformatf("round %0d: write behind did not take entry %0d after its release", round, e));
      for (int i = 0; i < entry_count; i++)
        if (entry[6][i].state == BUSY) release_at(entry[6][i].request.number, now + 1 + i);
      trigger_level[7] = 1'b0;
      quiesce(2000);
      if (engine_busy) recover(block_now, 3000);
    end
    cpl_mode = 0;
    release_present_pct[1] = 90;
    reg_write(REG_DRAIN, 64);

    // late releases of purged writes are stale, since their entries are on hold
    writes.delete();
    for (int i = 0; i < loop_limit(24); i++) writes.push_back(send(4 * (i % 4) + 2, (4 * (i % 4) + 13) % 16, POSTED, -1));
    wait_grants(200);
    late_release_pct = 100;
    foreach (writes[i]) release_at(writes[i], now + 2000);
    trigger_level = 16'h4444;
    cycles(SLOTS + 150);
    foreach (writes[i]) check(outcome.exists(writes[i]) && outcome[writes[i]] == "P", $sformatf("write %0d from a contained port not purged", writes[i]));
    for (int k = 0; k < station_count; k++) reg_expect(REG_STALE + k, counter[C_STALE + k]);
    trigger_level = '0;
    late_release_pct = 0;
    quiesce(2000);
    cycles(HOLD + 40);
    recover(block_now, 3000);

    // DR-14: a write in W as the pass starts
    for (int offset = -3; offset <= 3; offset++) begin
      int unsigned number;
      void'(send(4, 9, POSTED, -1));
      present_pct[1] = 100;
      wait_grants(100);
      cycles(5);
      if (offset < 0) begin
        number = send(5, 10, POSTED, -1);
        cycles(-offset);
        trigger_level[10] = 1'b1;
      end else begin
        trigger_level[10] = 1'b1;
        cycles(offset);
        number = send(5, 10, POSTED, -1);
      end
      trigger_level[9] = 1'b1;
      cycles(400);
      trigger_level[10] = 1'b0;
      trigger_level[9] = 1'b0;
      if (status_seen.exists(number) && status_seen[number] == RECORDED)
        check(outcome.exists(number) && outcome[number] == "P", $sformatf("write %0d in W at the pass start was not purged", number));
      quiesce(2000);
      recover(block_now, 3000);
    end

    // a late release of a purged write must not free a new write
    late_release_pct = 100;
    writes.delete();
    for (int i = 0; i < loop_limit(40); i++) writes.push_back(send(8 + i % 2, 3, POSTED, -1));
    present_pct[2] = 100;
    wait_grants(200);
    trigger_level[8] = 1'b1;
    trigger_level[9] = 1'b1;
    foreach (writes[i]) release_at(writes[i], now + 300);
    cycles(100);
    traffic(1, 100, 30, 16'hFFFF, 16'h0008);
    traffic(3, 100, 30, 16'hFFFF, 16'h0008);
    cycles(400);
    traffic_off();
    trigger_level[8] = 1'b0;
    trigger_level[9] = 1'b0;
    quiesce(3000);
    late_release_pct = 0;
  endtask

  // RECOVERY
  task automatic test_recovery();
    logic [1:0] status;
    logic [31:0] value;
    bit lost;

    // DR-05: a read outstanding at a healthy port, completion ready held low
    begin
      int unsigned outstanding;
      int unsigned to_contained;
      reg_write(REG_TIMEOUT, 1);
      outstanding = send(1, 12, NON_POSTED, -1);
      to_contained = send(1, 9, NON_POSTED, -1);
      wait_grants(100);
      cpl_mode = 2;
      trigger_level[9] = 1'b1;
      cycles(drain_effective() + 20);
      trigger_level[1] = 1'b1;
      cycles(10);
      trigger_level[1] = 1'b0;
      trigger_level[9] = 1'b0;
      cycles(4);
      reg_write(REG_CONTAINED, 32'h0202);
      cycles(800);
      check(block_now[1], "port 1 recovered with its records still queued");
      cpl_mode = 1;
      wait_block(16'h0202, 16'h0, 2000, "recovery after the queue drained");
      check(outcome.exists(outstanding) && outcome[outstanding] == "D", "read to the healthy port got no discard notice");
      check(outcome.exists(to_contained) && outcome[to_contained] == "U", "read to the contained port got no UR completion");
      cpl_mode = 0;
      reg_write(REG_TIMEOUT, 4096);
    end

    // DR-09: ring reset in each cycle of a recovery write
    for (int offset = 0; offset < 12; offset++) begin
      int s = 7;
      ring_other_pct = 0;
      trigger_level[5] = 1'b1;
      cycles(6);
      trigger_level[5] = 1'b0;
      cycles(4);
      ring_queue.push_back(ring_request(REG_CONTAINED, 1'b1, 32'h0020, NODE));
      ring_cycles(1 + offset);
      ring_reset(4, ring_period / 3.0);
      ring_cycles(3);
      reg_read(REG_CONTAINED, value);
      if (value[5]) begin
        reg_read(REG_PENDING, value);
        if (value[5]) wait_block(16'h0020, 16'h0, 2000, "recovery that was carried out");
      end
      // software retries while the port carries traffic again
      traffic(1, 60, 40, 16'hFFFF, 16'hFFFF);
      traffic(2, 60, 40, 16'hFFFF, 16'hFFFF);
      reg_write(REG_CONTAINED, 32'h0020);
      wait_block(16'h0020, 16'h0, 2000, "recovery retried");
      cycles(100);
      traffic_off();
      quiesce(2000);
      void'(send(s, 5, POSTED, -1));
      wait_grants(100);
      trigger_level[5] = 1'b1;
      wait_block(16'h00A0, 16'h00A0, 10, "propagation after the retried recovery");
      trigger_level[5] = 1'b0;
      quiesce(2000);
      recover(block_now, 3000);
    end

    // a contained source whose read is never completed
    begin
      int unsigned read_number;
      reg_write(REG_TIMEOUT, 0);
      read_number = send(2, 14, NON_POSTED, -1);
      wait_grants(100);
      trigger_level[2] = 1'b1;
      cycles(20);
      trigger_level[2] = 1'b0;
      cycles(4);
      reg_write(REG_CONTAINED, 32'h0004);
      wait_block(16'h0004, 16'h0, 1500, "recovery after the completion timeout");
      check(outcome.exists(read_number) && outcome[read_number] == "D", "timed-out read got no discard notice");
      reg_write(REG_TIMEOUT, 4096);
    end

    // recovery waits for a purge pass that finds nothing to purge
    begin
      int rise;
      for (int i = 0; i < loop_limit(120); i++) void'(send(1, 8 + i % 4, POSTED, -1));
      present_pct[0] = 100;
      wait_grants(300);
      trigger_level[13] = 1'b1;
      cycles(3);
      rise = now;
      trigger_level[13] = 1'b0;
      cycles(4);
      status_certain = 32'h1;
      status_value = 32'h1;
      reg_write(REG_CONTAINED, 32'h2000);
      reg_read(REG_STATUS, value);
      status_certain = '0;
      wait_block(16'h2000, 16'h0, 1000, "recovery after the pass");
      check(now - rise >= SLOTS, $sformatf("port 13 recovered %0d cycles after its containment, inside a purge pass", now - rise));
      for (int d = 8; d < 12; d++)
        for (int e = 0; e < entry_count; e++)
          if (entry[d][e].state == BUSY) release_at(entry[d][e].request.number, now + random_range(1, 50));
      quiesce(2000);
    end

    // a request waiting behind a full destination across its containment
    begin
      int unsigned waiting;
      int unsigned behind;
      int unsigned third;
      for (int i = 0; i < entry_count; i++) void'(send(0, 6, POSTED, -1));
      present_pct[0] = 100;
      wait_grants(300);
      waiting = send(8, 6, POSTED, -1);
      behind = send(9, 6, POSTED, -1);
      third = send(10, 7, NON_POSTED, 0);
      present_pct[2] = 100;
      cycles(20);
      check(!status_seen.exists(waiting), "write to a full destination was not kept waiting");
      check(!status_seen.exists(behind) && !status_seen.exists(third), "requests passed one that waits");
      trigger_level[6] = 1'b1;
      cycles(10);
      trigger_level[6] = 1'b0;
      quiesce(2000);
      recover(block_now, 3000);
      wait_grants(100);
      check(status_seen.exists(waiting) && status_seen[waiting] == UNSUPPORTED, "waiting write was not refused");
      check(status_seen.exists(behind) && status_seen[behind] == UNSUPPORTED, "write behind the waiting one was not refused");
      check(status_seen.exists(third) && status_seen[third] == RECORDED, "read behind the waiting writes was not recorded");
      quiesce(2000);

      // the same queue drains in order once the destination frees its entries
      for (int i = 0; i < entry_count; i++) void'(send(0, 6, POSTED, -1));
      wait_grants(300);
      waiting = send(8, 6, POSTED, 0);
      behind = send(9, 6, POSTED, 0);
      third = send(10, 7, NON_POSTED, 0);
      cycles(20);
      check(!status_seen.exists(waiting) && !status_seen.exists(behind) && !status_seen.exists(third), "requests passed one that waits");
      for (int e = 0; e < entry_count; e++)
        if (entry[6][e].state == BUSY) release_at(entry[6][e].request.number, now + 1 + e);
      wait_grants(300);
      check(status_seen.exists(waiting) && status_seen[waiting] == RECORDED && status_seen.exists(behind) &&
            status_seen[behind] == RECORDED && status_seen.exists(third) && status_seen[third] == RECORDED,
            "queued requests not recorded after the destination drained");
      quiesce(2000);
    end
  endtask

  // REGISTER RING
  task automatic test_ring();
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    ring_other_pct = 30;

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CONTAINED, 32'h0);
    reg_expect(REG_PENDING, 32'h0);
    reg_expect(REG_TRIGGERED, 32'h0);
    reg_expect(REG_DRAIN, 32'd64);
    reg_expect(REG_TIMEOUT, 32'd4096);
    reg_check_counters();

    // writable fields
    reg_write(REG_DRAIN, 32'hFFFF_FFFF);
    reg_expect(REG_DRAIN, 32'hFFF);
    reg_write(REG_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_TIMEOUT, 32'hFFFF);
    reg_write(REG_DRAIN, 3);
    reg_expect(REG_DRAIN, 3);
    reg_write(REG_TIMEOUT, 1);

    // bad addresses and read-only registers
    for (int a = 0; a < 12; a++) begin
      logic [7:0] addr = a == 0 ? 8'h07 : a == 1 ? 8'h1C : a == 2 ? 8'hFF : 8'h1C + random_range(0, 8'hE3);
      ring_access(addr, 1'b0, 0, status, value, lost);
      ring_access(addr, 1'b1, random32(), status, value, lost);
    end
    begin
      logic [7:0] read_only [12] = '{REG_ID, REG_PENDING, REG_TRIGGERED, REG_STATUS, REG_REFUSED, REG_STALE + 8'd2, REG_UR_COUNT,
                                      REG_DISCARD_COUNT, REG_PURGE_COUNT, REG_IGNORED, REG_PURGE_SEQ + 8'd1, REG_MALFORMED + 8'd3};
      foreach (read_only[i]) ring_access(read_only[i], 1'b1, random32(), status, value, lost);
    end
    reg_expect(REG_ID, ID_VALUE);

    // BUSY: a second request while one is served
    for (int i = 0; i < 4; i++) begin
      ring_queue.push_back(ring_request(REG_ID, 1'b0, 0, NODE));
      repeat (i) ring_queue.push_back(ring_request(8'h50, 1'b0, 0, NODE + 1));
      ring_queue.push_back(ring_request(REG_DRAIN, 1'b0, 0, NODE));
      ring_queue.push_back(ring_request(REG_CONTAINED, 1'b1, 32'h0, NODE));
      ring_done = 1'b0;
      while (!ring_done) ring_cycles(1);
      ring_cycles(2);
    end
    check(ring_busy_seen >= 8, $sformatf("only %0d BUSY responses", ring_busy_seen));

    // counters: refused, malformed, stale, UR, discard, purge, ignored
    for (int k = 0; k < station_count; k++) begin
      traffic(k, 60, 50, 16'hFFFF, 16'hFFFF);
      malformed_pct[k] = 8;
    end
    junk_release_pct = 10;
    cycles(300);
    trigger_level[3] = 1'b1;
    trigger_level[12] = 1'b1;
    cycles(400);
    reg_read(REG_STATUS, value);
    trigger_level = '0;
    traffic_off();
    junk_release_pct = 0;
    for (int k = 0; k < station_count; k++) malformed_pct[k] = 0;
    quiesce(4000);
    cycles(40);
    reg_check_counters();
    check(counter[C_REFUSED] + counter[C_REFUSED + 1] + counter[C_REFUSED + 2] + counter[C_REFUSED + 3] > 0, "no refused write counted");
    check(counter[C_STALE] + counter[C_STALE + 1] + counter[C_STALE + 2] + counter[C_STALE + 3] > 0, "no stale release counted");
    recover(block_now, 4000);
    reg_write(REG_CONTAINED, 32'h0101);
    reg_expect(REG_IGNORED, counter[C_IGNORED]);
    check(counter[C_MALFORMED] > 0 && counter[C_IGNORED] == 2 && counter[C_UR] > 0, "counter cases not reached");
    reg_write(REG_DRAIN, 64);
    reg_write(REG_TIMEOUT, 4096);
    ring_other_pct = 0;
  endtask

  // CORE RESET
  task automatic first_access_after_core_reset();
    int unsigned number;
    int waited = 0;
    while (!core_was_reset && waited < 100) begin
      cycles(1);
      waited++;
    end
    // station 1 presents one request through the reset, so that it goes in the first cycle after it
    generate_on[1] = 1'b0;
    current_valid[1] = 1'b0;
    request_queue[1].delete();
    present_pct[1] = 100;
    number = send(4, 1, NON_POSTED, 0);
    ring_queue.push_back(ring_request(REG_CONTAINED, 1'b0, 0, NODE));
    while (core_was_reset) cycles(1);
    wait_grants(50);
    check(status_seen.exists(number) && grant_time[number] <= reset_end + 8, "request in the first cycle after the core reset not served");
    check(status_seen.exists(number) && status_seen[number] == UNSUPPORTED, "request after the core reset not refused");
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    bit lost;
    logic [1:0] status;

    // alone in mid-traffic
    stop_latest = 1'b1;
    for (int k = 0; k < station_count; k++) traffic(k, 70, 40, 16'hFFFF, 16'hFFFF);
    trigger_level[7] = 1'b1;
    cycles(300);
    fork
      core_reset(20, clk_period * 0.37);
      first_access_after_core_reset();
    join
    trigger_level = '0;
    traffic_off();
    cycles(4);
    check(block_now == 16'hFFFF, "not every port contained after the core reset");
    reg_expect(REG_CONTAINED, 32'hFFFF);
    reg_read(REG_TRIGGERED, value);
    reg_expect(REG_DRAIN, 32'd64);
    reg_check_counters();
    recover(16'hFFFF, 3000);

    // a ring access crossing when the reset comes is carried out after it
    for (int offset = 0; offset < 10; offset++) begin
      ring_queue.push_back(ring_request(REG_CONTAINED, 1'b0, 0, NODE));
      ring_cycles(1);
      cycles(offset * 7);
      core_reset(6, clk_period * 0.61);
      ring_idle_wait();
      recover(16'hFFFF, 3000);
    end

    // DR-08: in each phase of a purge pass, every link valid
    for (int phase = 0; phase < 6; phase++) begin
      for (int i = 0; i < loop_limit(200); i++) void'(send(4 * (i % 4), 4 * ((i % 4) + 1) % 16 + 1 + i % 3, POSTED, -1));
      for (int k = 0; k < station_count; k++) present_pct[k] = 100;
      wait_grants(500);
      for (int k = 0; k < station_count; k++) traffic(k, 100, 40, 16'hFFFF, 16'hFFFF);
      junk_release_pct = 100;
      trigger_level = 16'h1111;
      cycles(5 + phase * 50);
      core_reset(8, clk_period * 0.2 * (phase % 4 + 1));
      trigger_level = '0;
      traffic_off();
      junk_release_pct = 0;
      while (core_was_reset) cycles(1);
      cycles(2);
      check(block_now == 16'hFFFF, "not every port contained after a reset during a purge pass");
      reg_check_counters();
      quiesce(2000);
      recover(16'hFFFF, 3000);
    end
  endtask

  // RING RESET
  task automatic test_reset_ring();
    logic [31:0] value;
    logic [1:0] status;
    bit lost;
    logic [15:0] block_before;

    // alone in mid-traffic
    for (int k = 0; k < station_count; k++) traffic(k, 70, 40, 16'hFFFF, 16'hFFFF);
    ring_other_pct = 40;
    trigger_level[10] = 1'b1;
    cycles(200);
    block_before = block_now;
    ring_queue.push_back(ring_request(REG_ID, 1'b0, 0, NODE));
    ring_cycles(3);
    ring_reset(6, ring_period * 0.4);
    ring_queue.push_back(ring_request(REG_CONTAINED, 1'b0, 0, NODE));
    while (ring_was_reset) ring_cycles(1);
    ring_done = 1'b0;
    while (!ring_done) ring_cycles(1);
    check(ring_status == RING_OK, "access in the first ring cycle after the ring reset not served");
    check((block_now & block_before) == block_before, "containment lost in a ring reset");
    trigger_level = '0;
    traffic_off();
    quiesce(3000);
    recover(block_now, 3000);

    // in each cycle of a crossing
    ring_other_pct = 0;
    for (int offset = 0; offset < 14; offset++) begin
      int old_drain = drain_reg;
      int new_drain = 20 + offset;
      ring_queue.push_back(ring_request(REG_DRAIN, 1'b1, new_drain, NODE));
      ring_cycles(1 + offset);
      ring_reset(4, ring_period * 0.3);
      ring_queue.push_back(ring_request(REG_ID, 1'b0, 0, NODE));
      while (ring_was_reset) ring_cycles(1);
      ring_done = 1'b0;
      while (!ring_done) ring_cycles(1);
      check(ring_status == RING_OK, $sformatf("offset %0d: access after the ring reset not served", offset));
      ring_unchecked = 1'b1;
      ring_access(REG_DRAIN, 1'b0, 0, status, value, lost);
      ring_unchecked = 1'b0;
      check(value == old_drain || value == new_drain, $sformatf("DRAIN_CYCLES %0d after a reset in its write", value));
      drain_reg = value;
    end
  endtask

  // MINIMUM RESETS
  task automatic test_reset_min();
    for (int round = 0; round < 6; round++) begin
      for (int k = 0; k < station_count; k++) traffic(k, 60 + 10 * round % 40, 40, 16'hFFFF, 16'hFFFF);
      junk_release_pct = 5;
      trigger_level[round + 2] = 1'b1;
      cycles(100 + random_range(0, 100));
      case (round % 3)
        0: core_reset(4, clk_period * 0.5);
        1: ring_reset(4, ring_period * 0.5);
        default: fork
          core_reset(4, clk_period * 0.3);
          ring_reset(4, ring_period * 0.7);
        join
      endcase
      cycles(3);
      if (round % 3 != 1) check(block_now == 16'hFFFF, "minimum core reset did not contain every port");
      trigger_level = '0;
      traffic_off();
      junk_release_pct = 0;
      quiesce(3000);
      recover(block_now, 3000);
      reg_expect(REG_ID, ID_VALUE);
    end

    // core reset at its minimum in each core cycle of a ring crossing
    for (int offset = 0; offset < 80; offset += 1) begin
      ring_queue.push_back(ring_request(REG_TRIGGERED, 1'b0, 0, NODE));
      ring_cycles(1);
      cycles(offset);
      core_reset(4, clk_period * 0.45);
      ring_idle_wait();
      if (offset % 16 == 15) recover(16'hFFFF, 3000);
    end
    recover(block_now, 3000);

    // ring reset at its minimum in each ring cycle of a crossing
    for (int offset = 0; offset < 12; offset++) begin
      ring_queue.push_back(ring_request(REG_ID, 1'b0, 0, NODE));
      ring_cycles(1 + offset);
      ring_reset(4, ring_period * 0.55);
      ring_queue.push_back(ring_request(REG_CONTAINED, 1'b0, 0, NODE));
      while (ring_was_reset) ring_cycles(1);
      ring_done = 1'b0;
      while (!ring_done) ring_cycles(1);
      check(ring_status == RING_OK, "access after a minimum ring reset not served");
    end

    // A core pulse below the minimum, low across one edge, in the middle of a purge pass in every station.
    // The synchronizer turns it into one reset cycle, which must reset the domain as a whole.
    begin
      int waited = 0;
      int resets_at;
      ring_idle_wait();
      for (int i = 0; i < loop_limit(120); i++) void'(send(4 * (i % 4) + 1, (4 * (i % 4) + 6 + i % 8) % 16, POSTED, -1));
      for (int k = 0; k < station_count; k++) begin
        present_pct[k] = 100;
        purges_in_pass[k] = 0;
      end
      wait_grants(500);
      trigger_level = 16'h2222;
      while ((purges_in_pass[0] < 8 || purges_in_pass[1] < 8 || purges_in_pass[2] < 8 || purges_in_pass[3] < 8) && waited < 400) begin
        cycles(1);
        waited++;
      end
      check(waited < 400, "purge passes did not reach their eighth record before the short reset");
      resets_at = core_resets;
      core_reset(1, clk_period * 0.3);
      trigger_level = '0;
      cycles(4);
      check(core_resets == resets_at + 1, "pulse across one clock edge did not reset the core");
      check(block_now == 16'hFFFF, "not every port contained after a one-cycle core reset");
      reg_check_counters();
      quiesce(2000);
      recover(16'hFFFF, 3000);
    end
  endtask

  // DEADLOCK
  task automatic test_deadlock();
    int start = now;
    int unsigned write_one;
    int unsigned write_five;
    int unsigned reads_one [$];
    int unsigned reads_five [$];
    for (int i = 0; i < ENTRIES + 4; i++) begin
      reads_one.push_back(send(1, 5, NON_POSTED, 20));
      reads_five.push_back(send(5, 1, NON_POSTED, 20));
    end
    write_one = send(1, 5, POSTED, 10);
    write_five = send(5, 1, POSTED, 10);
    for (int i = 0; i < port_count; i++) begin
      reads_one.push_back(send(1, 5, NON_POSTED, 20));
      reads_five.push_back(send(5, 1, NON_POSTED, 20));
    end
    // a completion from 5 to 1 stays behind the write from 5 to 1, and the other way round
    foreach (reads_one[i]) gate_of_release[reads_one[i]] = write_five;
    foreach (reads_five[i]) gate_of_release[reads_five[i]] = write_one;
    present_pct[0] = 100;
    present_pct[1] = 100;
    quiesce(6000);
    $display("FIGURE deadlock_cycles %0d", now - start);
    check(now - start <= 3000, $sformatf("mutual reads took %0d cycles", now - start));
    check(status_seen.exists(write_one) && status_seen[write_one] == RECORDED, "write from 1 to 5 not recorded");
    check(status_seen.exists(write_five) && status_seen[write_five] == RECORDED, "write from 5 to 1 not recorded");
  endtask

  // RANDOM
  task automatic test_random();
    int phases = 14;
    reg_write(REG_DRAIN, random_range(16, 90));
    reg_write(REG_TIMEOUT, random_range(1, 2));
    late_release_pct = 30;
    ring_other_pct = 10;
    for (int phase = 0; phase < phases; phase++) begin
      for (int k = 0; k < station_count; k++) begin
        traffic(k, random_range(20, 100), random_range(0, 100), 16'hFFFF, random32());
        malformed_pct[k] = random_range(0, 3);
        present_pct[k] = random_range(60, 100);
        release_present_pct[k] = random_range(60, 100);
      end
      junk_release_pct = random_range(0, 4);
      cpl_ready_pct = random_range(30, 100);
      release_max = random_range(10, 120);
      cycles(random_range(100, 400));
      case (random_range(0, 9))
        0, 1, 2, 3: begin
          trigger_level[random_range(0, 15)] = 1'b1;
          if (chance(40)) trigger_level[random_range(0, 15)] = 1'b1;
          cycles(random_range(5, 300));
          trigger_level = '0;
        end
        4, 5: begin
          logic [31:0] value;
          logic [1:0] status;
          bit lost;
          ring_access(random_range(0, 8'h1F), 1'b0, 0, status, value, lost);
          reg_write(REG_CONTAINED, {16'h0, block_now & ~trigger_level & ~recovery_requested});
        end
        6: if (phase > phases / 2) core_reset(random_range(4, 12), clk_period * 0.3);
        7: ring_reset(random_range(4, 8), ring_period * 0.2);
        default: cycles(50);
      endcase
      if (chance(50)) reg_write(REG_CONTAINED, {16'h0, block_now & ~trigger_level & ~recovery_requested});
    end
    trigger_level = '0;
    release_max = 40;
    cpl_ready_pct = 70;
    late_release_pct = 0;
    junk_release_pct = 0;
  endtask

  // MAIN
  initial begin
    real watchdog_us;
    set_loop_bounds();
    watchdog_us = 100.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B) ^ test_name.len();
    foreach (test_name[i]) random_state = random_state * 31 + test_name[i];
    if (random_state == 0) random_state = 1;
    ring_phase = 0.13 + (random32() % 900) / 100.0;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    power_on();
    case (test_name)
      "workload": test_workload();
      "contain": test_contain();
      "ur": test_ur();
      "purge": test_purge();
      "recovery": test_recovery();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_min": test_reset_min();
      "deadlock": test_deadlock();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    final_check();
    finish();
  end
