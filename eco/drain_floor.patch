diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -42,10 +42,12 @@
 -----
 
 All ports are synchronous to ``clk`` except the ring and reset ports.
-Every input is registered inside the unit before any logic, except the
-ring frame, which passes one register stage from ``ring_in_*`` to
-``ring_out_*``. Every output comes straight from a register, except that the
-reset gates the ready and valid outputs (see `Resets`_).
+Every functional input reaches its first register through a small cone of
+logic, timed within its port budget, and the ring frame passes one register
+stage from ``ring_in_*`` to ``ring_out_*``. The resets enter through their
+synchronizers. Every output comes straight from a register, except that
+the reset gates the ready and valid outputs and ``port_block`` (see
+`Resets`_).
 
 Station links (west edge, one set per station k = 0 to 3)
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
@@ -87,7 +89,7 @@
 ``cpl_valid``        out   1     completion record valid
 ``cpl_desc``         out   64    completion record
 ``cpl_ready``        in    1     switch takes the record at this edge
-``clk``              in    1     core clock, 900 MHz
+``clk``              in    1     core clock, 1.0 GHz
 ``rst_n``            in    1     core reset, active low
 ==================== ===== ===== ================================================
 
@@ -191,8 +193,9 @@
 
 For a non-posted request refused with ``UNSUPPORTED`` or ``MALFORMED``, the
 station returns the UR completion itself, since it holds the header. A
-refused posted write is dropped by the station. The unit counts the refused
-posted writes and the malformed requests of each station.
+refused posted write is dropped by the station. For each station the unit
+counts the posted writes refused with ``UNSUPPORTED`` (a malformed posted
+write counts only as malformed) and the malformed requests.
 
 Normal operation
 ----------------
@@ -208,13 +211,20 @@
 ``cpl_valid``/``cpl_ready``, with the roles reversed for completions.
 
 Every request taken gets exactly one grant on ``st{k}_grant_*``, in the
-order the requests were taken, at the earliest 2 cycles after the transfer.
-``st{k}_grant_valid`` is high for one cycle per grant and has no ready. A
-request is decided in this order:
+order the requests were taken. ``st{k}_grant_valid`` is high for one cycle
+per grant and has no ready. The grant is presented 2 cycles after the edge
+that begins the first cycle in which the request is the oldest of its
+station without a grant and is decided by rules 1 to 3 or let go by rule 4
+below. That is at the earliest 2 cycles after the transfer and 1 cycle
+after the station's previous grant. A request is decided in this order:
 
 1. malformed: ``MALFORMED``;
 2. its source or destination port is contained now, or was contained at any
-   time since the request was taken: ``UNSUPPORTED``;
+   time since the request was taken: ``UNSUPPORTED``. This holds when
+   ``port_block`` of either port is sampled high at any edge from the one
+   at which the request is taken to the one before its grant. A port that
+   becomes contained in the cycle before the grant does not refuse the
+   request;
 3. non-posted, and its destination already has ``E - POSTED_RESERVE``
    non-posted entries in use, or has no free entry: ``RETRY``;
 4. otherwise it waits until its destination has a free entry, its bank is
@@ -248,8 +258,8 @@
 station's malformed requests.
 
 A station sustains one release per cycle. A release and the UR engine
-meet on the read port of a bank only while the engine is working; they then
-take the port in turn.
+meet on the read port of a bank only in cycles in which the engine reads
+that bank; they then take the port in turn.
 
 Each entry is freed exactly once, and each pair counter decremented exactly
 once for each write, whatever the order in which releases, purges, UR claims
@@ -340,9 +350,16 @@
 UR engine
 ~~~~~~~~~
 
-The drain time of a destination d is ``DRAIN`` cycles (register
-``DRAIN_CYCLES``, reset value 64) from the rise of ``port_block[d]``. After
-it, the engine serves every recorded non-posted entry of d, including
+The drain time of a destination d is ``DRAIN`` cycles from the rise of
+``port_block[d]``, where ``DRAIN`` is the value of register
+``DRAIN_CYCLES`` (reset value 64), or 32 when that value is below 32. The
+crossbar of a switch at 1.0 GHz needs up to 28 cycles after ``port_block[d]``
+rises before it stops forwarding the requests that it holds for port d, so
+no smaller drain time is allowed. A write to ``DRAIN_CYCLES`` applies at
+once, also to drain times that are running: a destination whose drain time
+has run for at least the new ``DRAIN`` cycles is drained in the next cycle.
+Software must not lower the register while a port is contained. After
+the drain time, the engine serves every recorded non-posted entry of d, including
 entries recorded after the containment began. For each, it frees the entry
 (which goes on hold, see `Hold`_) and sends a UR completion on ``cpl_*``.
 The completion is sent whatever the state of its requester port: a blocked
