diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
     "plusargs": [
       "+test=workload",
       "+test=contain",
-      "+test=ur",
+      "+test=ur,drain_floor,ur_order",
       "+test=purge",
       "+test=recovery",
       "+test=ring,trigger",
diff -ru a/tb/dpc_tb_model.svh b/tb/dpc_tb_model.svh
--- a/tb/dpc_tb_model.svh
+++ b/tb/dpc_tb_model.svh
@@ -61,7 +61,9 @@
   logic [15:0] contain_history [8];
   int episode_rise [16][$];
   int episode_fall [16][$];
+  int episode_drain [16][$];     // cycles from the rise to the end of the drain time
   int rise_time [16];
+  int drain_time [16];
   int stop_at [16];
   int rise_records [16];
   int rise_stall [16];
@@ -94,6 +96,13 @@
   logic [15:0] soft_fell = '0;
   int access_latency = 3;        // core edges from the first one after the raise to the access
 
+  // DRAIN_CYCLES WRITE
+  // The edge of a write is predicted from its raise to the core, with the latency that TRIGGER writes show.
+  bit drain_open = 1'b0;         // write under way, its edge not yet reached
+  realtime drain_cross = 0.0;
+  int drain_first = -1;
+  int drain_edge = -1;           // edge of the last write
+
   // Pin change placed relative to the predicted edge of the next TRIGGER write. The node raises a request to
   // the core one ring cycle after it takes the frame, and the access follows the raise by a fixed count of
   // core edges, which the bench learns from every write whose edge a rise has shown.
@@ -159,7 +168,7 @@
 
   function automatic int drain_effective();
     int value = drain_reg & 12'hFFF;
-    return value < 16 ? 16 : value;
+    return value < 32 ? 32 : value;
   endfunction
 
   function automatic int timeout_effective();
@@ -197,11 +206,14 @@
       if (block_now[p] && !block_prev[p]) begin
         episode_rise[p].push_back(now);
         episode_fall[p].push_back(-1);
+        episode_drain[p].push_back(drain_effective());
         if (episode_rise[p].size() > 32) begin
           void'(episode_rise[p].pop_front());
           void'(episode_fall[p].pop_front());
+          void'(episode_drain[p].pop_front());
         end
         rise_time[p] = now;
+        drain_time[p] = drain_effective();
         rise_records[p] = records_seen;
         rise_stall[p] = stall_cycles;
         stop_at[p] = now + (stop_latest ? drain_effective() - 16 : random_range(0, drain_effective() - 16));
@@ -218,12 +230,39 @@
     for (int i = episode_rise[d].size() - 1; i >= 0; i--) begin
       int rise = episode_rise[d][i];
       int fall = episode_fall[d][i];
+      int ends = rise + episode_drain[d][i] - 1;
       if (fall >= 0 && fall < granted - 2) return 1'b0;
-      if (now >= rise + drain_effective() - 1 && (fall < 0 || fall >= rise + drain_effective() - 1)) return 1'b1;
+      if (now >= ends && (fall < 0 || fall >= ends)) return 1'b1;
     end
     return 1'b0;
   endfunction
 
+  function automatic void drain_start(realtime raised);
+    drain_open = 1'b1;
+    drain_cross = raised;
+    drain_first = -1;
+    drain_edge = -1;
+  endfunction
+
+  // The write applies to drain times that are running. One that has run for at least the new DRAIN cycles ends
+  // at the next edge.
+  function automatic void drain_track();
+    if (!drain_open) return;
+    if (drain_first < 0 && clk_edge_time > drain_cross) drain_first = now - 1;
+    if (drain_first < 0 || now - 1 < drain_first + access_latency) return;
+    drain_open = 1'b0;
+    drain_edge = drain_first + access_latency;
+    for (int p = 0; p < port_count; p++) begin
+      int last = episode_rise[p].size() - 1;
+      int run;
+      if (last < 0 || episode_fall[p][last] >= 0) continue;
+      run = drain_edge - (episode_rise[p][last] - 1);
+      if (run >= episode_drain[p][last]) continue;
+      episode_drain[p][last] = run + 1 > drain_effective() ? run + 1 : drain_effective();
+      drain_time[p] = episode_drain[p][last];
+    end
+  endfunction
+
   function automatic bit timed_out(int s);
     int size = episode_rise[s].size();
     if (size == 0) return 1'b0;
@@ -252,6 +291,9 @@
       last_no_free[d] = -1000;
       recent_free[d].delete();
       recent_np_free[d].delete();
+      // drain times run at the reset value of DRAIN_CYCLES after a core reset
+      drain_time[d] = 64;
+      if (episode_drain[d].size() > 0) episode_drain[d][episode_drain[d].size() - 1] = 64;
     end
     releasing_dst.delete();
     releasing_entry.delete();
@@ -270,6 +312,7 @@
       counter_event[c].delete();
     end
     drain_reg = 64;
+    drain_open = 1'b0;
     timeout_reg = 4096;
     triggered_must = '0;
     triggered_may = '0;
@@ -791,10 +834,10 @@
               now > entry[d][e].granted + 2 * SLOTS + 80)
             fail($sformatf("posted write (%0d,%0d) %0d->%0d not purged after containment", d, e, r.src, r.dst));
         end else if (block_now[r.dst]) begin
