013: release 1.1 with the clock-gate change, clean checkout
==========================================================

One ``make signoff`` on a clean clone of commit 74a5c93, with an empty
HOME and only PATH, FLOW_HOME, PYTHON_EXE and PDK_ROOT set. It built the
layout of release 1.0 from the RTL, then the ECO of release 1.1, ran the
sign-off command on both configurations and then the own checks. It took
96 minutes and exited 0.

The ECO came out identical to run 012: the final DEF of the clone equals
the work tree's byte for byte, and the stages printed the same lines::

  ECO cone: 57 cells, 18 registers, 45 leaf nets
  ECO rewire: 4 cells, 40 loads moved
  ECO cells added 61, swept 53, net change 8
  ECO nets touched: 137
  ROUTE violations left: 0
  ECO hold repair not needed: worst hold 6.0 ps

Sign-off, both configurations (excerpt)::

  signoff/dpc.toml
  PASS  slack        36 of 36 items passed, 948 s
  PASS  gatesim      24 of 24 items passed, 1786 s
  PASS  mutants      2 of 2 items passed, 2260 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  signoff/dpc_eco_trigger.toml
  PASS  frozen       7 of 7 items passed, 246 s
  PASS  slack        36 of 36 items passed, 634 s
  PASS  equiv        6 of 6 items passed, 999 s
  PASS  gatesim      24 of 24 items passed, 2078 s
  PASS  mutants      2 of 2 items passed, 2415 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS dpc-eco_trigger: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both record checks found every figure within 2% of ``runs/signoff.csv``
(run 008 for ``dpc``, run 012 for ``dpc-eco_trigger``). Setup at SS is
+56.7 ps and hold +7.5 ps for 1.0, +49.0 ps and +4.3 ps for 1.1. Mutants:
28 of 30 and 17 of 20 on the RTL of 1.0, 27 of 30 and 17 of 20 on that of
1.1; coverage 99.26% of lines and 98.92% (1.0) or 98.94% (1.1) of
branches. The lock check is not applicable in a clone outside the project
folder.

Own checks::

  === check-clock-routed passed
  === check-floorplan passed
  === check-straps passed
  === check-vt-final passed
  === tech-check passed
  === scan-flush-final passed
  === xcheck-final open, listed in signoff/pending
  === eco-check-clock passed
  === eco-check-vt passed
  === eco-tech-check passed
  === eco-scan-flush passed
  === eco-xcheck passed
  === equivalence-eco passed
  === eco-rewire-selftest passed

``equivalence-eco`` proved the patched RTL equal to its netlist in 24 s and
that netlist equal to the final netlist of the ECO in 17 s.
``xcheck-final`` fails on the netlist of 1.0 as in runs 010 and 011
(``cpl_valid`` unknown from cycle 382); the RTL of 1.0 is frozen, and the
row stays in ``signoff/pending``. The floorplan check, which failed in run
011, passed inside a whole ``make signoff`` here.

After this run, ``signoff run signoff/dpc_eco_trigger.toml --release`` in
the work tree, on the layout of run 012 (equal to this one), gave
``SIGNOFF PASS dpc-eco_trigger: 30 passed`` in 42 minutes.

Not run here: the hand-off views (``make views-eco`` ran in the work tree
in run 012).
