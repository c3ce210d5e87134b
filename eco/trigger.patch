diff --git a/doc/interface.rst b/doc/interface.rst
index 40197d3..5ace002 100644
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
@@ -265,10 +266,15 @@ writes from s in flight: the pair counter (s, d) is nonzero, or a posted
 write from s to d was recorded in the cycle in which d became contained.
 ``port_block`` shows the contained set directly from its register.
 
+Software can trigger containment too, by writing 1 to bit p of register
+``TRIGGER`` (see `Software trigger`_). Everything in this section holds for
+such a trigger as for ``port_contain[p]``.
+
 Timing:
 
 * ``port_block[p]`` rises at the edge after the one that first samples
-  ``port_contain[p]`` high (the bound is 4 cycles);
+  ``port_contain[p]`` high (the bound is 4 cycles). For a ``TRIGGER`` write
+  carried out at edge W it rises exactly at edge W + 1;
 * port s is contained, and ``port_block[s]`` rises, exactly 1 cycle after
   ``port_block[d]`` rises if a posted write from s to d is in flight in the
   cycle in which ``port_block[d]`` rises. This holds for every step of a
@@ -287,6 +293,47 @@ While port p is contained:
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
 
@@ -349,7 +396,8 @@ A write bit for a port that is not contained is ignored and counted in
 ``RECOVERY_IGNORED``. Otherwise p shows in ``RECOVERY_PENDING`` until all of
 these hold in one cycle, and then the recovery takes effect:
 
-* ``port_contain[p]`` is low (registered);
+* the registered trigger of p is low: ``port_contain[p]`` was sampled low,
+  and no ``TRIGGER`` write set bit p, at the edge that began the cycle;
 * no purge pass is running or waiting in any station;
 * no non-posted entry of destination p is recorded, and port p has no
   non-posted request outstanding as a source;
@@ -389,6 +437,27 @@ release and UR engine on one   the engine takes the read port only on cycles
 bank read port                 the release does not use, or every other cycle
 recovery write and a new       the trigger wins: recovery waits while
 trigger of the same port       ``port_contain[p]`` is high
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
@@ -416,7 +485,10 @@ bits    field         meaning
 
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
@@ -440,6 +512,7 @@ addr    name                 access fields
 0x04    ``DRAIN_CYCLES``     RW     [11:0] drain time, reset 64; values below 16 act as 16, reads return the value written
 0x05    ``CPL_TIMEOUT``      RW     [15:0] completion timeout in units of 256 cycles, reset 4096; 0 acts as 1, reads return the value written
 0x06    ``STATUS``           RO     [3:0] purge pass running or waiting, by station; [4] UR engine busy; [5] entries on hold; [6] completion queue not empty
+0x07    ``TRIGGER``          W      [15:0] write 1 to contain the port as its trigger does; reads return 0 with status 0
 0x08+k  ``REFUSED_k``        RO     [15:0] refused posted writes of station k
 0x0C+k  ``STALE_k``          RO     [15:0] stale releases of station k
 0x10    ``UR_COUNT``         RO     [15:0] UR completions sent
@@ -481,6 +554,12 @@ Core reset alone (``rst_n``)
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