-          int bound = rise_time[d] + drain_effective() + 64 + 4 * (records_seen - rise_records[d] + CPL_DEPTH + 4) +
+          int bound = rise_time[d] + drain_time[d] + 64 + 4 * (records_seen - rise_records[d] + CPL_DEPTH + 4) +
                       (stall_cycles - rise_stall[d]);
           work = 1'b1;
-          if (now > bound && now > entry[d][e].granted + 64 + 4 * (CPL_DEPTH + 4) + drain_effective())
+          if (now > bound && now > entry[d][e].granted + 64 + 4 * (CPL_DEPTH + 4) + drain_time[d])
             fail($sformatf("read (%0d,%0d) from %0d not answered within the drain bound", d, e, r.src));
         end else if (block_now[r.src]) begin
           int s = r.src;
@@ -819,6 +862,7 @@
     block_now = port_block;
     track_episodes();
     soft_track();
+    drain_track();
 
     // completion ready
     case (cpl_mode)
diff -ru a/tb/dpc_tb_ring.svh b/tb/dpc_tb_ring.svh
--- a/tb/dpc_tb_ring.svh
+++ b/tb/dpc_tb_ring.svh
@@ -108,7 +108,10 @@
           else bump(C_IGNORED);
         end
       end
-      REG_DRAIN: drain_reg = data & 32'hFFF;
+      REG_DRAIN: begin
+        drain_reg = data & 32'hFFF;
+        drain_start(ring_prev_cross);
+      end
       REG_TIMEOUT: timeout_reg = data & 32'hFFFF;
       REG_TRIGGER: soft_start(data[15:0], ring_prev_cross);
       default: ;
diff -ru a/tb/dpc_tb_tests.svh b/tb/dpc_tb_tests.svh
--- a/tb/dpc_tb_tests.svh
+++ b/tb/dpc_tb_tests.svh
@@ -1817,6 +1817,180 @@
     end
   endtask
 
