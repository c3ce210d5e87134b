diff --git a/design.json b/design.json
index a2d5583..8b13a32 100644
--- a/design.json
+++ b/design.json
@@ -43,7 +43,7 @@
       "+test=ur",
       "+test=purge",
       "+test=recovery",
-      "+test=ring",
+      "+test=ring,trigger",
       "+test=reset_core",
       "+test=reset_ring",
       "+test=reset_min",
diff --git a/doc/interface.rst b/doc/interface.rst
index 40197d3..64f96d7 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,7 +8,8 @@ pair counter for its source and destination. When a port raises its
 containment trigger, the unit blocks it, blocks every source whose posted
 writes cross it, answers the stranded non-posted requests with Unsupported
 Request (UR) completions and purges the stranded posted writes. Software
-recovers a contained port over the register ring.
+recovers a contained port over the register ring, and can also contain a
+port itself there.
 
 This document is what the ports and registers show. It is written so that a
 testbench can check the unit from it. The plan (``doc/plan.rst``) gives the
@@ -264,11 +265,19 @@ is not contained becomes contained when some contained port d has posted
 writes from s in flight: the pair counter (s, d) is nonzero, or a posted
 write from s to d was recorded in the cycle in which d became contained.
 ``port_block`` shows the contained set directly from its register.
+``TRIGGERED[p]`` is set at the edge after the registered trigger of p is
+high, whether or not p was already contained, and is cleared only by the
+recovery of p.
+
+Software can trigger containment too, by writing 1 to bit p of register
+``TRIGGER`` (see `Software trigger`_). Everything in this section holds for
+such a trigger as for ``port_contain[p]``.
 
 Timing:
 
 * ``port_block[p]`` rises at the edge after the one that first samples
-  ``port_contain[p]`` high (the bound is 4 cycles);
+  ``port_contain[p]`` high (the bound is 4 cycles). For a ``TRIGGER`` write
+  carried out at edge W it rises exactly at edge W + 1;
 * port s is contained, and ``port_block[s]`` rises, exactly 1 cycle after
   ``port_block[d]`` rises if a posted write from s to d is in flight in the
   cycle in which ``port_block[d]`` rises. This holds for every step of a
@@ -287,6 +296,47 @@ While port p is contained:
 * every logged posted write whose source or destination is contained is
   purged by its station (see `Purge`_).
 
+Software trigger
+~~~~~~~~~~~~~~~~
+
+A write to ``TRIGGER`` is carried out at one rising edge of ``clk`` (see
+`Register ring`_). At that edge the registered trigger of every port p
+whose write bit is 1 is loaded with 1, exactly as if ``port_contain[p]``
+were sampled high at that edge and low at the edges before and after it.
+The registered trigger of a port is the OR of its pin and its write bit, so
+the write and the pin are one trigger to the rest of the unit. From the
+next edge on, the contained set, ``port_block``, propagation to peer
+sources, the UR engine, the purge passes and ``TRIGGERED`` follow as
+described for the pin:
+
+* a port that is not contained is contained, and ``port_block[p]`` rises,
+  at the edge after the write (edge W + 1 for a write carried out at edge
+  W). ``TRIGGERED[p]`` is set at the same edge, and each propagation step
+  adds exactly one cycle from there;
+* a port that is already contained stays contained. ``TRIGGERED[p]`` is set
+  at edge W + 1 if it was clear. The contained set does not grow, so no
+  purge pass starts, and the drain time and the completion timeout still
+  count from the rise of ``port_block[p]`` that began the current
+  containment. A pending recovery is deferred, as the next item says;
+* a recovery of p that is pending does not take effect in the cycle that
+  follows edge W, because the registered trigger is high in it (see
+  `Recovery`_). The write does not cancel the recovery: ``RECOVERY_PENDING[p]``
+  stays set, and the recovery takes effect at the first later cycle in which
+  its conditions hold. ``TRIGGERED[p]`` is then cleared with it;
+* if a recovery of p takes effect in the cycle that ends at edge W, so that
+  ``port_block[p]`` falls at edge W, the recovery is carried out in full
+  (entry state cleared, ``RECOVERY_PENDING[p]`` and ``TRIGGERED[p]``
+  cleared), and the write contains p again: ``port_block[p]`` is low for
+  exactly one cycle and rises at edge W + 1, with ``TRIGGERED[p]`` set, as a
+  new containment. Its drain time and completion timeout count from that
+  rise, and the contained set grows, so purge passes follow;
+* a pin trigger and a write of the same port at the same edge are one
+  trigger. A write and a pin trigger of different ports at the same edge
+  contain both ports at edge W + 1, and each propagates from there.
+
+Writing 0 to a bit does nothing, and bits 31:16 are ignored. The write
+never clears ``TRIGGERED`` or a containment: only recovery does.
+
 UR engine
 ~~~~~~~~~
 
@@ -349,7 +399,8 @@ A write bit for a port that is not contained is ignored and counted in
 ``RECOVERY_IGNORED``. Otherwise p shows in ``RECOVERY_PENDING`` until all of
 these hold in one cycle, and then the recovery takes effect:
 
-* ``port_contain[p]`` is low (registered);
+* the registered trigger of p is low: ``port_contain[p]`` was sampled low,
+  and no ``TRIGGER`` write set bit p, at the edge that began the cycle;
 * no purge pass is running or waiting in any station;
 * no non-posted entry of destination p is recorded, and port p has no
   non-posted request outstanding as a source;
@@ -387,8 +438,30 @@ increment and decrement of     both take effect in the same cycle
 one pair counter
 release and UR engine on one   the engine takes the read port only on cycles
 bank read port                 the release does not use, or every other cycle
-recovery write and a new       the trigger wins: recovery waits while
-trigger of the same port       ``port_contain[p]`` is high
+recovery write and a new       the trigger wins: recovery waits while the
+trigger of the same port       registered trigger of p (pin or ``TRIGGER``
+                               write) is high
+``TRIGGER`` write and a port   ``TRIGGERED[p]`` is set if clear; the drain time
+already contained              and timeout keep counting from the rise that
+                               began the current containment, and a pending
+                               recovery is deferred (next rows)
+``TRIGGER`` write and a        recovery is held for the one cycle after the
+pending recovery of p          write, stays pending and takes effect later; this
+                               includes a write at the edge that begins the
+                               cycle in which the recovery would take effect
+``TRIGGER`` write at the edge  both take effect: p recovers at that edge and is
+at which ``port_block[p]``     contained again at the next one, as a new
+falls after a recovery         containment
+``TRIGGER`` write and a pin    one trigger
+trigger of p at one edge
+``TRIGGER`` write and a pin    both ports are contained at the next edge
+trigger of another port at
+one edge
+``TRIGGER`` write and a ring   ring accesses are carried out one at a time and
+read of ``CONTAINED`` or       at least 4 cycles apart, and the bits are set at
+``TRIGGERED``                  the edge after the write, so a read carried out
+                               after the write shows bit p set, unless p has
+                               been recovered since
 ring request while one is      answered at once with status ``BUSY``
 being served
 ============================== ================================================
