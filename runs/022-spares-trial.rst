022: release 1.4, first layout with spares
==========================================

The first layout of release 1.4, in the work tree: the placed and repaired
database of 1.3 (``6_ties``) with 59 spare islands from
``flow/spares.tcl`` in the form it had then, and the later stages of 1.3
in ``build/dpc_base``. In that form the spare flops were hung on ``clk``
and ``scan_en`` with their scan inputs open, to be stitched by the tree
stage. ``signoff run signoff/dpc_base.toml -j 4 --record`` gave SIGNOFF
PASS with 29 checks and goals 8 of 8 (setup +33.4 ps at SS, hold +5.8 ps
at FF, 78,186 placed cells, 72.10 mW).

The layout was not kept, since its placed database failed our own checks,
which CI runs on it::

  base-check-place      FAIL unconstrained endpoint spare_00_flop_1/SI (and 117 more)
  base-check-floorplan  FAIL 118 scan flops are on no chain, such as spare_00_flop_0
  base-scan-flush-placed FAIL 118 scan flops are on no complete chain

The review of the spare plan found the same (RM-9 in
``doc/design_review.rst``). The spares stage now stitches each spare flop
into a chain of ``clk`` ahead of the nearest register whose scan input
comes straight from another register, on a chain that is still short, so
that the chains keep lengths within one. A first version that took the
nearest register alone gave chains of 1,473 to 1,484 registers, which the
floorplan check refused as unbalanced. Run 023 is the layout with the
stitched spares.
