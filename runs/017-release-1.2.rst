017: release 1.2 signed off
===========================

The layout of ``make recovery`` from the flow of commit 801bafb: the stages
of run 016, with ``scan_en`` given the whole functional period in the flow's
own mode (``constraints/dpc_recovery.sdc``) and every pin copied from the
floorplan of 1.0 (``flow/copy_pins.tcl``). A first full run on the layout
without the pin copy failed the frozen check: the pin placer had moved 178
pins and changed the order of three for the netlist of 1.1. That run was
stopped, and the pins now equal those of the 1.0 floorplan (the PINS
sections of both DEFs are identical).

Stage lines::

  PINS copied 746 of 746 from build/dpc/2_floorplan.def
  TIE cells kept 17, removed 535, loads within 10.0 um
  SCAN old links removed, with 6 buffers that served only them
  SCAN chain 0 to 6: 1,461 or 1,462 registers, 45 to 69 leaf changes; chain 7: 113 registers, 5 changes
  tree: 570 buffers created, no delay buffer ahead of the taps
  signoff slack run on 10_fill: setup_slack_ns=0.089422 hold_slack_ns=0.007497
  TIMING recovered ss setup wns 35.8 (router's timing on sign-off's parasitics)
  FINAL hold repair not needed: worst hold 5.9 ps
  ECO nets touched: 9411
  ROUTE violations left: 0

Sign-off, ``signoff run signoff/dpc_recovery.toml -j 4 --record`` in the
work tree, 38 minutes (excerpt)::

  PASS  frozen       4 of 4 items passed, 251 s
  PASS  slack        36 of 36 items passed, 537 s
  PASS  power        4 of 4 items passed, 1373 s
  PASS  ir           2 of 2 items passed, 1787 s
  PASS  drc          3 of 3 items passed, 1952 s
  PASS  mutants      2 of 2 items passed, 2285 s
  PASS  goals        7 of 7 items passed, 0 s
  figures: cell_area_um2=10152 power_mw=65.899 period_ns=1.111 setup_slack_ns=0.042262 hold_slack_ns=0.007577
  SIGNOFF PASS dpc-recovery: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its memory peaked at 16.1 GB in samples every 10 s over its last 20
minutes (the first 18 minutes were not sampled). The figures are recorded
in ``runs/signoff.csv`` under ``dpc-recovery``.

Targets of release 1.2 (``doc/plan.rst``)::

  figure                        1.1 (run 012)   1.2 (this run)   target
  placed standard cells         80,995          76,712           at most 77,000
  cell_area_um2                 10,631.7        10,151.8         at most 10,300
  power_mw                      67.43           65.90            at most 66.0
  setup slack at SS             +49.0 ps        +42.3 ps         at least +20 ps
  hold slack (worst, FF)        +4.3 ps         +7.6 ps          at least 0
  clock insertion at SS         230.7-291.1     229.6-288.9 ps   at most 350 ps
  clock skew at SS              60.4 ps         59.3 ps          at most 80 ps

Setup +209.2 ps at TT and +298.2 at FF; hold +15.2 ps at TT and +22.5 at
SS; in mode shift hold +8.0 ps at FF. IR drop 1.96% (estimate), SLVT 1.1%,
DRC 0, router violations 0, coverage 99.26% of lines and 98.94% of
branches, mutants 90% (control 85%), as in 1.1.