@@ -416,7 +489,10 @@ bits    field         meaning
 
 A request frame whose ``node`` equals ``RING_NODE`` is taken off the ring
 and its slot goes out empty (``ring_out_valid`` low). The access is carried
-out in the ``clk`` domain. Its response, with the same ``node``, ``addr``
+out in the ``clk`` domain, at one rising edge of ``clk``: a write changes its
+register at that edge, and a read returns the value that its register holds
+just before that edge. The core carries out the next access at least 4
+cycles after the previous one. Its response, with the same ``node``, ``addr``
 and ``write``, ``resp`` set, the status and (for a read) the data, goes out
 in the first empty slot after the access completes, 5 to 7 ring cycles
 after the request when slots are free. All other frames pass unchanged. A
@@ -440,6 +516,7 @@ addr    name                 access fields
 0x04    ``DRAIN_CYCLES``     RW     [11:0] drain time, reset 64; values below 16 act as 16, reads return the value written
 0x05    ``CPL_TIMEOUT``      RW     [15:0] completion timeout in units of 256 cycles, reset 4096; 0 acts as 1, reads return the value written
 0x06    ``STATUS``           RO     [3:0] purge pass running or waiting, by station; [4] UR engine busy; [5] entries on hold; [6] completion queue not empty
+0x07    ``TRIGGER``          W      [15:0] write 1 to contain the port as its trigger does; reads return 0 with status 0
 0x08+k  ``REFUSED_k``        RO     [15:0] refused posted writes of station k
 0x0C+k  ``STALE_k``          RO     [15:0] stale releases of station k
 0x10    ``UR_COUNT``         RO     [15:0] UR completions sent
@@ -481,6 +558,12 @@ Core reset alone (``rst_n``)
   core and not yet carried out when the reset came is carried out after the
   reset ends, on the reset state. One that the core had already carried out
   is not repeated, and its response keeps the answer from before the reset.
+  An access that waits at the core when the reset ends is carried out at
+  the second edge after the synchronized reset releases (edge R + 2 for a
+  release at edge R), and no access is carried out earlier. A ``TRIGGER``
+  write carried out then, or later while the ports that it names are still
+  contained from the reset, sets their ``TRIGGERED`` bits at the next edge
+  and changes nothing else.
 
 Ring reset alone (``ring_rst_n``)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
diff --git a/rtl/dpc.sv b/rtl/dpc.sv
index 945048e..826c624 100644
--- a/rtl/dpc.sv
+++ b/rtl/dpc.sv
@@ -240,6 +240,7 @@ module dpc
   logic [31:0] acc_rdata;
   logic [1:0] acc_status;
   logic [15:0] recover_req;
+  logic [15:0] soft_trigger;
   logic [11:0] drain_cycles;
   logic [15:0] cpl_timeout;
 
@@ -538,6 +539,7 @@ module dpc
     .np_claim_valid    (ur_claim),
     .np_claim_src      (ur_claim_src),
     .recover_req       (recover_req),
+    .soft_trigger      (soft_trigger),
     .purge_busy        (purge_busy),
     .dest_np_any       (np_any),
     .requester_busy    (cpl_busy_src),
@@ -639,6 +641,7 @@ module dpc
     .acc_rdata        (acc_rdata),
     .acc_status       (acc_status),
     .recover_req      (recover_req),
+    .soft_trigger     (soft_trigger),
     .drain_cycles     (drain_cycles),
     .cpl_timeout      (cpl_timeout),
     .contained        (contained),
diff --git a/rtl/dpc_contain.sv b/rtl/dpc_contain.sv
index 422ab12..b97c098 100644
--- a/rtl/dpc_contain.sv
+++ b/rtl/dpc_contain.sv
@@ -6,6 +6,7 @@ module dpc_contain
   input  logic                  rst,
 
   input  logic [15:0]           port_contain,
+  input  logic [15:0]           soft_trigger,        // TRIGGER register write, one cycle
 
   // fold inputs
   input  logic [15:0][15:0]     nonzero,             // [source][destination]
@@ -48,7 +49,7 @@ module dpc_contain
     if (rst) begin
       trigger <= '0;
     end else begin
-      trigger <= port_contain;
+      trigger <= port_contain | soft_trigger;
     end
   end
 
