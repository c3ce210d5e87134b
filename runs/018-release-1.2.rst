018: releases 1.0, 1.1 and 1.2, clean checkout
==============================================

One ``make signoff`` on a clean clone of commit 80b9397, with only PATH,
FLOW_HOME, PYTHON_EXE and PDK_ROOT set and an empty HOME. It built release
1.0 from its RTL, the ECO of release 1.1 on it and the layout of release
1.2, ran sign-off on 1.0 and 1.1 side by side, then on 1.2 with
``--release``, then the own checks of all three. It took 93 minutes and
exited 0.

The layouts came out as before: both final DEFs of 1.0 and 1.1 match the
checksums of run 014 (``sha256sum --check runs/frozen-layouts.sha256``, and
the own check ``check-frozen-layouts``), and the final DEF of 1.2 is byte
for byte that of run 017.

Sign-off (excerpt)::

  signoff/dpc.toml
  PASS  slack        36 of 36 items passed, 759 s
  PASS  mutants      2 of 2 items passed, 2013 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff/dpc_eco_trigger.toml
  PASS  frozen       7 of 7 items passed, 266 s
  PASS  slack        36 of 36 items passed, 718 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS dpc-eco_trigger: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  signoff/dpc_recovery.toml --release
  PASS  slack        36 of 36 items passed, 592 s
  PASS  mutants      2 of 2 items passed, 1967 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS dpc-recovery: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The report of the 1.2 run says ``"release": true`` with nothing open or
left out. Its figures equal those of run 017 (placed cells 76,712, cell
area 10,152 um², power 65.899 mW, setup +42.3 ps, hold +7.6 ps). The two
runs side by side peaked at 34.2 GB of the machine's 47 (sampled every
10 s). The lock check is not applicable in a clone outside the project
folder.

Own checks::

  === check-clock-routed passed
  === check-floorplan passed
  === check-straps passed
  === check-vt-final passed
  === tech-check passed
  === scan-flush-final passed
  === xcheck-final open, listed in signoff/pending
  === check-place passed
  === check-vt passed
  === exceptions passed
  === scan-flush passed
  === equivalence passed
  === early passed
  === eco-check-clock passed
  === eco-check-vt passed
  === eco-tech-check passed
  === eco-scan-flush passed
  === eco-xcheck passed
  === equivalence-eco passed
  === eco-rewire-selftest passed
  === rec-check-clock passed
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

``rec-check-clock``: insertion 229.6 to 288.9 ps and skew 59.3 ps at SS,
41.6 ps at FF, as in run 017. The reset check on the frozen netlist of 1.0
stays open (``signoff/pending``).
