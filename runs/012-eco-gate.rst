012: clock-gate enables of release 1.1, ECO redone on the layout of 1.0
=======================================================================

Runs 010 and 011 left the four-state reset check of the routed netlists
open (``xcheck-final``, ``eco-xcheck``): ``cpl_valid`` was unknown from
cycle 382. This run traced the cause, changed the RTL of release 1.1 by a
second patch, redid the ECO of release 1.1 on the final database of 1.0
(run 008) and ran ``signoff run signoff/dpc_eco_trigger.toml -j 4
--record`` on the result in the work tree (commit 4d10093 holds the flow;
the record is committed in 74a5c93). The change is described in
``doc/plan.rst`` (Release 1.1: software trigger ECO) and entered as SO-8 in
``doc/design_review.rst``.

Cause
-----

A dump of the four-state run on the 1.0 netlist was traced back from
``cpl_valid``. The first control register to turn unknown was
``g_dest[6].u_freelist.np[4]``, whose gated clock was unknown: a purge pass
of a station read a log slot that had never been written, and the unknown
destination field of that record reached the clock-gate enable of every
free list, whose purge term did not look at the slot's valid bit
(``check_live``). The kit's flop model turns unknown when its clock is
unknown and D differs from Q. In a probe outside the project's checks, the
same netlist passed with the macro words set to 0, to 1 or to one of two
random fills at the start, and the synthesized netlist of 1.1 with the
qualified enable passed with the words unknown.

The change
----------

``eco/purge_gate.patch`` takes the free lists' purge term as
``check_valid[2] & check_live`` of each station, and leaves the log's own
gate on ``check_valid[2]``. No register's next state changes, so there is
no cone to copy: ``scripts/eco_rewire.py`` follows ``check_valid[2]`` of
each station through its buffers and inverters in the routed netlist of
1.0, and moves the loads whose cones end only on free-list enables to one
new NOR2 of the two registers' inverted outputs::

  ECO cone: 57 cells, 18 registers, 45 leaf nets
  ECO rewire: 4 cells, 40 loads moved
  ECO cells added 61, swept 53, net change 8
  ECO nets touched: 137
  ROUTE violations left: 0

