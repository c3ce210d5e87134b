015: release 1.2, first layout
==============================

The first layout of release 1.2 in ``build/dpc_recovery`` from the
synthesis of the 1.1 RTL (``make recovery`` in the work tree; commit
32acd33 holds these stages, committed during the run): shared tie cells, the scan chains stitched again along the
clock leaves after the tree of 1.0, the delay cells HB1xp67 to HB4xp67 free
for hold repair, no extra SRAM hold margin before extraction, and area and
power recovery on sign-off's parasitics. Before the delay cells were freed,
the same stages gave 78,613 placed cells at fill with 4,005 hold buffers
(2,535 BUFx2, 1,468 BUFx4, 2 BUFx3). In a trial on the same tree with the
delay cells free and 1.0's SRAM margin, the tree stage's hold repair placed
1,331 cells where it had placed 2,880; in the layout of this run, without
that margin, it placed 1,382.

Stage lines::

  TIE cells kept 19, removed 533, loads within 10.0 um
  SCAN old links removed, with 10 buffers that served only them
  SCAN chain 0 length 1462 / leaf changes 67 (chains 0 to 6: 61 to 72 changes in 1,461 or 1,462 links)
  SCAN chain 7 length 113 / leaf changes 7

Sign-off's slack run on the filled layout gave setup +70.5 ps and hold
+8.1 ps (read from its log, which a later run overwrote), so the final
stage needed no hold repair; recovery with 35 ps kept resized 3,922 cells.
The final layout (``scripts/cell_classes.py``, on the final DEF that a
rebuild later overwrote; the rebuild, kept, has 76,649 cells and
10,209.8 um²)::

  placed standard cells   76,807 (target at most 77,000)
  cell area               10,218.9 um2 (target at most 10,300)
  hold buffers             2,263 (1.1: 5,761), 346 of them on scan inputs (2,585)
  tie cells                   17 (552)
  clock tree cells           896 (745)
  scan flush               passed on the final netlist, 8 chains

Equivalence from the 1.1 RTL to this final netlist was proved (layout link
in mode strict, 6 s).

The power run (``--only power,slack``) gave 67.554 mW, over the target of
66.0 and above 1.1's 67.431. It overlapped a rebuild of the final stage,
which the equivalence target set off when the final script changed, so its
figures (setup +31.3 ps, hold +5.0 ps, power) are indicative only. Its
split, by instance name in a script of the moment that is not in the
project, was clear enough to act on::

  clock tree buffers and inverters   896 cells   7.816 mW (1.1: 745, 6.755)
  hold buffers                      2263         0.430    (5761,  0.972)
  other logic                                    3.575    (3.823 by the same split)

The tree builder made 888 buffers where it had made 738 for 1.0: the
placement of the 1.1 netlist put 2,786 sinks on the north-west tap (1,908 in
1.0), and its leaves hold about 20 registers, some far fewer. The next run
fills the leaves up to 64 registers within 60 um.
