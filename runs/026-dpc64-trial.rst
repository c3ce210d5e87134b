026: release 2.0, synthesis and placement trial at 64 entries
=============================================================

The RTL of 1.4.1 with ``ENTRIES_PER_DEST`` = 64 (``dpc64/entries64.patch``)
was synthesized at 1,000 ps and placed on the outline that 52% starting
utilization gives it, through the tree, repair and global routing of the
stages of 1.4 (``make dpc64-grt``, 8 threads, in the work tree of the
commits up to a5e2dc2). The figures of the plan of 2.0 come from here.

================================== ================ ================
figure                             1.3 / 1.4        2.0 trial
================================== ================ ================
synthesized cells (registers)      68,551 (10,342)  81,223 (11,769)
synthesized area, macros in        12,428.4 um²     13,917.6 um²
die                                130.464 x 194.4  137.808 x 205.2
setup at SS after repair, placed   +57.4 ps         +48.8 ps
setup at SS after the tree repair  +26.2 ps         +43.6 ps
setup at SS after global routing   +7.1 ps (1.4)    +35.3 ps
hold at FF after global routing    +6.1 ps (1.4)    +5.8 ps
global routing overflow            0                0
standard cells after the tree      77,138 (1.4)     91,767
spare islands, reach               59, 16.0 um      66, 16.2 um
================================== ================ ================

The first placement used the pins that the floorplan's pin placer chose.
``scripts/check_pins.py`` refused it against the floorplan of 1.0::

  FAIL east edge: order differs from position 2 (cpl_desc[0] against cpl_desc[5])
  FAIL south edge: order differs from position 5 (ring_clk against scan_mode)

The completion descriptors and the scan controls are placed by region
only, so the placer orders them by the netlist's connections. The stage
``2_pins`` (``flow/dpc64_pins.tcl``) now scales the pins of 1.0 to the new
edges, and the second placement passed the check (746 pins, the same edges
and order). Its setup after global routing rose from +12.7 ps to +35.3 ps
at SS, since the station links now sit in their bands as in 1.x.

The global router warns that 11% of the die asks for more than detailed
routing can fill, up to 142% at (76.4, 70.7) um, the west side of the
southern bank pair, with no gcell edge short of tracks.

The worst setup slack into the logic that the entry count deepens, with
wires estimated from placement (``make dpc64-deep-paths``)::

  group          registers   slack ps  levels  worst endpoint          (40 entries: slack)
  free_lists         3328       15.2      21  g_dest[6].u_freelist.next_entry[0]     (+61.3)
  ur_engine           660       75.6      22  u_ur.candidate_ok                      (+77.4)
  pair_counters      1936       29.2      23  u_counters.g_source[6].g_dest[15].count[5] (+70.9)
  containment         401      102.0      17  u_contain.grew                         (+68.2)

``make equivalence-dpc64-placed`` proved the RTL of 2.0 equal to its
synthesis and that netlist equal to the placed netlist without its free
spares (50 s). Not run here: detailed routing, sign-off and the bench of
2.0.

Two more trials followed the review of the plan (R20-9 and the clock).
With the pins scaled about the core, the pin check passed with its new
track, band and window checks, but the tree stage ended with 99.6 ps of
skew at SS: two quadrant taps were early together (214.5 and 215.5 ps
against 233.6 and 286.3 ps), and the balancing rule of 1.4, which delays
the earliest tap only while that narrows the spread, stopped at once.
With ``TREE_BALANCE=latest`` it added 8 delay buffers and the taps ended
between 275.4 and 284.0 ps; the placed tree has 34.8 ps of skew at SS.
That last trial, which run 027 routed, gave:

===================================== ================
figure                                last trial
===================================== ================
setup at SS after repair, placed      +60.6 ps
setup at SS after the tree, repaired  -6.7 / +15.6 ps
setup at SS at global routing,        -94.5 / +10.9 ps
before / after repair
hold at FF after global routing       +7.6 ps
standard cells after the tree         92,276
spare islands, reach                  68, 16.6 um
===================================== ================
