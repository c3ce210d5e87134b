Release 1.1: the free lists' clock-gate enables take the purge term of a live log record only.
A never-written log slot read by a purge pass gave every free list's enable an unknown destination,
which the four-state reset check of the routed netlist refused. The function is unchanged.

diff --git a/rtl/dpc_station.sv b/rtl/dpc_station.sv
index 39e92a5..283f74c 100644
--- a/rtl/dpc_station.sv
+++ b/rtl/dpc_station.sv
@@ -66,7 +66,7 @@ module dpc_station
   output logic [7:0]            free_slot,
 
   // purge claim
-  output logic                  purge_active,       // a log record is checked this cycle
+  output logic                  purge_active,       // a live log record is checked this cycle
   output logic                  purge_claim,
   output logic [3:0]            purge_src,
   output logic [3:0]            purge_dst,
@@ -418,7 +418,7 @@ module dpc_station
     end
   end
 
-  assign log_enable = rst | write_req | (|any_release_active) | purge_active;
+  // The enable is assigned with the purge pass below.
 
   dpc_clock_gate u_log_gate (
     .clk     (clk),
@@ -486,7 +486,11 @@ module dpc_station
   assign check_record = log_record_t'(log_rdata);
   assign check_slot = check_slots[2];
   assign check_hit = contained[check_record.src] | contained[check_record.dst];
-  assign purge_active = check_valid[2];
+  // The free lists' clock gates open for a checked record only if it is live, as only a live record can be
+  // claimed. A slot that was never written reads an unknown destination, which would otherwise reach every
+  // free list's clock-gate enable. The log's own gate opens for every check, as before.
+  assign purge_active = check_valid[2] & check_live;
+  assign log_enable = rst | write_req | (|any_release_active) | check_valid[2];
   assign check_purge = check_valid[2] & check_live & check_hit;
 
   assign purge_claim = check_purge;
