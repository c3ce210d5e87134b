025: releases 1.4 and 1.4.1 from a clean checkout
=================================================

One ``make signoff`` on a clean clone of commit 521320e, with ``env -i``
(``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``PDK_ROOT``) and an empty
HOME, on an empty build folder. It took 2 h 25 min and exited 0. Memory was
not sampled in this run.

The six layouts (1.0, 1.1, 1.2, 1.3, 1.4 and 1.4.1) were built from the
committed files in 43 minutes. ``make check-frozen-layouts`` matched the
final DEFs of 1.0, 1.1, 1.2 and 1.3 to ``runs/frozen-layouts.sha256``. The
four sign-off runs, 1.0 beside 1.1, then 1.4 beside 1.4.1::

  SIGNOFF PASS dpc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-eco_trigger: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-base: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

1.4 and 1.4.1 ran with ``--release`` (``"release": true`` in their
reports). The lock check has nothing to compare in a clean clone; ``signoff
lock`` passed in the work tree. The record check passed 26 of 26 figures
for each configuration: the figures of 1.4 equal those of run 023, and
those of 1.4.1 equal the record that run 024 wrote.

Every own check passed except ``xcheck-final`` on 1.0, which is open and
listed in ``signoff/pending``: the checks of 1.0 and 1.1, the frozen
layouts and their self-test, ``base-*`` and ``equivalence-base`` on 1.4,
``metal-check-clock``, ``metal-check-vt``, ``metal-tech-check``,
``metal-scan-flush``, ``metal-xcheck``, ``metal-map-selftest``,
``equivalence-metal`` and ``metal-check-spares`` on 1.4.1, and the views
of 1.0, 1.1, 1.4 and 1.4.1 with ``views-check-selftest``.

The change of 1.4.1
-------------------

``flow/metal_eco.tcl`` on the final database of 1.4, as
``build/dpc_metal/eco.log`` and ``eco_spares.log`` give it:

* ``drain_setting[0]`` to ``[5]`` split: 6 register outputs moved to new
  nets, 19 loads moved with them (3 through a spare inverter), the loads
  that reach the drain timers left on the old nets;
* 22 spare gates used: 19 in island 14, 3.0 to 4.5 um from the registers'
  centre, and a NOR2 and two inverters of island 19, 14.4 to 14.9 um away,
  since the change needs 7 NOR2 and 10 inverters and island 14 holds 6 and
  8;
* 43 nets touched, routed again by incremental global and detailed route
  with 0 violations left and 0 antenna violations; sign-off counts 45 nets
  rerouted.

The flow's own timing on the layout tool's extraction after the change gave
setup -5.1 ps at SS (TNS -5.7 ps) and hold +7.9 ps at FF; its report of the
changed paths gave ``drain_setting[5]`` to ``u_ur.drained[14]`` +47.6 ps
setup at SS and the hold loop of ``drain_setting[4]`` +56.8 ps at FF. That
extraction gives more wire capacitance than sign-off's (``tools/README.rst``).
Sign-off's timing table gives the first path +87.4 ps at SS.

``make metal-pictures`` draws the change from this run's final DEF and logs:
``runs/025-eco.png`` over the die and ``runs/025-eco-zoom.png`` over its
window (x 1 to 35 um, y 43 to 74 um), with the routed wires of the 43 nets
routed again, the 22 spares used, the 6 split registers and the 16 other
cells whose pins moved.

.. image:: 025-eco-zoom.png

Sign-off of 1.4.1
-----------------

``build/signoff/metal_full``::

  figure                        1.4 (run 025)      1.4.1 (run 025)    target for 1.4.1
  period_ns of clk              1.000              1.000              at most 1.000
  setup slack, SS func          +11.7 ps           +11.7 ps           at least 0
  setup slack, TT / FF          +138.0 / +176.2    +138.0 / +176.2
  hold slack, FF / TT / SS      +7.1 / +15.4 / +27.1   +7.1 / +15.4 / +27.1   at least 0
  cells added / removed / moved / resized          0 / 0 / 0 / 0     0
  nets_rerouted                                    45                 at most 100
  power_mw (TT, workload)       71.61              71.61              at most 74.0
  placed cells                  78,467             78,467
  cell_area_um2                 10,389.5           10,389.5
  IR drop VDD / VSS             2.10 / 2.12%       2.10 / 2.12%       at most 3%
  DRC markers, checked windows  0                  0
  bench rates, request/release  100 / 100%         100 / 100%         100%
  lines / branches              99.26 / 98.94%     99.26 / 98.94%     at least 90%
  mutants, all / control        28/30, 17/20       28/30, 17/20       85%, 70%

The frozen check found 0 changes in the base layers, the clock tree, the
ports, pins, pin order and outline against 1.4. The worst setup end is the
port path of 1.4, ``st2_req_desc[7]`` to
``g_station[2].u_station.req_refuse[1]``. The bench ran the new
``test=ur,drain_floor`` in RTL and in the gate-level runs from four initial
states; the equivalence and rtl checks proved the final netlist equal to
the synthesis of the patched RTL and that netlist equal to the patched RTL
(three registers of ``u_regs.ignored_count`` rest on 20,000 random cycles,
as in the releases before). Mutant survivors are those of 1.4.

Own checks on 1.4.1: clock insertion 241.5 to 287.5 ps and skew 46.0 ps at
SS, 41.1 ps at FF (the tree of 1.4); SLVT 2.9%; 8 chains flushed in 1,734
shift cycles; no control output unknown in 627 cycles after reset, and the
copy with an undriven register was refused; the equivalence chain patched
RTL = its synthesis = final netlist without its 1,807 free spares (22 in
use); every cell within 16.0 um of an island, 22 spare gates in use.

Views
-----

``make views-metal`` wrote the views of 1.4.1 from this run's parasitics,
with the interface specification whose ``DRAIN_CYCLES`` row says that
values below 32 act as 32; the model comparison passed. Against 1.4
(``compare_views.py build/views_base/dpc_SS.lib
build/views_metal/dpc_SS.lib``, run on this run's views) the same 746 pins
and 1,430 arcs stand, no entry moved by more than 0.5 ps, and the minimum
period of ``clk`` is 978.8 ps, as in 1.4.

After run 025, ``make views-metal-compare`` in the work tree on the same
build folder ran a new sign-off of 1.3 for its parasitics (SIGNOFF PASS,
30 checks, the lock check included) and compared the SS model of 1.4.1
with those of 1.3 and 1.4: against 1.3 it gives the changes that 1.4 gives,
to within 0.5 ps, and showed that the hold of ``st*_rel_valid`` fell by
31.2 ps from 1.3 to 1.4, which ``doc/integration.rst`` had left out.
