009: release 1.0 from a clean checkout
======================================

The release was built from a fresh clone of commit 87b5d9d with an empty
``build/``. The first attempt, on commit 2e943b3, stopped at the ECO
stage: the slack run's log went to ``build/signoff/``, which nothing had
made in a clean checkout. Commit 87b5d9d makes the folder first.

``make signoff`` (whole flow to GDS at 8 threads, then ``signoff run
signoff/dpc.toml -j 4`` and the own checks) took 55 min. The flow gave the
layout of run 008 again, with every TIMING line of the ECO stage identical,
and the record check found every figure equal to ``runs/signoff.csv``:

::

  PASS  ir           2 of 2 items passed, 1769 s
  PASS  drc          3 of 3 items passed, 2367 s
  PASS  gatesim      24 of 24 items passed, 2305 s
  SIGNOFF PASS dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  clock tree check passed: insertion at most 350 ps, skew at most 80 ps at SS
  floorplan check passed
  strap check passed
  vt check passed
  tech check passed

``make views`` in the same checkout built every hand-off view in 1 min
51 s, and its model comparison equals that of run 008.

Then ``signoff run signoff/dpc.toml --release -j 4`` in the same checkout,
40 min, held the release bars, with nothing open and ``signoff/pending``
empty:

::

  PASS  ir           2 of 2 items passed, 1857 s
  PASS  drc          3 of 3 items passed, 2023 s
  PASS  mutants      2 of 2 items passed, 2393 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of both runs are those of run 008 (``runs/signoff.csv``). The
tag ``v1.0`` marks the commit that adds this record; it changes only
documents against 87b5d9d.

Not checked: DRC outside the windows that the deck drew; the abstract has
not been placed or routed in a top level.
