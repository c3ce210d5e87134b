diff -ru a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -340,9 +340,16 @@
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
@@ -513,7 +520,7 @@
 0x01    ``CONTAINED``        RO/W1C [15:0] contained set; write 1 to request recovery
 0x02    ``RECOVERY_PENDING`` RO     [15:0] recovery requested and not yet taken effect
 0x03    ``TRIGGERED``        RO     [15:0] contained by its own trigger, until recovered
-0x04    ``DRAIN_CYCLES``     RW     [11:0] drain time, reset 64; values below 16 act as 16, reads return the value written
+0x04    ``DRAIN_CYCLES``     RW     [11:0] drain time, reset 64; values below 32 act as 32, reads return the value written
 0x05    ``CPL_TIMEOUT``      RW     [15:0] completion timeout in units of 256 cycles, reset 4096; 0 acts as 1, reads return the value written
 0x06    ``STATUS``           RO     [3:0] purge pass running or waiting, by station; [4] UR engine busy; [5] entries on hold; [6] completion queue not empty
 0x07    ``TRIGGER``          W      [15:0] write 1 to contain the port as its trigger does; reads return 0 with status 0
@@ -607,7 +614,7 @@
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