Each station's rewiring kept three loads: the claim logic, an unrelated
gate and the log gate's term. ``make eco-rewire-selftest`` gives the
script the log's gate instead of the free lists', whose term shares a gate
with the claim logic, and the script refuses it (exit 1, "can't be rewired
alone").

Synthesis of the RTL with both patches gave the trigger cones 57 cells,
against 80 in run 010, with the same 18 registers and 45 leaf nets; the
sweep removed the same 53 cells, so the ``[frozen]`` except list is
unchanged.

Placement trials
----------------

Three placements of the new cells were tried on this change, each through
the patch stage and sign-off's slack run:

================================ ============== ============ ====================
new cells placed                 setup SS       hold FF      repair
================================ ============== ============ ====================
all at the mean place of nets    +13.8 ps       +6.7 ps      none
trigger cells and gates beside   +33.0 ps       -9.4 ps      118 hold buffers,
their registers                                              39 slew pins
gates beside ``check_valid[2]``, +49.0 ps       +4.3 ps      none
trigger cells at the mean place
================================ ============== ============ ====================

In the first, each gate sat 40 to 90 um from its ``check_valid[2]``
register, which then drove the long wire on its path to the pair counters.
In the second, the ``port_contain`` inputs lost the wire that held their
hold margin, and the decoder shared by the trigger bits drove 16 cells along
the north edge. The repair then exceeded the 160-cell target. The third was
kept: ``eco_near`` in the rewiring data anchors each gate beside its
register. The repair stage found nothing to do on it (worst hold 6.0 ps in
the layout tool on sign-off's parasitics; sign-off's own figure is 4.3 ps).

Frozen figures and targets
--------------------------

============== ======== ============
figure         measured target
============== ======== ============
cells_added    61       at most 160
cells_removed  53
cells_resized  0
cells_moved    0
nets_rerouted  788      at most 1,200
============== ======== ============

Ports, pins, pin order, outline, clock tree and placement are unchanged
(``frozen``, 7 of 7 items).

Timing, power and drop, before and after
----------------------------------------

=========================== ============== ============== ==============
figure                      1.0 (run 008)  1.1 (run 010)  1.1 (run 012)
=========================== ============== ============== ==============
setup slack, SS             +56.7 ps       +54.8 ps       +49.0 ps
setup slack, FF             +305.1 ps      +292.5 ps      +304.8 ps
hold slack, SS              +18.2 ps       +16.6 ps       +11.1 ps
hold slack, TT              +11.9 ps       +11.4 ps       +8.1 ps
hold slack, FF              +7.5 ps        +6.0 ps        +4.3 ps
clock insertion, SS         229.9-289.9 ps 230.7-290.5 ps 230.7-291.1 ps
clock skew, SS / FF         60.0 / 44.7 ps 59.8 / 44.5 ps 60.4 / 45.1 ps
power, workload             67.42 mW       67.43 mW       67.43 mW
IR drop VDD, VSS            2.06%, 1.98%   2.06%, 1.98%   2.06%, 1.98%
placed cells (sign-off)     80,987         81,014         80,995
wire length                 650,230 um     656,210 um     656,189 um
DRC markers                 0              0              0
=========================== ============== ============== ==============

The worst hold end is ``st0_req_desc[6]`` to
``g_station[0].u_station.req_slot[1][6]`` in all three, away from the
patch; it lost 3.2 ps since 1.0 as wires beside the rerouted nets moved.
The worst setup path at SS runs from ``g_station[0].u_station.req_slot[0][6]``
to ``g_dest[13].u_freelist.np_count[6]``, as in 1.0 (both reports read). Clock figures are from ``make
eco-check-clock`` on sign-off's parasitics.

.. image:: 012-eco.png

``runs/012-eco.png`` (``make eco-picture``) shows the 57 trigger cells in
blue, the 4 enable gates in orange, the 53 removed cells and the 18 changed
registers.
``runs/012-routed.png`` (``make eco-routed-picture``, made after run 013
from the same layout) shows the routed layout of release 1.1.

.. image:: 012-routed.png

Checks
------

Sign-off, run 012 (the ECO configuration, 29 checks, ``--record``)::

  PASS  frozen       7 of 7 items passed, 192 s
  PASS  slack        36 of 36 items passed, 926 s
  PASS  electrical   13 of 13 items passed, 924 s
  PASS  equiv        6 of 6 items passed, 869 s
  PASS  gatesim      24 of 24 items passed, 1741 s
  PASS  drc          3 of 3 items passed, 1779 s
  PASS  mutants      2 of 2 items passed, 2296 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS dpc-eco_trigger: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Bench, coverage and mutants on the RTL with both patches (``make
function-eco``, before the layout): 16 of 16 bench items with
``bench_req_rate_pct`` and ``bench_rel_rate_pct`` 100; 99.26% of lines and
98.94% of branches; mutants 27 of 30 and 17 of 20, with survivors 1, 19,
30, 91, 92 and 111 as in run 010. No mutant was drawn in the changed line.
The bench cannot see the change, since the enables were a superset of every
claim before and after it; only the four-state check on the netlist does.

Own checks on the ECO layout: ``make eco-xcheck`` passed (627 cycles, no
unknown control output) and refused the copy with an undriven register;
``make equivalence-eco`` proved the patched RTL equal to its netlist and
that netlist equal to the final netlist of the ECO; ``eco-check-clock``,
``eco-check-vt`` (SLVT 1.6%), ``eco-tech-check`` and ``eco-scan-flush``
(8 chains) passed. ``make views-eco`` built the views, and the model
comparison passed (see ``doc/integration.rst``, Release 1.1).

The reset check on the 1.0 netlist (``xcheck-final``) still fails as in
runs 010 and 011, since the RTL of 1.0 is frozen. It stays in
``signoff/pending``.

Not checked in this run: the abstract in a top-level place and route, and
the ``[frozen]`` check against anything but the final database of 1.0.
Run 013 repeats this layout and both sign-offs from a clean checkout.
