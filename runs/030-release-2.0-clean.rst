030: releases 1.0, 1.4.1 and 2.0 from a clean checkout
=======================================================

One ``make signoff`` on a clean clone of commit 16dbf0d, with ``env -i``
(``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT``) and an empty HOME,
on an empty build folder, at 8 threads for the layouts and 4 for each
sign-off run. It took 2 h 46 min and exited 0 (``/usr/bin/time``: the
largest single process held 10.3 GB; the sum over processes was not
sampled). Alongside it, for its first hour, ran the layout tool's rule
check of run 029 (seconds each) and a 15-minute DRC draw of sign-off on
the work tree's layout of 2.0 at 3 threads.

=================================================  ========  ==============
step                                               wall      ends
=================================================  ========  ==============
seven layouts from the committed files             54 min    01:47
sign-off of 2.0, ``--release``, alone              52.5 min  02:40
sign-off of 1.0 beside 1.4.1 (``--release``)       44.5 min  03:25
own checks and views of 1.0, 1.4.1 and 2.0         15 min    03:40
=================================================  ========  ==============

The three sign-off runs::

  SIGNOFF PASS dpc64: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

2.0 and 1.4.1 ran with ``--release`` (``"release": true`` in their
reports); goals passed 8 of 8 (2.0), 11 of 11 (1.4.1) and 3 of 3 (1.0),
and the record check 26 of 26 for each, against runs 027, 024 and 008.
The lock check has nothing to compare in a clean clone; ``signoff lock``
gave LOCK PASS in the work tree this session.

The final DEF of 2.0 is byte for byte that of run 027 in the work tree
(sha256 8caf1f82…), and so is that of 1.4.1 (7ffdb603…); the SS model of
the views of 2.0 is the same file as in the work tree. So every figure of
2.0 equals run 027's: setup +21.0 ps at SS (+146 TT, +190 FF), hold
+6.7 ps at FF, die 28,278 um², 94,297 placed cells, 12,225.8 um² of cells,
75.00 mW, IR drop 2.20% VDD, DRC 0 in 59 of 294 windows, lines 99.26%,
branches 98.94%, mutants 28 of 30 and 18 of 20 (survivors 1, 19, 91 and
92), request and release rate 100%.

Own checks
----------

Every own check passed but ``xcheck-final`` on 1.0, which is open and
listed in ``signoff/pending``:

* 1.0: ``check-clock-routed``, ``check-floorplan``, ``check-straps``,
  ``check-vt-final``, ``tech-check``, ``scan-flush-final``, ``check-place``,
  ``check-vt``, ``exceptions``, ``scan-flush``, ``equivalence``, ``early``;
  ``xcheck-final`` open.
* Frozen layouts: ``check-frozen-layouts`` matched the final DEFs of 1.0,
  1.1, 1.2, 1.3 and 1.4 to ``runs/frozen-layouts.sha256``, and its
  self-test passed.
* 1.4.1: ``metal-check-clock``, ``metal-check-vt``, ``metal-tech-check``,
  ``metal-scan-flush``, ``metal-xcheck``, ``metal-map-selftest``,
  ``equivalence-metal``, ``metal-check-spares``.
* 2.0: ``dpc64-check-clock``, ``dpc64-check-floorplan-tree``,
  ``dpc64-check-vt``, ``dpc64-tech-check``, ``dpc64-scan-flush``,
  ``dpc64-xcheck``, ``equivalence-dpc64``, ``dpc64-check-spares``,
  ``dpc64-check-outline``, ``dpc64-check-pins``, ``dpc64-deep-paths``,
  ``dpc64-late-xbar`` and its self-test.
* Views: ``views`` (1.0), ``views-metal`` (1.4.1), ``views-dpc64`` (2.0),
  ``views-check-selftest``; ``views-dpc64-compare`` (746 pins, 1,430 arcs
  in both models; minimum period of ``clk`` 978.8 ps in 1.4.1 and 963.9 ps
  in 2.0, of ``ring_clk`` 467.5 and 453.6 ps); ``dpc64-top-abstract``
  (746 pins joined to top pins, 0 violations, 15,910.8 um of wire) and its
  self-test.

What this run settles: release 2.0 gives SIGNOFF PASS with ``--release``
from one clean ``make signoff``, which also signs off 1.0 and 1.4.1 and
rebuilds 1.1 to 1.4 to their checksums.

Not run here: the release bars on 1.0, whose reset check on the routed
netlist stays open; the DRC windows beyond the 59 drawn by default.