diff --git a/rtl/dpc_regs.sv b/rtl/dpc_regs.sv
index a874d2c..0cfaa8a 100644
--- a/rtl/dpc_regs.sv
+++ b/rtl/dpc_regs.sv
@@ -15,6 +15,7 @@ module dpc_regs (
 
   // Controls
   output logic [15:0]   recover_req,
+  output logic [15:0]   soft_trigger,
   output logic [11:0]   drain_cycles,
   output logic [15:0]   cpl_timeout,
 
@@ -45,6 +46,7 @@ module dpc_regs (
   localparam logic [7:0] ADDR_DRAIN_CYCLES     = 8'h04;
   localparam logic [7:0] ADDR_CPL_TIMEOUT      = 8'h05;
   localparam logic [7:0] ADDR_STATUS           = 8'h06;
+  localparam logic [7:0] ADDR_TRIGGER          = 8'h07;
   localparam logic [7:0] ADDR_REFUSED          = 8'h08;  // 0x08 to 0x0B
   localparam logic [7:0] ADDR_STALE            = 8'h0C;  // 0x0C to 0x0F
   localparam logic [7:0] ADDR_UR_COUNT         = 8'h10;
@@ -87,6 +89,9 @@ module dpc_regs (
   assign recover_req = (write_access && acc_addr == ADDR_CONTAINED) ? acc_wdata[15:0] & contained : '0;
   assign ignored_bits = (write_access && acc_addr == ADDR_CONTAINED) ? acc_wdata[15:0] & ~contained : '0;
 
+  // SOFTWARE TRIGGER
+  assign soft_trigger = (write_access && acc_addr == ADDR_TRIGGER) ? acc_wdata[15:0] : '0;
+
   always_comb begin
     ignored_inc = '0;
     for (int p = 0; p < 16; p++) begin
@@ -152,7 +157,7 @@ module dpc_regs (
   end
 
   // READ AND STATUS
-  // A write answers with zero data, and only DRAIN_CYCLES, CPL_TIMEOUT and CONTAINED take writes.
+  // A write answers with zero data, and only DRAIN_CYCLES, CPL_TIMEOUT, CONTAINED and TRIGGER take writes.
   always_comb begin
     logic [31:0] read_value;
     logic        listed;
@@ -177,6 +182,7 @@ module dpc_regs (
         writable = 1'b1;
       end
       ADDR_STATUS: read_value[6:0] = {cpl_not_empty, hold_active, ur_busy, purge_busy};
+      ADDR_TRIGGER: writable = 1'b1;
       ADDR_UR_COUNT: read_value[15:0] = ur_count;
       ADDR_DISCARD_COUNT: read_value[15:0] = discard_count;
       ADDR_PURGE_COUNT: read_value[15:0] = purge_count;
diff --git a/tb/dpc_tb_model.svh b/tb/dpc_tb_model.svh
index f1fdd5e..f5b6565 100644
--- a/tb/dpc_tb_model.svh
+++ b/tb/dpc_tb_model.svh
@@ -77,6 +77,35 @@
   int last_purge [4];
   int purges_in_pass [4];
 
+  // SOFTWARE TRIGGER
+  // The bench does not see the edge at which a TRIGGER write is carried out. A written port that was not
+  // contained rises at the edge after it, so the first rise that nothing else explains fixes that edge.
+  logic [15:0] soft_history [8];
+  logic [15:0] soft_bits = '0;
+  bit soft_open = 1'b0;          // write under way, its edge not yet known
+  bit soft_lost = 1'b0;          // its ring access was cut by a ring reset
+  int soft_edge = -1;            // edge of the last write, once a rise has shown it
+  int soft_launch = 0;           // core edges before the unit took the frame
+  realtime soft_cross = 0.0;     // ring edge at which the request is raised to the core
+  int soft_first = -1;           // first core edge after it
+  int soft_deadline = 0;
+  int soft_resets = 0;
+  logic [15:0] soft_blocked = '0;
+  logic [15:0] soft_fell = '0;
+  int access_latency = 3;        // core edges from the first one after the raise to the access
+
+  // Pin change placed relative to the predicted edge of the next TRIGGER write. The node raises a request to
+  // the core one ring cycle after it takes the frame, and the access follows the raise by a fixed count of
+  // core edges, which the bench learns from every write whose edge a rise has shown.
+  bit steer_armed = 1'b0;
+  bit steer_pulse = 1'b0;
+  realtime steer_cross = 0.0;
+  int steer_first = -1;
+  int steer_offset = 0;
+  int steer_edge = -1;
+  logic [15:0] steer_set = '0;
+  logic [15:0] steer_clear = '0;
+
   // STATION MODELS
   request_t request_queue [4][$];
   request_t grant_queue [4][$];
@@ -600,9 +629,62 @@
   endfunction
 
 
+  // SOFTWARE TRIGGER WINDOW
+  function automatic void soft_start(logic [15:0] bits, realtime raised);
+    soft_finish();
+    soft_open = 1'b1;
+    soft_lost = 1'b0;
+    soft_bits = bits;
+    soft_edge = -1;
+    soft_launch = cyc;
+    soft_cross = raised;
+    soft_first = -1;
+    soft_resets = core_resets;
+    soft_blocked = '0;
+    soft_fell = '0;
+  endfunction
+
+  // Response seen, or a lost write past the time by which it is carried out or dropped. A written port that
+  // was never contained in the window was healthy at the write's edge and should have risen.
+  function automatic void soft_finish();
+    if (!soft_open) return;
+    soft_open = 1'b0;
+    if (soft_lost || core_resets != soft_resets) begin
+      triggered_may |= soft_bits & block_now;
+      return;
+    end
+    if ((soft_bits & ~soft_blocked) != 0)
+      fail($sformatf("TRIGGER write %h carried out, ports %h never contained", soft_bits, soft_bits & ~soft_blocked));
+    triggered_must |= soft_bits & block_now & ~soft_fell;
+    triggered_may |= soft_bits & block_now & soft_fell;
+  endfunction
+
+  function automatic void soft_track();
+    if (!soft_open) return;
+    soft_blocked |= block_now & soft_bits;
+    soft_fell |= block_prev & ~block_now & soft_bits;
+    triggered_may |= block_now & soft_bits;
+    if (soft_first < 0 && clk_edge_time > soft_cross) soft_first = now - 1;
+    if (soft_lost && now > soft_deadline) soft_finish();
+  endfunction
+
+  function automatic void steer_step();
+    if (steer_armed && steer_cross > 0.0 && steer_first < 0 && clk_edge_time > steer_cross) steer_first = now - 1;
+    if (steer_armed && steer_first >= 0 && now >= steer_first + access_latency + steer_offset) begin
+      trigger_level = (trigger_level | steer_set) & ~steer_clear;
+      steer_edge = now;
+      steer_armed = 1'b0;
+    end else if (steer_pulse && steer_edge >= 0 && now == steer_edge + 1) begin
+      trigger_level &= ~steer_set;
+      steer_pulse = 1'b0;
+    end
+  endfunction
+
   // CONTAINMENT CHECK
   function automatic void check_block();
-    logic [15:0] trigger_registered = contain_history[(now - 2) & 7];
+    logic [15:0] pin_registered = contain_history[(now - 2) & 7];
+    logic [15:0] soft_registered;
+    logic [15:0] trigger_registered;
     logic [15:0] yes [16];
     logic [15:0] maybe [16];
     int c = now - 1;
@@ -624,6 +706,25 @@
       foreach (purged_src[i])
         if (block_prev[purged_dst[i]]) maybe[purged_src[i]][purged_dst[i]] = 1'b1;
     end
+
+    // edge of a TRIGGER write
+    if (soft_open && now - 2 > soft_launch) begin
+      logic [15:0] shown = '0;
+      for (int s = 0; s < port_count; s++)
+        if (soft_bits[s] && !block_prev[s] && block_now[s] && !pin_registered[s] && ((yes[s] | maybe[s]) & block_prev) == 0)
+          shown[s] = 1'b1;
+      if (shown != 0) begin
+        soft_history[(now - 2) & 7] = soft_bits;
+        soft_edge = now - 2;
+        if (soft_first >= 0) access_latency = soft_edge - soft_first;
+        soft_open = 1'b0;
+        if (trace) $display("%0d TRIGGER write %h carried out at edge %0d, %0d edges after the raise", now, soft_bits, soft_edge,
+                            soft_edge - soft_first);
+      end
+    end
+    soft_registered = soft_history[(now - 2) & 7];
+    trigger_registered = pin_registered | soft_registered;
+
     for (int s = 0; s < port_count; s++) begin
       if (!block_prev[s]) begin
         bit must = trigger_registered[s] || (yes[s] & block_prev) != 0;
@@ -633,6 +734,8 @@
         if (block_now[s] && !may)
           fail($sformatf("port_block[%0d] raised with no trigger and no write in flight to a contained port", s));
         if (block_now[s] && trigger_registered[s]) triggered_must[s] = 1'b1;
+      end else if (soft_registered[s] && block_now[s]) begin
+        triggered_must[s] = 1'b1;
       end else if (trigger_registered[s]) begin
         triggered_may[s] = 1'b1;
       end
@@ -644,7 +747,8 @@
 
   function automatic void check_fall(int p);
     check(recovery_requested[p], $sformatf("port_block[%0d] fell with no recovery requested", p));
-    check(!contain_history[(now - 2) & 7][p], $sformatf("port_block[%0d] fell while its trigger was high", p));
+    check(!contain_history[(now - 2) & 7][p] && !soft_history[(now - 2) & 7][p],
+          $sformatf("port_block[%0d] fell while its trigger was high", p));
     check(now - last_purge_notice >= HOLD - 1,
           $sformatf("port_block[%0d] fell %0d cycles after a purge put an entry on hold", p, now - last_purge_notice));
     for (int d = 0; d < port_count; d++) begin
@@ -714,6 +818,7 @@
     block_prev = block_now;
     block_now = port_block;
     track_episodes();
+    soft_track();
 
     // completion ready
     case (cpl_mode)
@@ -724,8 +829,10 @@
     if (!cpl_ready) stall_cycles++;
 
     // trigger for this edge
+    steer_step();
     port_contain = trigger_level;
     contain_history[now & 7] = trigger_level;
+    soft_history[now & 7] = '0;
 
     if (in_reset) begin
       if (model_on) begin
diff --git a/tb/dpc_tb_pkg.sv b/tb/dpc_tb_pkg.sv
index b12bea1..0c22948 100644
--- a/tb/dpc_tb_pkg.sv
+++ b/tb/dpc_tb_pkg.sv
@@ -38,6 +38,7 @@ package dpc_tb_pkg;
   localparam logic [7:0] REG_DRAIN = 8'h04;
   localparam logic [7:0] REG_TIMEOUT = 8'h05;
   localparam logic [7:0] REG_STATUS = 8'h06;
+  localparam logic [7:0] REG_TRIGGER = 8'h07;
   localparam logic [7:0] REG_REFUSED = 8'h08;
   localparam logic [7:0] REG_STALE = 8'h0C;
   localparam logic [7:0] REG_UR_COUNT = 8'h10;
diff --git a/tb/dpc_tb_ring.svh b/tb/dpc_tb_ring.svh
index a6c5fe4..4636a11 100644
--- a/tb/dpc_tb_ring.svh
+++ b/tb/dpc_tb_ring.svh
@@ -2,6 +2,7 @@
   logic [47:0] ring_queue [$];
   bit ring_prev_valid = 1'b0;
   logic [47:0] ring_prev_frame = '0;
+  realtime ring_prev_cross = 0.0;      // ring edge at which a request in the previous slot is raised to the core
   bit ring_prev_reset = 1'b1;
   bit ring_was_reset = 1'b1;
   bit ring_outstanding = 1'b0;
@@ -28,11 +29,11 @@
   bit window_counter = 1'b0;
 
   function automatic bit address_listed(logic [7:0] addr);
-    return addr <= 8'h06 || (addr >= 8'h08 && addr <= 8'h1B);
+    return addr <= 8'h1B;
   endfunction
 
   function automatic bit address_writable(logic [7:0] addr);
-    return addr == REG_CONTAINED || addr == REG_DRAIN || addr == REG_TIMEOUT;
+    return addr == REG_CONTAINED || addr == REG_DRAIN || addr == REG_TIMEOUT || addr == REG_TRIGGER;
   endfunction
 
   function automatic int counter_of(logic [7:0] addr);
@@ -109,6 +110,7 @@
       end
       REG_DRAIN: drain_reg = data & 32'hFFF;
       REG_TIMEOUT: timeout_reg = data & 32'hFFFF;
+      REG_TRIGGER: soft_start(data[15:0], ring_prev_cross);
       default: ;
     endcase
   endfunction
@@ -139,6 +141,7 @@
           $sformatf("ring response %h does not match request %h", frame, ring_request_frame));
     check(frame[47:46] == expected, $sformatf("ring response %h status %0d, expected %0d", frame, frame[47:46], expected));
     if (write || expected != RING_OK) check(frame[31:0] == 32'h0, $sformatf("ring response %h carries data", frame));
+    if (write && addr == REG_TRIGGER) soft_finish();
     if (!write && expected == RING_OK && !ring_unchecked) begin
       if (window_counter) begin
         int value = frame[31:0];
@@ -171,6 +174,11 @@
       if (ring_outstanding) begin
         ring_outstanding = 1'b0;
         ring_lost = 1'b1;
+        // a lost access may still be carried out in the core
+        if (soft_open && ring_request_frame[44] && ring_request_frame[39:32] == REG_TRIGGER) begin
+          soft_lost = 1'b1;
+          soft_deadline = now + 64;
+        end
       end
       ring_was_reset = 1'b1;
     end else begin
@@ -222,10 +230,13 @@
     end
     if (ring_outstanding && drive_valid) ring_busy_slots++;
     ring_driven_request = drive_valid && !drive_frame[45] && drive_frame[43:40] == NODE && !in_reset;
+    if (ring_driven_request && steer_armed && steer_cross == 0.0 && drive_frame[44] && drive_frame[39:32] == REG_TRIGGER)
+      steer_cross = ring_edge_time + 2.0 * ring_period;
     ring_in_valid = drive_valid;
     ring_in_frame = drive_frame;
     ring_prev_valid = drive_valid;
     ring_prev_frame = drive_frame;
+    ring_prev_cross = ring_edge_time + 2.0 * ring_period;
     ring_prev_reset = in_reset;
   endtask
 
diff --git a/tb/dpc_tb_tests.svh b/tb/dpc_tb_tests.svh
index 3ff7dbf..009111f 100644
--- a/tb/dpc_tb_tests.svh
+++ b/tb/dpc_tb_tests.svh
@@ -41,7 +41,10 @@
       rise_time[p] = 0;
       stop_at[p] = 0;
     end
-    for (int i = 0; i < 8; i++) contain_history[i] = '0;
+    for (int i = 0; i < 8; i++) begin
+      contain_history[i] = '0;
+      soft_history[i] = '0;
+    end
   endfunction
 
   function automatic request_t make_request(int src, int dst, logic [1:0] kind, int release_delay);
@@ -1090,7 +1093,7 @@
 
     // bad addresses and read-only registers
     for (int a = 0; a < 12; a++) begin
-      logic [7:0] addr = a == 0 ? 8'h07 : a == 1 ? 8'h1C : a == 2 ? 8'hFF : 8'h1C + random_range(0, 8'hE3);
+      logic [7:0] addr = a == 0 ? 8'h87 : a == 1 ? 8'h1C : a == 2 ? 8'hFF : 8'h1C + random_range(0, 8'hE3);
       ring_access(addr, 1'b0, 0, status, value, lost);
       ring_access(addr, 1'b1, random32(), status, value, lost);
     end
@@ -1374,6 +1377,446 @@
     check(status_seen.exists(write_five) && status_seen[write_five] == RECORDED, "write from 5 to 1 not recorded");
   endtask
 
+  // SOFTWARE TRIGGER
+  task automatic trigger_write(logic [15:0] ports);
+    logic [31:0] noise = random32();
+    reg_write(REG_TRIGGER, {noise[31:16], ports});
+  endtask
+
+  // first rise or fall of port_block[p] at or after edge since, as an edge number, or -1
+  function automatic int rise_after(int p, int since);
+    for (int i = 0; i < episode_rise[p].size(); i++)
+      if (episode_rise[p][i] - 1 >= since) return episode_rise[p][i] - 1;
+    return -1;
+  endfunction
+
+  function automatic int fall_after(int p, int since);
+    for (int i = 0; i < episode_fall[p].size(); i++)
+      if (episode_fall[p][i] >= 0 && episode_fall[p][i] - 1 >= since) return episode_fall[p][i] - 1;
+    return -1;
+  endfunction
+
+  function automatic void steer(logic [15:0] set, logic [15:0] clear, bit pulse, int offset);
+    steer_set = set;
+    steer_clear = clear;
+    steer_pulse = pulse;
+    steer_offset = offset;
+    steer_cross = 0.0;
+    steer_first = -1;
+    steer_edge = -1;
+    steer_armed = 1'b1;
+  endfunction
+
+  // a pin change that never found its edge is dropped, and a held pin let go
+  function automatic void steer_finish();
+    if (!steer_armed) return;
+    steer_armed = 1'b0;
+    steer_pulse = 1'b0;
+    trigger_level &= ~steer_clear;
+  endfunction
+
+  task automatic pin_held_recovery(int p, int settle);
+    trigger_level[p] = 1'b1;
+    wait_block(16'h1 << p, 16'h1 << p, 8, "pin containment");
+    cycles(settle);
+    reg_write(REG_CONTAINED, 16'h1 << p);
+    cycles(6);
+  endtask
+
+  task automatic test_trigger();
+    int order [16];
+    int start;
+    logic [1:0] status;
+    logic [31:0] value;
+    bit lost;
+
+    // every port alone, read back, and recovered before or after the reads
+    ring_other_pct = 20;
+    for (int p = 0; p < port_count; p++) order[p] = p;
+    order.shuffle();
+    for (int i = 0; i < port_count; i++) begin
+      int p = order[i];
+      start = now;
+      trigger_write(16'h1 << p);
+      check(soft_edge > start && rise_after(p, start) == soft_edge + 1 && block_now == 16'h1 << p,
+            $sformatf("TRIGGER write of port %0d: edge %0d, rise at %0d, port_block %h", p, soft_edge, rise_after(p, start), block_now));
+      reg_expect(REG_CONTAINED, 16'h1 << p);
+      reg_expect(REG_TRIGGERED, 16'h1 << p);
+      // the data field of a read frame is ignored, so ones there must contain nothing
+      ring_access(REG_TRIGGER, 1'b0, 32'hFFFF_FFFF, status, value, lost);
+      check(!lost && status == RING_OK && value == 0, $sformatf("read of TRIGGER: status %0d, data %h", status, value));
+      if (i % 2 == 1) begin
+        reg_write(REG_CONTAINED, 16'h1 << p);
+        reg_expect(REG_CONTAINED, 32'h0);
+        reg_expect(REG_TRIGGERED, 32'h0);
+      end else begin
+        recover(16'h1 << p, 2000);
+      end
+    end
+
+    // zero bits do nothing, all bits act at one edge
+    trigger_write(16'h0);
+    cycles(10);
+    check(block_now == 16'h0, $sformatf("TRIGGER write of zero: port_block %h", block_now));
+    reg_expect(REG_TRIGGERED, 32'h0);
+    start = now;
+    trigger_write(16'hFFFF);
+    for (int p = 0; p < port_count; p++)
+      check(soft_edge > start && rise_after(p, start) == soft_edge + 1,
+            $sformatf("TRIGGER write of all ports: port %0d rose at %0d, write at %0d", p, rise_after(p, start), soft_edge));
+    reg_expect(REG_TRIGGERED, 32'hFFFF);
+    recover(16'hFFFF, 2000);
+    ring_other_pct = 0;
+
+    // mid-traffic: a chain of posted writes among eight ports, other traffic among the rest
+    begin
+      int chain [8];
+      int rise [8];
+      logic [15:0] members = '0;
+      order.shuffle();
+      for (int i = 0; i < 8; i++) begin
+        chain[i] = order[i];
+        members[order[i]] = 1'b1;
+      end
+      for (int i = 1; i < 8; i++) void'(send(chain[i], chain[i - 1], POSTED, -1));
+      wait_grants(200);
+      for (int k = 0; k < station_count; k++) traffic(k, 70, 30, ~members, ~members);
+      cycles(150);
+      start = now;
+      trigger_write(16'h1 << chain[0]);
+      cycles(12);
+      for (int i = 0; i < 8; i++) rise[i] = rise_after(chain[i], start);
+      check(soft_edge > start && rise[0] == soft_edge + 1,
+            $sformatf("chain head %0d rose at %0d, TRIGGER write at %0d", chain[0], rise[0], soft_edge));
+      for (int i = 1; i < 8; i++)
+        check(rise[i] == rise[i - 1] + 1, $sformatf("chain step %0d: port %0d rose at %0d, port %0d at %0d", i, chain[i], rise[i],
+                                                    chain[i - 1], rise[i - 1]));
+      check((block_now & ~members) == 0, $sformatf("ports outside the chain contained: %h", block_now & ~members));
+      traffic_off();
+      quiesce(3000);
+      recover(block_now, 3000);
+    end
+
+    // Ports already contained: TRIGGERED is set, no pass starts, and the drain time and timeout keep their
+    // start. Port 2 is contained by propagation, so its TRIGGERED bit is clear before the write.
+    begin
+      int d = 9;
+      int s = 2;
+      int unsigned reads [$];
+      int unsigned timed;
+      int unsigned live;
+      int unsigned probe;
+      int rise_d;
+      int rise_s;
+      int launch;
+      int sent;
+      int waited = 0;
+      reg_write(REG_DRAIN, 900);
+      reg_write(REG_TIMEOUT, 2);
+      cpl_mode = 1;
+      reads.push_back(send(0, d, NON_POSTED, -1));
+      reads.push_back(send(7, d, NON_POSTED, -1));
+      reads.push_back(send(15, d, NON_POSTED, -1));
+      timed = send(s, 13, NON_POSTED, -1);
+      void'(send(s, d, POSTED, -1));
+      live = send(5, 12, POSTED, -1);
+      for (int k = 0; k < station_count; k++) present_pct[k] = 100;
+      wait_grants(200);
+      cycles(4);
+      start = now;
+      trigger_level[d] = 1'b1;
+      cycles(3);
+      trigger_level[d] = 1'b0;
+      wait_block((16'h1 << d) | (16'h1 << s), (16'h1 << d) | (16'h1 << s), 10, "containment before the TRIGGER write");
+      rise_d = rise_after(d, start);
+      rise_s = rise_after(s, start);
+      check(rise_s == rise_d + 1, $sformatf("port %0d rose at %0d, its destination %0d at %0d", s, rise_s, d, rise_d));
+      cycles(420);
+      status_certain = 32'hF;
+      status_value = '0;
+      reg_read(REG_STATUS, value);
+      reg_expect(REG_TRIGGERED, 16'h1 << d);
+      launch = now;
+      trigger_write((16'h1 << d) | (16'h1 << s));
+      check(block_now == ((16'h1 << d) | (16'h1 << s)) && fall_after(d, launch) < 0 && fall_after(s, launch) < 0,
+            $sformatf("TRIGGER write of contained ports changed port_block to %h", block_now));
+
+      // a pass would keep this write waiting for 256 cycles
+      sent = now;
+      probe = send(5, 14, POSTED, -1);
+      wait_grants(60);
+      check(status_seen.exists(probe) && status_seen[probe] == RECORDED && grant_time[probe] - sent <= 12,
+            "posted write held after a TRIGGER write of contained ports");
+      reg_read(REG_STATUS, value);
+      status_certain = '0;
+      reg_expect(REG_TRIGGERED, (16'h1 << d) | (16'h1 << s));
+      reg_expect(REG_CONTAINED, (16'h1 << d) | (16'h1 << s));
+
+      // the UR completions and the discard notice come on the first containment's clock
+      while (!(outcome.exists(reads[0]) && outcome.exists(reads[1]) && outcome.exists(reads[2]) && outcome.exists(timed)) &&
+             waited < 1500) begin
+        cycles(1);
+        waited++;
+      end
+      foreach (reads[i])
+        check(outcome.exists(reads[i]) && outcome[reads[i]] == "U" && record_time[reads[i]] < launch + 900,
+              $sformatf("read %0d to port %0d: UR completion at %0d, drain restarted by the write at %0d or later", reads[i], d,
+                        record_time.exists(reads[i]) ? record_time[reads[i]] : -1, launch));
+      check(outcome.exists(timed) && outcome[timed] == "D" && record_time[timed] < launch + 512,
+            $sformatf("read from port %0d: discard notice at %0d, timeout restarted by the write at %0d or later", s,
+                      record_time.exists(timed) ? record_time[timed] : -1, launch));
+      $display("TRIGGER write of contained ports %0d cycles after the rise; UR completions from %0d, discard notice at %0d cycles",
+               launch - rise_d, record_time[reads[0]] - rise_d, record_time[timed] - rise_s);
+      release_at(live, now + 1);
+      release_at(probe, now + 2);
+      cpl_mode = 0;
+      quiesce(2000);
+      reg_write(REG_DRAIN, 64);
+      reg_write(REG_TIMEOUT, 4096);
+      recover(block_now, 3000);
+    end
+
+    // a pending recovery held by a queued UR completion outlives the write
+    begin
+      int r = 6;
+      int f = 11;
+      int q = 3;
+      void'(send(r, f, NON_POSTED, -1));
+      wait_grants(100);
+      cpl_mode = 2;
+      trigger_level[f] = 1'b1;
+      cycles(drain_effective() + 40);
+      trigger_level[f] = 1'b0;
+      trigger_level[r] = 1'b1;
+      cycles(6);
+      trigger_level[r] = 1'b0;
+      cycles(4);
+      reg_write(REG_CONTAINED, 16'h1 << r);
+      cycles(20);
+      reg_expect(REG_PENDING, 16'h1 << r);
+      start = now;
+      trigger_write((16'h1 << r) | (16'h1 << q));
+      check(soft_edge > start && rise_after(q, start) == soft_edge + 1, $sformatf("witness port %0d rose at %0d, write at %0d", q,
+                                                                                rise_after(q, start), soft_edge));
+      cycles(40);
+      check(block_now[r] && fall_after(r, start) < 0, "recovery took effect while its UR completion waited");
+      reg_expect(REG_PENDING, 16'h1 << r);
+      reg_expect(REG_TRIGGERED, (16'h1 << r) | (16'h1 << f) | (16'h1 << q));
+      cpl_mode = 1;
+      wait_block(16'h1 << r, 16'h0, 600, "deferred recovery");
+      reg_expect(REG_PENDING, 32'h0);
+      reg_read(REG_TRIGGERED, value);
+      check(!value[r], "TRIGGERED not cleared by the recovery");
+      cycles(50);
+      check(!block_now[r], "port contained again after its deferred recovery");
+      cpl_mode = 0;
+      quiesce(2000);
+      recover(block_now, 3000);
+    end
+
+    // The pin holds a recovery until the predicted edge of the write, so that without the write the recovery
+    // takes effect in the cycle that the write's edge begins. The zero write shows that baseline.
+    begin
+      int p = 4;
+      int drop;
+      int fall;
+      int rise;
+      bit hit = 1'b0;
+      pin_held_recovery(p, 12);
+      steer(16'h0, 16'h1 << p, 1'b0, 0);
+      trigger_write(16'h0);
+      cycles(8);
+      steer_finish();
+      drop = steer_edge;
+      check(drop >= 0 && fall_after(p, drop) == drop + 1, $sformatf("recovery with the pin low from edge %0d fell at %0d", drop,
+                                                                    fall_after(p, drop)));
+      for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
+        pin_held_recovery(p, 12);
+        steer(16'h0, 16'h1 << p, 1'b0, 0);
+        trigger_write(16'h1 << p);
+        cycles(8);
+        steer_finish();
+        drop = steer_edge;
+        fall = drop >= 0 ? fall_after(p, drop) : -1;
+        rise = fall >= 0 ? rise_after(p, fall) : -1;
+        hit = drop >= 0 && fall == drop + 2 && rise < 0;
+        $display("deferred recovery, attempt %0d: pin low from %0d, fall at %0d, rise at %0d, write at %0d", attempt, drop, fall,
+                 rise, soft_edge);
+        if (!hit) begin
+          check(drop < 0 || fall == drop + 1, $sformatf("recovery with the pin low from edge %0d fell at %0d", drop, fall));
+          if (rise < 0) access_latency--;
+          recover(block_now, 2000);
+        end
+      end
+      check(hit, $sformatf("no TRIGGER write met the edge that begins the recovery cycle; last pin low from %0d, fall at %0d", drop, fall));
+      reg_expect(REG_PENDING, 32'h0);
+      reg_expect(REG_TRIGGERED, 32'h0);
+      reg_expect(REG_CONTAINED, 32'h0);
+    end
+
+    // the write at the edge at which port_block falls: a new containment, with a pass in station 3
+    begin
+      int p = 9;
+      int drop;
+      int fall;
+      int rise;
+      bit hit = 1'b0;
+      int unsigned live = send(13, 10, POSTED, -1);
+      wait_grants(100);
+      for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
+        pin_held_recovery(p, SLOTS + 40);
+        steer(16'h0, 16'h1 << p, 1'b0, -1);
+        trigger_write(16'h1 << p);
+        cycles(8);
+        steer_finish();
+        drop = steer_edge;
+        fall = drop >= 0 ? fall_after(p, drop) : -1;
+        rise = fall >= 0 ? rise_after(p, fall) : -1;
+        hit = drop >= 0 && fall == drop + 1 && rise == drop + 2 && soft_edge == drop + 1;
+        $display("recovery and new containment, attempt %0d: pin low from %0d, fall at %0d, rise at %0d, write at %0d", attempt,
+                 drop, fall, rise, soft_edge);
+        if (hit) begin
+          status_certain = 32'h8;
+          status_value = 32'h8;
+          reg_read(REG_STATUS, value);
+          status_certain = '0;
+          reg_expect(REG_PENDING, 32'h0);
+          reg_expect(REG_TRIGGERED, 16'h1 << p);
+          reg_expect(REG_CONTAINED, 16'h1 << p);
+        end else begin
+          check(drop < 0 || fall == drop + 1 || (fall == drop + 2 && rise < 0),
+                $sformatf("recovery with the pin low from edge %0d fell at %0d", drop, fall));
+          if (rise < 0) access_latency--;
+        end
+        recover(block_now, 2000);
+      end
+      check(hit, $sformatf("no TRIGGER write met the edge at which port_block fell; last pin low from %0d, fall at %0d, rise at %0d",
+                           drop, fall, rise));
+      release_at(live, now + 1);
+      quiesce(2000);
+    end
+
+    // pin and write of one port at one edge, with a witness port in the write to show the edge
+    begin
+      int p = 14;
+      int q = 1;
+      bit hit = 1'b0;
+      for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
+        start = now;
+        steer(16'h1 << p, 16'h0, 1'b1, 0);
+        trigger_write((16'h1 << p) | (16'h1 << q));
+        cycles(6);
+        steer_finish();
+        hit = steer_edge >= 0 && soft_edge == steer_edge && rise_after(p, start) == steer_edge + 1 &&
+              rise_after(q, start) == steer_edge + 1;
+        $display("pin and write of one port, attempt %0d: pin at %0d, write at %0d", attempt, steer_edge, soft_edge);
+        if (hit) begin
+          reg_expect(REG_TRIGGERED, (16'h1 << p) | (16'h1 << q));
+          check(fall_after(p, start) < 0, "port fell after one trigger of pin and write");
+        end
+        recover(block_now, 2000);
+      end
+      check(hit, $sformatf("no TRIGGER write met a pin trigger of its port; last pin at %0d, write at %0d", steer_edge, soft_edge));
+    end
+
+    // write of one port and pin of another at one edge, each with a posted write in flight to it
+    begin
+      int p = 7;
+      int q = 10;
+      int s1 = 0;
+      int s2 = 12;
+      bit hit = 1'b0;
+      for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
+        void'(send(s1, p, POSTED, -1));
+        void'(send(s2, q, POSTED, -1));
+        wait_grants(100);
+        cycles(4);
+        start = now;
+        steer(16'h1 << q, 16'h0, 1'b1, 0);
+        trigger_write(16'h1 << p);
+        cycles(6);
+        steer_finish();
+        hit = steer_edge >= 0 && soft_edge == steer_edge && rise_after(p, start) == steer_edge + 1 &&
+              rise_after(q, start) == steer_edge + 1 && rise_after(s1, start) == steer_edge + 2 && rise_after(s2, start) == steer_edge + 2;
+        $display("write and pin of two ports, attempt %0d: pin at %0d, write at %0d, rises %0d %0d %0d %0d", attempt, steer_edge,
+                 soft_edge, rise_after(p, start), rise_after(q, start), rise_after(s1, start), rise_after(s2, start));
+        if (hit) reg_expect(REG_TRIGGERED, (16'h1 << p) | (16'h1 << q));
+        quiesce(2000);
+        recover(block_now, 3000);
+      end
+      check(hit, $sformatf("no TRIGGER write met a pin trigger of another port; last pin at %0d, write at %0d", steer_edge, soft_edge));
+    end
+
+    // a write that waits at the core through a core reset is carried out on the reset state
+    begin
+      logic [15:0] first = random32();
+      logic [15:0] second = random32();
+      int waited = 0;
+      #(clk_period * 0.3);
+      rst_n = 1'b0;
+      while (!core_was_reset) cycles(1);
+      ring_done = 1'b0;
+      ring_queue.push_back(ring_request(REG_TRIGGER, 1'b1, {16'hA5A5, first}, NODE));
+      while (!ring_outstanding) ring_cycles(1);
+      ring_cycles(3);
+      check(core_was_reset, "core reset ended before the TRIGGER write reached the core");
+      rst_n = 1'b1;
+      while (!ring_done && waited < 200) begin
+        ring_cycles(1);
+        waited++;
+      end
+      check(ring_done && ring_status == RING_OK, "TRIGGER write waiting through a core reset not answered");
+      check(block_now == 16'hFFFF, "port left contained by the reset changed by a TRIGGER write");
+      reg_expect(REG_TRIGGERED, first);
+      reg_expect(REG_CONTAINED, 32'hFFFF);
+      reg_expect(REG_PENDING, 32'h0);
+      trigger_write(second);
+      reg_expect(REG_TRIGGERED, first | second);
+      status_certain = 32'h7F;
+      status_value = '0;
+      reg_read(REG_STATUS, value);
+      status_certain = '0;
+      recover(16'hFFFF, 3000);
+      reg_expect(REG_TRIGGERED, 32'h0);
+    end
+
+    // a write in the first ring cycle after a ring reset, then writes cut by one
+    begin
+      int p = random_range(0, 15);
+      int waited = 0;
+      int carried = 0;
+      ring_reset(6, ring_period * 0.4);
+      start = now;
+      ring_queue.push_back(ring_request(REG_TRIGGER, 1'b1, 16'h1 << p, NODE));
+      while (ring_was_reset) ring_cycles(1);
+      ring_done = 1'b0;
+      while (!ring_done && waited < 100) begin
+        ring_cycles(1);
+        waited++;
+      end
+      check(ring_done && ring_status == RING_OK && soft_edge > start && rise_after(p, start) == soft_edge + 1,
+            $sformatf("TRIGGER write after the ring reset: port %0d rose at %0d, write at %0d", p, rise_after(p, start), soft_edge));
+      recover(16'h1 << p, 2000);
+      for (int offset = 0; offset < 8; offset++) begin
+        p = random_range(0, 15);
+        start = now;
+        ring_queue.push_back(ring_request(REG_TRIGGER, 1'b1, 16'h1 << p, NODE));
+        ring_cycles(1 + offset);
+        ring_reset(4, ring_period * 0.3);
+        while (ring_was_reset) ring_cycles(1);
+        cycles(80);
+        if (block_now[p]) begin
+          carried++;
+          check(soft_edge > start && rise_after(p, start) == soft_edge + 1,
+                $sformatf("TRIGGER write cut by a ring reset: port %0d rose at %0d, write at %0d", p, rise_after(p, start), soft_edge));
+          recover(16'h1 << p, 2000);
+        end
+        check(block_now == 16'h0, $sformatf("port_block %h after a TRIGGER write cut by a ring reset", block_now));
+      end
+      $display("TRIGGER writes cut by a ring reset: %0d of 8 carried out", carried);
+    end
+  endtask
+
   // RANDOM
   task automatic test_random();
     int phases = 14;
@@ -1405,9 +1848,14 @@
           bit lost;
           ring_access(random_range(0, 8'h1F), 1'b0, 0, status, value, lost);
           reg_write(REG_CONTAINED, {16'h0, block_now & ~trigger_level & ~recovery_requested});
+          if (chance(50)) trigger_write((16'h1 << random_range(0, 15)) | (chance(30) ? 16'h1 << random_range(0, 15) : 16'h0));
         end
         6: if (phase > phases / 2) core_reset(random_range(4, 12), clk_period * 0.3);
         7: ring_reset(random_range(4, 8), ring_period * 0.2);
+        8: begin
+          trigger_write((16'h1 << random_range(0, 15)) | (chance(30) ? 16'h1 << random_range(0, 15) : 16'h0));
+          cycles(random_range(5, 300));
+        end
         default: cycles(50);
       endcase
       if (chance(50)) reg_write(REG_CONTAINED, {16'h0, block_now & ~trigger_level & ~recovery_requested});
@@ -1440,7 +1888,36 @@
       end
     join_none
     power_on();
-    case (test_name)
+    // A run may name several tests, separated by commas. Each later test starts from both resets, with every
+    // port recovered, after the checks at the end of the one before.
+    begin
+      string names [$];
+      int start = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == ",") begin
+          names.push_back(test_name.substr(start, i - 1));
+          start = i + 1;
+        end
+      end
+      foreach (names[n]) begin
+        if (n > 0) begin
+          final_check();
+          defaults();
+          core_reset(4, 0.3);
+          ring_reset(4, 0.3);
+          while (!core_sync[1] || !ring_sync[1]) cycles(1);
+          cycles(4);
+          recover(16'hFFFF, 2000);
+        end
+        run_test(names[n]);
+      end
+    end
+    final_check();
+    finish();
+  end
+
+  task automatic run_test(string name);
+    case (name)
       "workload": test_workload();
       "contain": test_contain();
       "ur": test_ur();
@@ -1452,8 +1929,7 @@
       "reset_min": test_reset_min();
       "deadlock": test_deadlock();
       "random": test_random();
-      default: fail($sformatf("unknown test %s", test_name));
+      "trigger": test_trigger();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-    final_check();
-    finish();
-  end
+  endtask