Cells and power by class (``scripts/cell_classes.py`` with ``--power`` on
this run's ``power/instances.tsv``; power in mW, the macros' stated 16.0 mW
come on top)::

  class                              1.1 cells   1.2 cells   1.1 power   1.2 power
  registers                            10,349      10,349      11.656      11.794
  other synthesized cells              57,286      57,224       3.793       3.475
  cones rebuilt by setup repair         1,003       1,208       0.114       0.099
  setup buffers                         3,571       3,907       1.337       1.430
  design-rule buffers                      27          27       0.022       0.018
  hold buffers                          5,761       1,946       0.972       0.407
    on scan inputs                      2,585         214
    at SRAM inputs                      2,389         921
  clock tree buffers and inverters        745         576       6.755       5.990
  clock gates                              44          44       0.076       0.071
  port buffers                            710         679       0.686       0.604
  scan_en tree                            721         735       0.002       0.001
  tie cells                               552          17       0.000       0.000
  other (1.1: the ECO's cells)            226           0       0.024       0.000
  SRAM macros, Liberty                     12          12      25.995      26.011
  all, with the stated 16.0 mW                                 67.431      65.899

Own checks on the layout of 1.2 (``make`` targets at four threads; the
floorplan checks read the placed and the tree databases, the strap check
the grid, the rest the final layout; ``rec-check-clock``, ``rec-port-hold``
and ``rec-exceptions`` ran at two threads after the others, with their
logs kept)::

  === rec-check-floorplan passed
  === rec-check-floorplan-tree passed
  === rec-check-straps passed
  === rec-check-vt passed
  === rec-tech-check passed
  === rec-scan-flush passed
  === rec-xcheck passed
  === equivalence-recovery passed
  === check-frozen-layouts passed
  === check-frozen-layouts-selftest passed
  === rec-check-clock passed (insertion 229.6 to 288.9 ps, skew 59.3 ps at SS, 41.6 ps at FF)
  === rec-port-hold passed (a report: every input group reported)
  === rec-exceptions passed
  === views-recovery passed (model comparison passed; compare_views.py 1.1 / 1.2: same 746 pins and arcs)

Hold at the input ports (``make rec-port-hold``, on this run's parasitics
and its effective constraints of mode func at FF, without the on-chip
variation, so about 8 ps above sign-off's figures): every group meets hold,
by 15.5 ps or more there::

  PORT ring_in_frame    ports  48 worst ring_in_frame[32] to u_ring.cross_addr[0] slack 15.5 ps: arrival 76.2 (input 48.2, hold cells 0) required 60.7
  PORT stN_rel_desc     ports 160 worst st3_rel_desc[28]  to ...rel_slot[0][28]    slack 19.1 ps: arrival 216.4 (input 153.5, hold cells 0) required 197.3
  PORT stN_req_desc     ports 256 worst st3_req_desc[0]   to ...req_slot[1][0]     slack 19.5 ps: arrival 211.6 (input 153.3, hold cells 1, 17.4 ps) required 192.1
  PORT port_contain     ports  16 worst port_contain[2]   to u_contain.trigger[2]  slack 31.9 ps

 The station inputs get their margin from the port
buffer, the logic ahead of the register and its wire, against a capture
clock that arrives up to about 30 ps after the reference register of the
port budgets (the required times less 8 ps of uncertainty and the hold
time); only
``st3_req_desc[0]``'s worst path has a hold cell (17.4 ps). Sign-off's worst
hold end at FF is still an input port: ``ring_in_frame[32]`` to
``u_ring.cross_addr[0]`` at +7.6 ps; ``g_dest[2].u_freelist.np_count[5]``
is the worst at TT and in mode shift at FF.

``make ci`` through ``.ci/run`` on a clean clone of commit 801bafb, with
``env -i`` and ``HOME=$(mktemp -d)`` (while this layout was being built):
18 passed, 0 failed, 1,202 s of steps.

``runs/017-routed.png`` (``make recovery-picture``) shows the routed layout.

Views (``make views-recovery``): every check and the model comparison
passed. The SS model's ``minimum_period`` of ``clk`` is 1117.7 ps, above
the period: on the views' own extraction the path
``g_station[1].u_station.slot_next[2]`` to ``slot_next[0]`` misses setup by
6.7 ps (a timing session on ``final.odb`` with ``dpc_SS.spef`` and the
views' constraints), where sign-off's extraction gives every path +42.3 ps
or more. The views' SPEF holds 138.6 pF of wire against sign-off's 120.0 pF.
The recovery stage kept 35 ps on sign-off's parasitics only; this is open
(``doc/integration.rst``, Release 1.2).
