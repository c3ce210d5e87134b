006: grid rework and the first complete sign-off run
====================================================

The layout of run 005 dropped 5.80% on VDD with the supply fed only at the
strap ends on the edges. After the synthesis change of that run (68,360
cells), the old grid read 6.38%. The drop map peaked at ``g_bank[2]`` in
the middle of the die, so the current has to cross half the die sideways.
Trials with a one-minute copy of the IR analysis on the routed database
(6.37% against sign-off's 6.38% on the old grid) ranked the changes:

================================================================ ============
grid                                                             VDD drop
================================================================ ============
old grid                                                         6.37%
M6, M7 0.544 um every 4.608 um, M5 0.504 um every 2.688 um       3.96%
the same with M6 denser in the middle band                       3.72%
M6 and M7 both banded (chosen; 29.7% and 29.9% of tracks)        3.61%
M5 0.984 um every 2.688 um (73% of M5, not routable)             3.30%
M6 and M7 at 35% of tracks (over the 30% limit)                  3.41%
================================================================ ============

With M6 and M7 at their 30% share, more M5 gives less and less. Fed along
the whole length of M7, only 0.4% is left below M7, so the drop is set by
the sideways path from the edges. Reaching 3% needs another strap layer
(M4) under the share limits, which is the next step.

The full sign-off run on this layout (``signoff run signoff/dpc.toml
--record``, 36 min) gave SIGNOFF FAIL: 25 checks passed, and crossings, ir
and drc failed. Excerpts:

::

  PASS  gatesim      24 of 24 items passed, 880 s
  PASS  lvs          7 of 7 items passed, 371 s
  PASS  slack        36 of 36 items passed, 451 s
  PASS  mutants      2 of 2 items passed, 1175 s
  FAIL  crossings    3 of 6 items passed, 132 s
          fail unlisted/func: 8385 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
          u_ring.u_ack_sync.sync (ring_clk), rst_n (asynchronous) to u_xbar.ur_had_port[7] (clk)
          fail reset/rst_n: rst_n to u_rst_core.stage1: stage 1 of 2 (u_rst_core.stage1) must feed one
          flip-flop of its own clock and nothing else, and feeds u_rst_core.stage2, u_rst_core.stage2_outputs
  FAIL  drc          3 of 4 items passed, 996 s
          fail rule/V0.M1.AUX.3: 4 of 'V0 must exactly be the same width as M1 along the direction
          perpendicular to the M1 length' at (67.80, 110.83) in dpc, (10.81, 31.45) in dpc ...
  FAIL  ir           0 of 2 items passed, 1013 s
          fail drop/VDD: 3.6861 % (at most 3), 25.8 mV at g_bank[2].u_bank.u_macro (78.052, 123.408)
          fail drop/VSS: 3.6066 % (at most 3), 25.2 mV at g_bank[2].u_bank.u_macro (78.052, 123.024)

Figures of this run:

=============================== ===========================================
figure                          value
=============================== ===========================================
synthesized cells               68,360
placed cells                    87,896
cell area, utilization          11,234 um², 63.0%
setup slack SS / TT / FF        +61.8 / +213 / +295 ps, TNS 0
hold slack SS / TT / FF         +40.3 / +25.7 / +18.0 ps
clock insertion, skew at SS     268.6 to 312.8 ps, 44.1 ps (own script)
clock insertion, skew at FF     172.7 to 202.9 ps, 30.2 ps
strap share M6 / M7             29.7% / 29.9%
router violations               0
power (workload run)            93.9 mW
=============================== ===========================================

What follows from the misses:

* crossings: the output copy of the reset synchronizer's second stage,
  added in run 003, makes the first stage feed two flops, which the
  synchronizer rule forbids; the copy must load from the second stage or
  go. The search still sees the raw reset pins reach the flops through
  the scan bypass, although the synchronizer now keeps its border.
* drc: 4 V0.M1.AUX.3 markers inside the cell rows, in the 56 of 280
  windows that the deck checked; the supply grid has no V0, so they come
  from signal routing.
* ir: as above.

Not checked here: DRC in the other 224 windows.