+  // DRAIN FLOOR
+  // Edges from the rise of port_block[d] to the UR completion of one read held at d, or -1. With later at 0 or
+  // more, that value is written the given cycles after the trigger, and run returns the cycles that the drain time
+  // had run at the edge of the write.
+  task automatic ur_delay(int d, int setting, int later, int after, output int delay, output int run);
+    int src = (d + 1 + random_range(0, 14)) % 16;
+    int unsigned number;
+    int start;
+    int rise;
+    int waited = 0;
+    reg_write(REG_DRAIN, setting);
+    reg_expect(REG_DRAIN, setting);
+    number = send(src, d, NON_POSTED, -1);
+    wait_grants(100);
+    cycles(random_range(4, 11));
+    cpl_mode = 1;
+    start = now;
+    trigger_level[d] = 1'b1;
+    run = -1;
+    if (later >= 0) begin
+      cycles(after);
+      reg_write(REG_DRAIN, later);
+      rise = rise_after(d, start);
+      if (!drain_open && rise >= 0) run = drain_edge - rise;
+      reg_expect(REG_DRAIN, later);
+    end
+    while (!outcome.exists(number) && waited < drain_effective() + 600) begin
+      cycles(1);
+      waited++;
+    end
+    rise = rise_after(d, start);
+    delay = outcome.exists(number) && outcome[number] == "U" && rise >= 0 ? record_time[number] - rise : -1;
+    check(delay >= 0, $sformatf("DRAIN_CYCLES %0d: read %0d from %0d to %0d got no UR completion", setting, number, src, d));
+    trigger_level[d] = 1'b0;
+    cpl_mode = 0;
+    quiesce(2000);
+    recover(block_now, 3000);
+    reg_expect(REG_DRAIN, later >= 0 ? later : setting);
+  endtask
+
+  task automatic test_drain_floor();
+    int settings [6] = '{31, 16, 0, 33, 96, 2049};
+    int first [5] = '{64, 40, 64, 64, 64};
+    int later [5] = '{100, 80, 48, 16, 33};
+    int after [5] = '{12, 0, 0, 0, 20};
+    bit passed [5] = '{0, 0, 0, 0, 1};
+    int p = random_range(0, 15);
+    int start;
+    int reference;
+    int latency;
+    int run;
+
+    // The engine's latency after the drain has no fixed figure, so a containment at the reset value measures
+    // it. Every other setting must then add exactly its effective drain to that latency.
+    ur_delay(random_range(0, 15), 64, -1, 0, reference, run);
+    latency = reference - 64;
+    $display("UR completion %0d edges after the rise at DRAIN_CYCLES 64", reference);
+    foreach (settings[i]) begin
+      int delay;
+      int expected = settings[i] < 32 ? 32 : settings[i];
+      ur_delay(random_range(0, 15), settings[i], -1, 0, delay, run);
+      $display("DRAIN_CYCLES %0d: drain of %0d cycles", settings[i], delay - latency);
+      check(delay >= 0 && delay - latency == expected,
+            $sformatf("DRAIN_CYCLES %0d: drain of %0d cycles, expected %0d", settings[i], delay - latency, expected));
+    end
+
+    // The bench predicts the edge of a DRAIN_CYCLES write with the latency that this TRIGGER write shows.
+    start = now;
+    trigger_write(16'h1 << p);
+    check(soft_edge > start && rise_after(p, start) == soft_edge + 1,
+          $sformatf("TRIGGER write of port %0d: edge %0d, rise at %0d", p, soft_edge, rise_after(p, start)));
+    recover(16'h1 << p, 2000);
+
+    // A write while the drain time runs moves its end to the new DRAIN, or to the next cycle when the drain time
+    // has already run that long. Software must not lower DRAIN_CYCLES while a port is contained, so the last
+    // three cases check the rule of the hardware, not a sequence that software may use.
+    foreach (first[i]) begin
+      int delay;
+      int effective = later[i] < 32 ? 32 : later[i];
+      int expected;
+      ur_delay(random_range(0, 15), first[i], later[i], after[i], delay, run);
+      expected = run + 1 > effective ? run + 1 : effective;
+      $display("DRAIN_CYCLES %0d, %0d written after %0d cycles of the drain time: drain of %0d cycles", first[i], later[i], run,
+               delay - latency);
+      check(run >= 0 && run < first[i] && (passed[i] ? run >= effective : run + 1 < effective),
+            $sformatf("DRAIN_CYCLES %0d written after %0d cycles of a drain time of %0d, outside the case", later[i], run, first[i]));
+      check(delay >= 0 && delay - latency == expected,
+            $sformatf("DRAIN_CYCLES %0d, %0d written after %0d cycles of the drain time: drain of %0d cycles, expected %0d", first[i],
+                      later[i], run, delay - latency, expected));
+    end
+    reg_write(REG_DRAIN, 64);
+    reg_expect(REG_DRAIN, 64);
+  endtask
+
+  // UR WALK ORDER
+  // The engine takes the destinations that have work in port order, starting after the one that it walked last
+  // (doc/interface.rst, UR engine). A round first contains port x alone with one stranded read, so that x is the
+  // destination walked last, and then contains a set of ports at one edge, each holding stranded reads from
+  // ports outside the set. Their drain times end at one edge, so all of them have work when the engine picks
+  // the first. The UR completions must come one destination after another, in port order after x. Every set
+  // holds x - 1, which comes last; the last two rounds also hold x itself, which then comes after x - 1.
+  task automatic ur_wait(int unsigned numbers [$], int limit);
+    int waited = 0;
+    bit all;
+    do begin
+      all = 1'b1;
+      foreach (numbers[i]) if (!outcome.exists(numbers[i])) all = 1'b0;
+      if (!all) cycles(1);
+      waited++;
+    end while (!all && waited < limit);
+  endtask
+
+  task automatic test_ur_order();
+    int rounds = 6;
+    cpl_mode = 1;
+    for (int round = 0; round < rounds; round++) begin
+      int x = random_range(0, 15);
+      logic [15:0] set = 16'h1 << ((x + 15) % 16);
+      int size = 3 + random_range(0, 2);
+      int unsigned first [$];
+      int unsigned reads [$];
+      int destination [int unsigned];
+      int sources [$];
+      int order [$];
+      int expected [$];
+      string seen = "";
+      string wanted = "";
+      if (round >= rounds - 2) set |= 16'h1 << x;
+      while ($countones(set) < size) set |= 16'h1 << random_range(0, 15);
+      for (int p = 0; p < port_count; p++) if (!set[p] && p != x) sources.push_back(p);
+
+      // x is walked last
+      first.push_back(send(sources[random_range(0, sources.size() - 1)], x, NON_POSTED, -1));
+      wait_grants(100);
+      cycles(random_range(2, 9));
+      trigger_level[x] = 1'b1;
+      ur_wait(first, drain_effective() + 300);
+      check(outcome.exists(first[0]) && outcome[first[0]] == "U",
+            $sformatf("round %0d: read %0d to port %0d got no UR completion", round, first[0], x));
+      recover(16'h1 << x, 2000);
+      quiesce(2000);
+
+      // the set, contained at one edge
+      for (int p = 0; p < port_count; p++)
+        if (set[p])
+          repeat (random_range(1, 3)) begin
+            int unsigned number = send(sources[random_range(0, sources.size() - 1)], p, NON_POSTED, -1);
+            reads.push_back(number);
+            destination[number] = p;
+          end
+      wait_grants(200);
+      cycles(random_range(2, 9));
+      trigger_level |= set;
+      ur_wait(reads, drain_effective() + 600);
+      foreach (reads[i])
+        check(outcome.exists(reads[i]) && outcome[reads[i]] == "U",
+              $sformatf("round %0d: read %0d to port %0d got no UR completion", round, reads[i], destination[reads[i]]));
+
+      // the destinations in the order of their records, one entry for each run of records of one destination
+      reads.sort() with (record_time.exists(item) ? record_time[item] : 32'h7FFF_FFFF);
+      foreach (reads[i])
+        if (order.size() == 0 || order[order.size() - 1] != destination[reads[i]]) order.push_back(destination[reads[i]]);
+      for (int step = 1; step <= 16; step++) if (set[(x + step) % 16]) expected.push_back((x + step) % 16);
+      foreach (order[i]) seen = $sformatf("%s %0d", seen, order[i]);
+      foreach (expected[i]) wanted = $sformatf("%s %0d", wanted, expected[i]);
+      $display("UR order, round %0d: port %0d walked last, set %h, destinations in turn:%s", round, x, set, seen);
+      check(order == expected,
+            $sformatf("round %0d: UR completions by destination:%s after port %0d walked last, expected:%s", round, seen, x, wanted));
+      recover(set, 3000);
+      quiesce(2000);
+    end
+    cpl_mode = 0;
+  endtask
+
   // RANDOM
   task automatic test_random();
     int phases = 14;
@@ -1930,6 +2104,8 @@
       "deadlock": test_deadlock();
       "random": test_random();
       "trigger": test_trigger();
+      "drain_floor": test_drain_floor();
+      "ur_order": test_ur_order();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
