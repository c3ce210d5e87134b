020: release 1.3 at 1.0 GHz
===========================

The first layout of release 1.3, from the flow of commit f813093 in the work
tree: the RTL of 1.1 synthesized with ``clk`` at 1000 ps, laid out by the
stages of 1.2 in ``build/dpc_grade`` with a recovery margin of 20 ps, then
``signoff run signoff/dpc_grade.toml -j 4 --record`` (47 min, 13.2 GB
peak). It met every target, so no second attempt was made.

Where the time was
------------------

``make grade-path-classes`` on the final layout of 1.2 with its sign-off
parasitics, timed at 1000 ps::

  CLASS port endpoints 14 wns_ps -61.50 tns_ps -366.07
  CLASS sram_read endpoints 608 wns_ps -68.74 tns_ps -12973.83
  CLASS sram_input endpoints 16 wns_ps -22.38 tns_ps -97.48
  CLASS containment endpoints 161 wns_ps -53.74 tns_ps -3717.28
  CLASS station endpoints 464 wns_ps -56.44 tns_ps -6414.28
  CLASS other:g_dest[*].u_freelist endpoints 766 wns_ps -68.69 tns_ps -14169.30
  CLASS other:u_ur endpoints 2 wns_ps -33.39 tns_ps -63.65
  path classes: 2031 failing endpoints in 7 classes, worst -68.74 ps

At 1111 ps the same report finds no failing end and a worst slack of
+42.26 ps, as sign-off does. The worst paths carry 880 to 1,000 ps of cell
delay over 11 to 29 cells and 14 to 31 ps of wire; none holds a macro, and
the capture clock comes 34 to 67 ps before the launch clock on them. The
plan (``doc/plan.rst``, Release 1.3) gives the causes and the fix: synthesis
at 1000 ps, repair free to use SLVT, and a smaller recovery margin.

Flow
----

Setup and hold at SS and FF as each stage reports them (ps; placement with
ideal clocks, the rest propagated)::

  stage                          SS setup   FF hold
  synthesis estimate (1000 ps)   -2         (none)
  placement repair (6_repair)    +57.4      -14.5 (hold waits for the tree)
  tree, repaired (7_cts)         +34.2      +5.3
  global route, repaired         -0.2       +6.1
  sign-off slack run, 10_fill    +13.7      +5.9
  final, sign-off (run 020)      +12.0      +5.9

The final stage found setup above its 20 ps margin only off the critical
paths (flow's timing on sign-off's SPEF: +19.3 before, +19.5 after), needed
no hold repair (worst +5.3 ps there), and routed 8,611 touched nets with no
violation left.

Sign-off
--------

SIGNOFF PASS, 29 checks, goals 8 of 8 (``build/signoff/grade_full``)::

  figure                        1.2 (run 017)     1.3 (run 020)    target for 1.3
  period_ns of clk              1.111             1.000            at most 1.000
  setup slack, SS func          +42.3 ps          +12.0 ps         at least 0
  setup slack, TT / FF          +209.2 / +298.2   +148.7 / +192.4
  hold slack, FF func           +7.6 ps           +5.9 ps          at least 0
  hold slack, FF shift          +8.0 ps           +6.5 ps          at least 0
  power_mw                      65.90             71.61            at most 74.0
  placed standard cells         76,712            75,780           at most 80,000
  cell_area_um2                 10,151.8          10,149.9         at most 10,800
  SLVT share                    1.1%              3.0%             at most 32%
  clock insertion at SS         229.6-288.9 ps    234.6-280.0 ps   at most 350 ps
  clock skew at SS              59.3 ps           45.4 ps          at most 80 ps
  IR drop (estimate)            1.96%             2.20%            at most 3%
  wire capacitance              120.0 pF          117.3 pF

DRC 0, router violations 0, LVS passes (metal and vias traced to the cells'
pins), frozen ports, pins, pin order and outline against the final layout
of 1.2 pass. The bench at 1.000 ns: request and release rate 100% per
station, purge pass 256 cycles, coverage 99.26% of lines and 98.94% of
branches, mutants 93.3% (control 85%).

Worst ends: setup, ``st1_req_desc[3]`` to
``g_station[1].u_station.req_refuse[1]`` (+12.0 ps, a port path whose budget
is fixed in absolute time); hold at FF, ``ring_in_frame[35]`` to
``u_ring.cross_addr[3]`` (+5.9 ps). ``make grade-path-classes`` on the final
layout::

  path classes: 0 failing endpoints in 0 classes, worst 12.04 ps

Cells and power by class (``scripts/cell_classes.py`` with ``--power`` on
the run's ``power/instances.tsv``, mW; the macros' stated 16.0 mW come on
top)::

  class                              1.2 cells   1.3 cells   1.2 power   1.3 power
  registers                            10,349      10,342      11.794      13.183
  other synthesized cells              57,224      55,635       3.475       3.836
  cones rebuilt by setup repair         1,208       1,618       0.099       0.180
  setup buffers                         3,907       4,018       1.430       1.398
  design-rule buffers                      27          21       0.018       0.008
  hold buffers                          1,946       2,232       0.407       0.470
  clock tree buffers and inverters        576         679       5.990       7.078
  clock gates                              44          44       0.071       0.077
  port buffers                            679         671       0.604       0.695
  scan_en tree                            735         503       0.001       0.001
  tie cells                                17          17       0.000       0.000
  SRAM macros, Liberty                     12          12      26.011      28.682
  all, with the stated 16.0 mW                                 65.899      71.608

  by threshold voltage          cells   power   leakage (TT)
  1.2 LVT                      75,823  17.689   0.091
  1.2 SLVT                        845   6.128   0.026
  1.3 LVT                      73,493  19.148   0.088
  1.3 SLVT                      2,243   7.700   0.045

Own checks on the layout of 1.3 (``make`` targets in the work tree, after
the run)::

  === grade-check-floorplan passed
  === grade-check-floorplan-tree passed
  === grade-check-straps passed
  === grade-check-vt passed (SLVT 3.0%)
  === grade-tech-check passed
  === grade-scan-flush passed
  === grade-xcheck passed
  === grade-check-place passed
  === grade-exceptions passed
  === equivalence-grade passed (RTL 30 s, layout 3 s, both EQUIVALENT)
  === grade-early passed
  === grade-check-clock passed (insertion 234.6 to 280.0 ps, skew 45.4 ps at SS, 37.2 ps at FF)
  === grade-port-hold passed (a report: every input group reported, worst stN_rel_desc +11.3 ps without OCV)
  === views-grade passed (model comparison passed; SS minimum_period 979.4 ps)

``grade-port-hold`` was started after ``make grade-design`` had written
``build/grade/design.json`` again with the same content. Its newer date
made the slack run and the final stage run again before the report; the
final DEF came out byte-identical (sha256 8f25b6a6). Since commit 48a196f
the slack run waits for the design description without depending on its
date.

Pictures: ``runs/020-routed.png`` (routed, as ``017-routed.png``) and
``runs/020-placed.png`` (cells in grey, the twelve macros labelled, clock
nets and their drivers in green and magenta, routing layers and supplies
hidden), both from ``make grade-pictures``.

Not run here: sign-off with ``--release`` on this layout, and the four
configurations from one clean checkout; ``make signoff`` does both.
