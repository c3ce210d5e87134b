005: first routed layout and first full sign-off
================================================

The netlist of 71,184 cells (40 entries, before the release fix of run 003)
went through the planned clock tree, global and detailed routing, fill, the
ECO stage on sign-off's own parasitics and the GDS merge. Flow figures:

========================================== ========= ======== ========= ========
stage (flow estimates, ps)                 SS setup  SS hold  FF setup  FF hold
========================================== ========= ======== ========= ========
placed                                     +63.4     +30.3    +323.2    +10.1
after the tree and repair                  +45.3     +31.6    +287.7    +20.0
global route, after repair                 +61.4     +38.1    +283.0    +19.7
ECO on sign-off's parasitics               +91.2     +43.7    +310.4    +18.0
========================================== ========= ======== ========= ========

Global route had no overflow (25.4% of tracks used), and detailed routing
ended with 0 violations. The first detailed route left 2,893 violations at
the register files' pin edges, where the router's M4 patches ran into the
macros' M4 supply rails 0.024 um away. A 0.3 um M5 blockage along those
edges took them to 0. The sign-off slack run on the filled layout gave
+96.2 ps setup and +13.1 ps hold (slack 36 of 36, electrical 13 of 13).

Clock tree at SS on sign-off's parasitics (``scripts/clock_tree.tcl``):

================ ====== ================ =========
group            sinks  insertion (ps)   skew (ps)
================ ====== ================ =========
all sinks        10,269 236.6 to 280.2   43.6
registers, free  5,693  246.1 to 271.9   25.8
registers, gated 4,556  236.6 to 279.4   42.8
macros           20     259.6 to 280.2   20.6
================ ====== ================ =========

The check fails as it should with its skew limit lowered to 20 ps. LVT clock
cells gave 366 ps of insertion, so the tree uses SLVT clock cells (1.8% of
cells are SLVT).

The full sign-off run was stopped after 45 minutes, while DRC read a GDS
streamed at the wrong unit. These lines of it matter:

::

  FAIL  structure    5 of 6 items passed, 57 s
          fail unread_input: 32 unread inputs not listed under [[allow]] what = "unread_input": st0_req_desc[56], ...
  FAIL  crossings    1 of 2 items passed, 185 s
          fail unlisted/func: 8396 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to u_rst_ring.stage1
          (ring_clk), rst_n (asynchronous) to u_xbar.ur_had_port[7] (clk), u_ring.cross_ack (clk) to u_ring.u_ack_sync.meta ...
  PASS  equiv        6 of 6 items passed, 279 s
  PASS  slack        36 of 36 items passed, 648 s
  PASS  coverage     3 of 3 items passed, 710 s
  PASS  rtl          7 of 7 items passed, 909 s
  PASS  clocks       16 of 16 items passed, 1909 s

A second run of ``ir`` and ``lvs`` on a GDS streamed again:

::

  PASS  lvs          7 of 7 items passed, 132 s
  FAIL  ir           0 of 2 items passed, 691 s
          fail drop/VDD: 5.7994 % (at most 3), 40.6 mV at g_bank[2].u_bank.u_macro (78.484, 123.408)
          fail drop/VSS: 5.7923 % (at most 3), 40.5 mV at g_bank[2].u_bank.u_macro (78.484, 123.024)

Fixes that followed: the reserved descriptor bits are listed as unread
inputs; the crossings are listed, and the reset synchronizer keeps its
border in synthesis, because merged into its readers the scan bypass let
the raw reset pin reach 8,335 flops; the GDS merge reads the kit's GDS at
its own unit. The IR drop, fed at the edge points as the specification
requires, is about twice the limit; the grid is being reworked (run 006).
DRC, gatesim, mutants, goals and faults were not reached in this run.

The project's own equivalence check ended undecided on this and every
later 40-entry netlist (no relation between the registers found, also with
the reset named and in settled mode), while it proved the 64-entry netlist
of run 001 in 43 s. Sign-off's equiv and rtl checks above passed on the
routed 40-entry netlist. The step is listed as open in
``signoff/pending``.
