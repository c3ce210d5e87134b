014: releases 1.0 and 1.1 rebuilt, layout checksums
===================================================

The build cache of the earlier runs was gone, so ``make eco-trigger`` rebuilt
release 1.0 from its RTL and the ECO of release 1.1 on it, from the scripts
of commit 1192b67, at eight threads. It took 16 minutes. Run 013's final
DEFs were not kept, so they could not be compared byte for byte. The slack
runs that the flow makes on the way gave the figures that runs 008 and 012
recorded::

  signoff/dpc.toml --only slack,electrical -D layout=10_fill
  PASS  slack        36 of 36 items passed, 429 s
  figures: setup_slack_ns=0.056999 hold_slack_ns=0.001369

  signoff/dpc_eco_trigger.toml --only slack,electrical -D layout=1_patch
  figures: setup_slack_ns=0.049008 hold_slack_ns=0.004292

The ECO stages printed the lines of run 013 (57 cone cells, 4 rewiring
gates, 40 loads moved, no hold repair needed). A power run on the 1.1
layout (``signoff run signoff/dpc_eco_trigger.toml --only power``) gave
67.431 mW, as run 012 recorded.

The final DEFs of this rebuild are the reference of release 1.2:
``runs/frozen-layouts.sha256`` holds their SHA-256 sums, and ``make
check-frozen-layouts`` (one of the own checks of ``make signoff``) fails if
a rebuild gives a different DEF. Its self-test, a copy of the 1.1 DEF with
the design name changed, is refused::

  build/dpc/final.def: OK
  build/dpc_eco/final.def: FAILED
  layout checksum self-test passed: the changed DEF was refused

Power of release 1.1 by class (``scripts/cell_classes.py`` with ``--power``
on ``power/instances.tsv`` of that run). The macros' stated array power,
16.0 mW from ``power.macro_mw``, comes on top of their Liberty power and
makes the 67.431 mW::

  class                              cells  internal  switching  leakage   total
    of them registers                10349    11.017      0.611    0.028  11.656
    of them other cells              57286     1.319      2.414    0.060   3.793
  cones rebuilt by setup repair       1003     0.040      0.071    0.003   0.114
  setup buffers                       3571     0.187      1.144    0.006   1.337
  design-rule buffers                   27     0.004      0.018    0.000   0.022
  hold buffers                        5761     0.752      0.212    0.007   0.972
  clock tree buffers and inverters     745     3.134      3.596    0.025   6.755
  clock gates                           44     0.040      0.035    0.000   0.076
  port buffers                         710     0.098      0.587    0.001   0.686
  scan_en tree                         721     0.000      0.000    0.002   0.002
  tie cells                            552     0.000      0.000    0.000   0.000
  other (the ECO's new cells)          226     0.021      0.002    0.000   0.024
  SRAM macros                           12    24.295      0.154    1.547  25.995
  all instances                     392921    40.907      8.844    1.680  51.431

Of the 67.431 mW, the macros take 42.0 (their clocks are gated per access in
the RTL), the registers 11.7 and the clock tree 6.8: the tree is the
largest part that the layout can change.