@@ -353,31 +370,68 @@
 (register ``CPL_TIMEOUT``, reset value 4096). After it, the engine frees every non-posted entry whose
 source is s and whose destination is not contained, puts it on hold and
 sends a discard notice for it on ``cpl_*``. No UR completion is sent for
-these, since the requester has timed out the request itself.
+these, since the requester has timed out the request itself. The unit
+compares each running timeout with the register at a tick every 256
+cycles, so a write to ``CPL_TIMEOUT`` applies from the next tick, also to
+timeouts that are running. A timeout that has already run the new value
+ends at that tick, up to 256 cycles after the write, and one that has ended
+stays ended while s is contained.
+
+The engine works on one destination at a time, in a walk. A walk takes
+the non-posted entries that the destination holds, of every source, reads
+them from the bank one per cycle, and claims and sends those that it
+serves. The engine has work in these destinations, and takes them in port
+order, starting after the one that it walked last:
+
+* a contained destination whose drain time has passed and that holds a
+  non-posted entry;
+* while a source whose timeout has ended still has a non-posted entry
+  recorded anywhere, every destination that is not contained and holds a
+  non-posted entry. These are walked again and again until that source's
+  last entry is freed, also while the entry waits out the drain time of a
+  contained destination.
+
+``STATUS[4]`` is high while a walk runs or some destination has work. A
+claim or a free is seen in this choice up to 3 cycles late, so a
+destination can be walked once more, sending nothing, just after its last
+entry is freed.
 
 The engine sends at most one record per cycle. With ``cpl_ready`` high and
-no release waiting for the bank, it sends one record per cycle, also right
-after a stalled completion link frees up: the queue then holds
-``CPL_DEPTH`` records whose entries are already freed. It reads a bank only on
-cycles that a release does not need, or on alternate cycles when both wait.
+no release waiting for the bank, a walk of k non-posted entries takes
+k + 7 cycles. It sends one record per cycle while it serves one
+destination, also right after a stalled completion link frees up (the
+queue then holds ``CPL_DEPTH`` records whose entries are already freed),
+and takes up to 7 cycles without a record to move to the next destination
+that already has work. A walk that serves nothing still takes its
+k + 7 cycles. The engine reads a bank only on cycles that a release does
+not need, or on alternate cycles when both wait.
+
 Drain bound: while ``cpl_ready`` is high, every non-posted entry of a
-contained destination is served within ``DRAIN + 4 * n + 64`` cycles of
-``port_block[d]`` rising, where n is the number of non-posted entries that
-the engine serves in that time across all destinations.
+contained destination d is taken on ``cpl_*`` within
+``DRAIN + 4 * n + 8 * m + 64`` cycles of ``port_block[d]`` rising. Here m
+is the number of walks that the engine makes in that time, counting a
+destination again at each walk, and n the number of non-posted entries
+that those walks read, served or not. The discard notices of a source are
+taken within ``4 * n + 8 * m + 64`` cycles of the end of its timeout, with
+n and m counted in the same way. Since a timeout makes the engine walk
+every destination that is not contained, one pass over them can read
+15 * (``E - POSTED_RESERVE``) entries.
 
 Purge
 ~~~~~
 
 When the contained set grows, each station that holds a live log record
 runs a purge pass. A pass begins with the station pausing its log appends:
-posted writes wait in the request pipeline (rule 4 above), while
-non-posted requests, refusals and releases go on. The pass starts one cycle
-after the last append has been written, then reads all 256 log slots, one
-per cycle. A live record whose source or destination is contained at the
+posted writes wait in the request pipeline (rule 4 above), and the
+requests taken after them by the same station wait behind them, since
+grants keep their order. Releases and the other requests go on. The pass
+starts one cycle after the last append has been written, then reads all
+256 log slots, one per cycle. A live record whose source or destination is contained at the
 moment its slot is checked is purged: its entry is freed and put on hold,
 its pair counter is decremented, its log slot is freed and
