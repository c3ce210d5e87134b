011: release 1.1 from a clean checkout
======================================

A fresh clone of commit 37ab33f, with an empty ``build/`` and an empty
``HOME``, ran ``make signoff`` once. It built release 1.0 to its GDS, then
the ECO of release 1.1 on it, ran ``signoff run`` on both configurations
one after the other (``-j 4``), and then our own checks on both layouts.
The whole call took 79 min (4,763 s).

Both configurations passed, and their record checks found every main
figure equal to ``runs/signoff.csv`` (runs 008 and 010), so the flow and
the ECO reproduce exactly::

  SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-eco_trigger: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

  PASS  frozen       7 of 7 items passed, 183 s
  PASS  gatesim      24 of 24 items passed, 1700 s
  PASS  drc          3 of 3 items passed, 1798 s
  PASS  ir           2 of 2 items passed, 1806 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       26 of 26 items passed, 0 s

The lock check is not applicable in a clone outside the project folder,
which has no locked limits beside it to compare. The gate simulation of
the 1.1 netlists, which run 010 left out, passes with the trigger test.

Our own checks::

  === check-clock-routed passed
  === check-floorplan FAILED
  === check-straps passed
  === check-vt-final passed
  === tech-check passed
  === scan-flush-final passed
  === xcheck-final open, listed in signoff/pending
  === eco-check-clock passed
  === eco-check-vt passed
  === eco-tech-check passed
  === eco-scan-flush passed
  === eco-xcheck open, listed in signoff/pending
  === equivalence-eco passed

``make signoff`` therefore ended with exit 2. The floorplan check read the
feed points of sign-off from ``signoff/dpc.toml`` alone, and they had moved
to ``signoff/dpc_common.toml``, which both configurations include, so it
found none. Commit 6fb37ba makes it follow the includes. Run again in the
same checkout with that script on the same layout, it passed. The CI run of
37ab33f had failed it the same way.

The two reset checks on the final netlists fail as run 010 describes, and
stand open in ``signoff/pending``.

============================ ================== ==================
figure                       1.0                1.1
============================ ================== ==================
setup slack, SS              +56.7 ps           +54.8 ps
hold slack, FF               +7.5 ps            +6.0 ps
clock insertion on clk, SS   229.9 to 289.9 ps  230.7 to 290.5 ps
clock skew on clk, SS / FF   60.0 / 44.7 ps     59.8 / 44.5 ps
SLVT share                   1.6% of 80,987     1.6% of 81,014
power, workload              67.42 mW           67.43 mW
equivalence, own step        33 s               36 s (20 s and 16 s)
============================ ================== ==================

After run 011, ``signoff run signoff/dpc_eco_trigger.toml --release -j 4``
in the work tree, on the layout of run 010, held the release bars in 39 min,
with the lock check comparing the locked limits::

  SIGNOFF PASS dpc-eco_trigger: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run here: ``make views`` and ``make views-eco`` (run 010 built the 1.1
views in the work tree).
