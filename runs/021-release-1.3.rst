021: releases 1.0 to 1.3 from a clean checkout
===============================================

One ``make signoff`` on a clean clone of commit d74711d, with ``env -i``
(only ``PATH``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``PDK_ROOT``) and an empty
HOME. It took 2 h 4 min and exited 0. Memory in use peaked at 38.0 GB of
47 GB, with 1.2 and 1.3 side by side (sampled every 30 s).

Builds
------

The four layouts were built from the committed files in about 36 minutes.
Their final DEFs are byte-identical to those of the work tree::

  sha256sum --check --strict runs/frozen-layouts.sha256
  build/dpc/final.def: OK
  build/dpc_eco/final.def: OK
  build/dpc_recovery/final.def: OK

  build/dpc_grade/final.def   8f25b6a6...   as run 020

Sign-off
--------

::

  SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-eco_trigger: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-grade: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

1.3 ran with ``--release`` (``"release": true`` in its report). The record
check passed 26 of 26 figures for each configuration, so every recorded
figure of runs 008, 012, 017 and 020 came back::

  configuration     setup ns   hold ns    power mW   placed cells   cell area um2
  dpc               0.056699   0.007453   67.418     80,987         10,630.9
  dpc-eco_trigger   0.049008   0.004292   67.431     80,995         10,631.7
  dpc-recovery      0.042262   0.007577   65.899     76,712         10,151.8
  dpc-grade         0.012037   0.005913   71.608     75,780         10,149.9

Own checks and views
--------------------

Every own check passed except ``xcheck-final`` on 1.0, which is open and
listed in ``signoff/pending``. Clock insertion and skew at SS::

  check-clock-routed (1.0)   229.9 to 289.9 ps, skew 60.0 ps
  eco-check-clock (1.1)      230.7 to 291.1 ps, skew 60.4 ps
  rec-check-clock (1.2)      229.6 to 288.9 ps, skew 59.3 ps
  grade-check-clock (1.3)    234.6 to 280.0 ps, skew 45.4 ps

The views of all four releases were written from the parasitics of their
own sign-off runs, and each model comparison passed. The ``minimum_period``
of ``clk`` in the SS models::

  1.0   1054.9 ps   (period 1,111 ps, sign-off setup +56.7 ps)
  1.1   1062.6 ps   (period 1,111 ps, +49.0 ps)
  1.2   1069.8 ps   (period 1,111 ps, +42.3 ps)
  1.3    979.4 ps   (period 1,000 ps, +12.0 ps; the worst end of 1.3 is a
                     port path, which the period of the model leaves out)

``views-check-selftest`` refused all three bad inputs, the changed DEF
included.