-``st{k}_purge_valid`` is raised for one cycle with its handle. Appends
-resume after the pass. If the contained set grows during a pass, another
+``st{k}_purge_valid`` is raised for one cycle with its handle. The entry is
+freed at the edge at which ``st{k}_purge_valid`` rises. Appends resume
+after the pass. If the contained set grows during a pass, another
 full pass follows at once. A pass takes 256 cycles from its first read to
 its last.
 
@@ -387,9 +441,10 @@
 An entry freed by anything other than its own release (a purge, a UR
 claim, a completion timeout, a recovery) is held for at least
 ``HOLD_CYCLES`` cycles before it can be recorded again. A release that
-arrives for a held entry is stale. The hold lasts until ``HOLD_CYCLES``
-cycles have passed since the last entry was put on hold and no discard
-notice waits in the completion queue; then all held entries are free.
+arrives for a held entry is stale. The hold lasts until no discard notice
+waits in the completion queue and ``HOLD_CYCLES`` cycles have passed since
+the last entry was put on hold and since the last discard notice was taken
+on ``cpl_*``. Then all held entries are free.
 
 Recovery
 --------
@@ -401,9 +456,11 @@
 
 * the registered trigger of p is low: ``port_contain[p]`` was sampled low,
   and no ``TRIGGER`` write set bit p, at the edge that began the cycle;
-* no purge pass is running or waiting in any station;
+* no purge pass is running or waiting in any station, and the contained
+  set did not grow at the edge that began the cycle;
 * no non-posted entry of destination p is recorded, and port p has no
-  non-posted request outstanding as a source;
+  non-posted request outstanding as a source. A free that ends the last of
+  these is seen one cycle after the free;
 * no UR completion or discard notice with requester port p is in the UR
   engine or the completion queue;
 * no entry of any destination is on hold.
@@ -446,9 +503,11 @@
                                began the current containment, and a pending
                                recovery is deferred (next rows)
 ``TRIGGER`` write and a        recovery is held for the one cycle after the
-pending recovery of p          write, stays pending and takes effect later; this
-                               includes a write at the edge that begins the
-                               cycle in which the recovery would take effect
+pending recovery of p          write (and the next, when the write also
+                               contains another port), stays pending and takes
+                               effect later; this includes a write at the edge
+                               that begins the cycle in which the recovery
+                               would take effect
 ``TRIGGER`` write at the edge  both take effect: p recovers at that edge and is
 at which ``port_block[p]``     contained again at the next one, as a new
 falls after a recovery         containment
@@ -496,8 +555,9 @@
 and ``write``, ``resp`` set, the status and (for a read) the data, goes out
 in the first empty slot after the access completes, 5 to 7 ring cycles
 after the request when slots are free. All other frames pass unchanged. A
-request for this node that arrives while one is being served is answered
-in its own slot with status ``BUSY`` and is not carried out. Write
+request is served until its response has gone out, and a request for this
+node that arrives while one is being served is answered in its own slot
+with status ``BUSY`` and is not carried out. Write
 responses, bad-address and ``BUSY`` responses carry data 0.
 
 Registers
@@ -513,22 +573,24 @@
 0x01    ``CONTAINED``        RO/W1C [15:0] contained set; write 1 to request recovery
 0x02    ``RECOVERY_PENDING`` RO     [15:0] recovery requested and not yet taken effect
 0x03    ``TRIGGERED``        RO     [15:0] contained by its own trigger, until recovered
-0x04    ``DRAIN_CYCLES``     RW     [11:0] drain time, reset 64; values below 16 act as 16, reads return the value written
+0x04    ``DRAIN_CYCLES``     RW     [11:0] drain time, reset 64; values below 32 act as 32, reads return the value written
 0x05    ``CPL_TIMEOUT``      RW     [15:0] completion timeout in units of 256 cycles, reset 4096; 0 acts as 1, reads return the value written
-0x06    ``STATUS``           RO     [3:0] purge pass running or waiting, by station; [4] UR engine busy; [5] entries on hold; [6] completion queue not empty
+0x06    ``STATUS``           RO     [3:0] purge pass running or waiting, by station; [4] UR engine working (a walk runs or a destination has work); [5] entries on hold; [6] completion queue not empty
 0x07    ``TRIGGER``          W      [15:0] write 1 to contain the port as its trigger does; reads return 0 with status 0
