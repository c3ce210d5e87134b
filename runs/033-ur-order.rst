033: the order of the UR engine's walks, a test in the benches of 1.4.1 and 2.0
================================================================================

A one-line fault in ``rtl/dpc_ur_engine.sv`` passed every run of the
benches that CI runs, those of 1.4.1 and 2.0: the engine's choice of the
next destination starting from the one below the destination walked last
(``round_robin16(eligible, current - 4'd1)``) instead of the one above it.
The interface specification (UR engine) says that the engine takes the
destinations that have work in port order, starting after the one that it
walked last. No run of the benches held two or more destinations with work
at one time in a way whose order a check read.

The test
--------

``test=ur_order``, in ``eco/drain_floor_bench.patch`` (2d0029e). Each of six
rounds contains one port x alone with one stranded read and waits for its
UR completion, so that x is the destination walked last; recovers it; then
holds one to three stranded reads in each port of a set of three to five
ports, from ports outside the set and x, and contains the whole set at one
edge. Their drain times end at one edge, so every one of them has work
when the engine picks the first. The UR completions must come one
destination after another, in port order after x. Every set holds x - 1,
which must come last, and the last two rounds hold x too, which must come
after x - 1. ``cpl_ready`` is high throughout.

The bench of 1.4.1 runs it at the end of ``+test=ur,drain_floor,ur_order``
(the run's seed changes with its name; its figures ``ur_drain_cycles``,
``ur_restart_cycles``, ``stalled_discard_entries`` and
``discard_restart_cycles`` stay 104, 24, 8 and 32). The bench of 2.0 takes
it through ``+also`` after ``late_xbar``, so the stimulus of every other
test of 2.0 is unchanged (``late_xbar`` starts at cycle 36,235 as before).

Runs with the fault
-------------------

Verilator builds outside the repository, of the sources that
``make metal-source`` and ``make dpc64-source`` give, and of ``rtl/`` with
``tb/`` for 1.0; the fault was made by editing line 142 of the copy.
Nothing of them is committed.

=================================== ======================== ========================
bench and runs                      RTL as it is             with the fault
=================================== ======================== ========================
1.0, locked bench, 12 runs at 1.111 12 passed (sign-off)     12 passed
1.4.1, the 12 runs before           12 passed (see below)    12 passed
2.0, the 12 runs before             12 passed (see below)    12 passed
``test=ur_order``, seeds 1 to 30,   30 passed                30 failed
1.4.1 and 2.0 each
1.4.1, ``ur,drain_floor,ur_order``  passed, 48,647 cycles    failed in round 0: 11 2 5
                                                             after port 12, expected
                                                             2 5 11
2.0, ``ur,drain_floor``, ``also=``  passed, 61,485 cycles    failed in round 0: 5 12 1 3
``late_xbar,ur_order``                                       after port 6, expected
                                                             12 1 3 5
=================================== ======================== ========================

With the RTL as it is, the runs of 1.0 and the eleven unchanged runs of
1.4.1 and 2.0 passed in the sign-off below, not in a scratch build; the ur
run as it was before (without ``ur_order``) passed in a scratch build of
each. The releases 1.0 to 1.4 keep the locked bench, which
misses this fault; the README lists it.

Function checks
---------------

``make function-current`` at 2d0029e (the sign-off command's lock, design,
bench, coverage and mutant checks on 1.4.1 and 2.0 at 1.000 ns): every run
passes, coverage 99.26% of lines and 98.94% of branches in both, mutants
28 of 30 and, in control, 17 of 20 (1.4.1) and 18 of 20 (2.0), the figures
of runs 025 and 027. The twelve runs take 27.4 s (1.4.1) and 31.8 s (2.0)
together. ``make dpc64-late-xbar``: 2.0 and 1.4.1 pass, 1.4 at
``DRAIN_CYCLES`` 16 fails as expected.

CI on a clean clone of 2d0029e (``env -i``, empty HOME, ``.ci/run``, on 7
cores beside the sign-off run below): 26 passed, 0 failed, 17 min 33 s.

Sign-off
--------

``make signoff THREADS=8`` in the work tree at 2d0029e, with an empty
build folder (this machine was new), ``env -i`` and an empty HOME: exit 0
in 2 h 31 min. The benches of 2.0 and 1.4.1 ran with ``ur_order`` in
``bench``, ``coverage`` and ``mutants``, and in ``gatesim`` on the
synthesized and final netlists from three random starts and all ones::

  SIGNOFF PASS dpc64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

2.0 (``--release``): setup +21.0 ps, hold +6.7 ps, 74.997 mW, cell area
12,226 um², coverage 99.26% and 98.94%, mutants 28 of 30 and 18 of 20;
the final DEF has the checksum of runs 027, 030 and 032 (8caf1f82...).
1.4.1 (``--release``): setup +11.7 ps, hold +7.1 ps, 71.61 mW, coverage
99.26% and 98.94%, mutants 28 of 30 and 17 of 20. 1.0: coverage 99.26%
and 98.93%, mutants 28 of 30 and 17 of 20. 42 own checks passed,
``check-frozen-layouts`` matched 1.0 to 1.4, and ``xcheck-final`` of 1.0
stays open (``signoff/pending``).

Not checked
-----------

The test holds ``cpl_ready`` high and contains every port of a set at one
edge; walks that the engine makes for a completion timeout, and orders
with a stalled completion link, are not checked for their order. The
fault was tried only as stated above; no other change of the choice (for
example a start two ports above) was simulated.
