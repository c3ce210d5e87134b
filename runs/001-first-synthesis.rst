001: first synthesis and placement at 64 entries
================================================

The RTL at full size with ``ENTRIES_PER_DEST`` = 64 went through synthesis,
floorplan, grid, scan swap, global placement, scan stitching, repair and a
clock tree trial (``make place cts-trial`` at 8 threads).

================================= =================================
figure                            value
================================= =================================
synthesized cells                 85,665 (11,825 registers)
cell area                         10,501 um² without macros
core                              135.2 x 203.0 um at 51.9%
placed cells after repair         93,446 (no tap, fill or decap)
utilization after repair          58.0%
setup WNS at SS, ideal clocks     +89.9 ps, TNS 0
hold WNS, SS / FF                 +30.5 / +10.0 ps
global placement overflow         0.0997
scan chains                       7 of 1,672 to 1,673 flops on ``clk``, 1 of 113 on ``ring_clk``
================================= =================================

The clock tree trial on the placed netlist (DR-11), insertion at SS:

================ ====== ================ =========
group            sinks  insertion (ps)   skew (ps)
================ ====== ================ =========
all registers    11,710 249.3 to 278.5   29.2
free branches    6,002  249.3 to 268.5   19.2
gated branches   5,708  252.7 to 278.5   25.8
macro clock pins 20     264.4 to 279.2   14.8
================ ====== ================ =========

After the tree, setup at SS was -10.3 ps, at the enable pins of two
freelist clock gates: the enable came from the hold expiry, which the UR
engine decides late in the cycle, against the gate's earlier clock. Hold
was -13.5 ps at SS and -17.8 ps at FF before any repair after the tree.

Decisions:

* The cell area is about twice the plan's 7,500 um², so the core is sized
  from the synthesis figure, not from the plan.
* The count is far above 50,000, so the entry count is set from a second
  synthesis (run 002).
* The clock-gate enables are taken from registers only (run 003).