-0x08+k  ``REFUSED_k``        RO     [15:0] refused posted writes of station k
+0x08+k  ``REFUSED_k``        RO     [15:0] posted writes of station k refused with ``UNSUPPORTED``
 0x0C+k  ``STALE_k``          RO     [15:0] stale releases of station k
-0x10    ``UR_COUNT``         RO     [15:0] UR completions sent
-0x11    ``DISCARD_COUNT``    RO     [15:0] discard notices sent
+0x10    ``UR_COUNT``         RO     [15:0] UR completions queued
+0x11    ``DISCARD_COUNT``    RO     [15:0] discard notices queued
 0x12    ``PURGE_COUNT``      RO     [15:0] purge notices sent, all stations
 0x13    ``RECOVERY_IGNORED`` RO     [15:0] recovery write bits for ports not contained
-0x14+k  ``PURGE_SEQ_k``      RO     [19:0] log sequence number of station k's last purged record
+0x14+k  ``PURGE_SEQ_k``      RO     [19:0] log sequence number of station k's last purged record, reset 0
 0x18+k  ``MALFORMED_k``      RO     [15:0] malformed requests and releases of station k
 ======= ==================== ====== =================================================
 
-Counters saturate at 0xFFFF and are cleared only by the core reset. Each
-station numbers its log appends from 0, modulo 2^20.
+Counters saturate at 0xFFFF and are cleared only by the core reset.
+``UR_COUNT`` and ``DISCARD_COUNT`` count a record at the edge after the
+engine puts it into the completion queue, whether or not ``cpl_*`` has
+taken it. Each station numbers its log appends from 0, modulo 2^20.
 
 Resets
 ------
@@ -554,6 +616,10 @@
 * ``port_block`` is all ones from the edge at which the synchronized reset
   asserts. After reset every port is contained, with no trigger recorded,
   until software recovers it. Every entry, counter and log slot is free.
+* A trigger pin sampled at or before the edge at which the synchronized
+  reset releases is ignored. One still high at a later edge is a trigger of
+  a contained port: its ``TRIGGERED`` bit is set at the edge after, and its
+  recovery waits while the pin stays high.
 * Registers take their reset values. A ring access that was crossing to the
   core and not yet carried out when the reset came is carried out after the
   reset ends, on the reset state. One that the core had already carried out
@@ -569,7 +635,8 @@
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
 * ``ring_out_valid`` is low while the ring is in reset, and frames arriving
-  then are dropped.
+  then are dropped, also a frame sampled at the edge at which the
+  synchronized reset releases.
 * The core runs on. Containment, entries and registers are kept.
 * A ring access that was crossing when the reset came may or may not be
   carried out in the core. No response is sent for it. After the reset, the
@@ -607,7 +674,7 @@
   purge notice or the record on ``cpl_*`` that named it. The unit takes a
   presented release within 6 cycles and applies it within 6 cycles after
   that, so every such release meets the hold of ``HOLD_CYCLES``.
-* Within ``DRAIN_CYCLES - 16`` cycles of ``port_block[p]`` rising, the
+* Within ``DRAIN - 16`` cycles of ``port_block[p]`` rising, the
   switch forwards nothing more that arrives from port p's link, and every
   release for an entry of destination p has been taken by the unit. A
   completion from p whose release cannot be taken by then is discarded,
diff -ru a/rtl/dpc_regs.sv b/rtl/dpc_regs.sv
--- a/rtl/dpc_regs.sv
+++ b/rtl/dpc_regs.sv
@@ -114,8 +114,9 @@
     end
   end
 
-  // Small values are raised here so that the timers never see a drain below 16 or a timeout of 0.
-  assign drain_cycles = (drain_setting < 12'd16) ? 12'd16 : drain_setting;
+  // Small values are raised here so that the timers never see a drain below 32 or a timeout of 0. The crossbar
+  // of a 1.0 GHz switch needs up to 28 cycles to stop forwarding a blocked port's queued requests.
+  assign drain_cycles = (drain_setting < 12'd32) ? 12'd32 : drain_setting;
   assign cpl_timeout = (timeout_setting == 16'd0) ? 16'd1 : timeout_setting;
 
   // EVENT COUNTERS
