019: views from sign-off's parasitics
=====================================

The views of release 1.2 (run 017) gave ``clk`` a minimum period of
1117.7 ps in the SS model, over the 1,111 ps clock, while sign-off timed
every path at +42.3 ps or more. ``flow/views.tcl`` extracted the routed
database a second time, with the layout tool's own extractor, and wrote the
models and the handed-on SPEF from that extraction.

Cause
-----

Both extractions were repeated on the final DEF of 1.2 with the kit's
``rcx_patterns.rules``. Totals over all nets (pF, ohm)::

  extraction                                  total    ground   coupling   resistance
  layout tool, as the views ran it            138.64    98.24     40.40    29,979,036
  layout tool, sign-off's via resistances     138.64    98.24     40.40    29,979,036
  OpenROAD, sign-off's script                 120.02    45.85     74.17    30,551,110
  OpenROAD, no via resistances                120.02    45.85     74.17    15,699,752
  sign-off's SS.spef (run 017)                120.02    45.85     74.17    30,551,110

OpenROAD reproduces sign-off's SPEF exactly. The layout tool's extraction
engine gives 15.5% more capacitance on the same DEF and rules (20% on the
median net), with twice the ground and half the coupling capacitance. The
via resistances move resistance only. Neither side scales by corner: both
write the same SPEF for SS, TT and FF. So the difference is the engine, not
rules, corners or layer data.

Fix
---

``make views`` now copies each corner's SPEF from the sign-off run of the
same layout (``VIEW_SIGNOFF``) and reads it in place of extracting.
``scripts/check_parasitics_source.py`` first checks the SHA-256 of
``final.def`` against the run's ``report.json``; ``views-check-selftest``
shows it refusing a DEF that differs by one character. The views of 1.2
were rebuilt from ``build/signoff/recovery_full`` (run 017's folder, same
DEF, sha256 59da2f47)::

  make views-recovery
  parasitics source: build/signoff/recovery_full/parasitics extracted from build/dpc_recovery/final.def
  model comparison passed

  minimum_period of clk       run 017 views    run 019 views
  SS                          1117.7 ps        1069.8 ps
  TT                           (not read)       767.2 ps
  FF                           (not read)       614.2 ps

1069.8 ps is 1,111 ps less sign-off's +42.3 ps within 1.1 ps. The model
comparison now differs from the design by exactly the clock uncertainty on
every input group (30.0 ps setup, 8.0 ps hold), as both read the same
parasitics.

Not run here: the views of 1.0 and 1.1, which need their own full sign-off
runs (``build/signoff/full``, ``build/signoff/eco_full``); those folders were
not in this build cache. ``make signoff`` builds them after its runs.
Rebuild
-------

The constraints now take the period of ``clk`` from ``DPC_CLK_PERIOD`` for
release 1.3 (1111 ps without it), the sign-off configurations hold their own
``[[mode]]`` tables, and the final stage of 1.2 reads its recovery margin
from the environment (35 ps without it). Every stage of 1.0, 1.1 and 1.2
was run again on these files (``make recovery gds eco-trigger
check-frozen-layouts``). The final DEFs of all three came out byte-identical
to the recorded ones; that of 1.2 (sha256 59da2f47) is now in
``runs/frozen-layouts.sha256`` beside those of 1.0 and 1.1::

  sha256sum --check --strict runs/frozen-layouts.sha256
  build/dpc/final.def: OK
  build/dpc_eco/final.def: OK
  build/dpc_recovery/final.def: OK
