016: release 1.2, larger clock leaves
=====================================

``flow/recovery_tree.tcl`` now holds the tree code of 1.0 with register
clusters of up to 64 sinks within 60 um at the leaves. Trials on the tree
stage alone, from the same placed database::

  leaves                         tree buffers   skew at SS   hold cells at the tree stage
  about 20 (as 1.0, run 015)         888           49.1 ps       1,382
  up to 40 within 50 um              725
  up to 64 within 60 um              615           45.7 ps       1,267
  up to 64 within 90 um              595

64 within 60 um was kept: 90 um saved 20 buffers more for longer leaf
wires. Sign-off's slack run on the filled layout gave setup +27.1 ps and
hold +6.8 ps (read from its log, which run 017 overwrote): the slower leaf edges cost setup, and setup repair rebuilt
1,393 cones (1,060 in run 015). The final stage repaired setup to 35 ps in
the router's own timing and needed no hold repair.

Final layout, ``signoff run signoff/dpc_recovery.toml --only power,slack``::

  figures: power_mw=65.985 period_ns=1.111 setup_slack_ns=0.028387 hold_slack_ns=0.00743

  placed standard cells   77,026 (target at most 77,000: missed by 26)
  cell area               10,170.8 um2
  clock tree cells           623

Power by class (mW; the macros' stated 16.0 mW come on top of the sum)::

  registers                         10349    11.720
  other synthesized cells           57060     3.517
  cones rebuilt by setup repair      1393     0.149
  setup buffers                      3495     1.273
  hold buffers                       2253     0.445
  design-rule buffers                  37     0.040
  clock tree buffers and inverters    623     6.170
  clock gates                          44     0.069
  port buffers                        679     0.592
  scan_en tree                       1076     0.002
  SRAM macros                          12    26.008
  all instances                              49.985

The clock tree now draws 0.6 mW less than that of 1.1, and power meets the
target by 0.015 mW. The cell count misses by 26. The ``scan_en`` tree holds
1,076 cells (432 leaf buffers, 571 repair buffers, 70 slew buffers, 2 hold
buffers, 1 port buffer) for 10,389 scan enables, where 1.0 had 721 (1,067
at the placement repair stage): in the flow's own mode ``scan_en``
is timed at the functional clock with 500 ps taken for the outside, and
setup repair buffers the tree for that, though sign-off times it in mode
shift at 10 ns with 4 ns for the outside. The next run gives it the whole
functional period in the flow's mode (``constraints/dpc_recovery.sdc``); a
trial from the netlist with that change had 701 cells in the ``scan_en``
tree at the placement repair stage and 569 in the clock tree after the tree
stage.
