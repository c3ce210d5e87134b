024: release 1.4.1, the metal-only change, in the work tree
============================================================

Release 1.4.1 is 1.4 with values of ``DRAIN_CYCLES`` below 32 acting as 32,
made on the routed database of 1.4 in the metal and via layers alone
(``doc/plan.rst``, Release 1.4.1). From the flow of commit 6af43f4 in the
work tree, on the final layout of run 023: ``make metal``, then sign-off of
``signoff/dpc_metal.toml``.

What was run
------------

* ``signoff run signoff/dpc_metal.toml --only frozen,equiv,slack,electrical``
  with its own ``--out``: SIGNOFF PARTIAL with every check of those groups
  passed; ``cells_added``, ``cells_removed``, ``cells_moved`` and
  ``cells_resized`` 0, ``nets_rerouted`` 45, setup +11.69 ps at SS and hold
  +7.13 ps at FF.
* Our own checks on the ECO netlist and layout, each passed:
  ``metal-check-vt``, ``metal-tech-check``, ``metal-scan-flush``,
  ``metal-xcheck``, ``equivalence-metal`` (patched RTL = its synthesis =
  final netlist of 1.4.1 without its free spares), ``metal-check-spares``
  and ``metal-map-selftest``.
* The whole sign-off run ``signoff run signoff/dpc_metal.toml -j 4
  --record``, which wrote the figures of ``dpc-metal`` in
  ``runs/signoff.csv`` (committed in 521320e): setup +11.69 ps, hold
  +7.13 ps, 71.61 mW, 10,389.5 um², 20,382 excepted endpoints, bench
  rates 100% and 100%, 13,493 bench cycles (1.4: 13,413; the difference
  is the new directed test).

The machine that held this run's build folder was replaced before its
report was read, so its verdict, its clock check and the views of 1.4.1
were not read here. Run 025 repeats the whole sign-off of 1.4.1 from a
clean checkout with ``--release`` and gives every figure of 1.4.1 in the
README, checked against this record by sign-off's record check.
