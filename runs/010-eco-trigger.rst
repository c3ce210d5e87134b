010: software trigger ECO on the layout of release 1.0
======================================================

Release 1.1 adds register ``TRIGGER`` as a functional ECO on the final
database of release 1.0 (run 008). The change and its three stages are
described in ``doc/plan.rst`` (Release 1.1: software trigger ECO). This run
built them in the work tree and ran ``signoff run
signoff/dpc_eco_trigger.toml -j 4 --record`` on the result, followed by
``--only bench,coverage,mutants --record`` once the testbench of the
patch was complete.

Patch
-----

Synthesis of the patched RTL took 10 s and gave 70,121 cells (70,109 by
sign-off's count). The cones of the 18 changed registers hold 80 cells
over 45 leaf nets: 28 register outputs, the core reset from its bypass
cell and the 16 port buffers of ``port_contain``. The patch stage swept 53
cells that fed only the old cones: 24 gates of the old ``trigger`` and
status cones, 28 hold buffers on the old paths and one repair buffer on
the reset net. It touched 144 nets,
and the router left 0 violations. The whole patch stage took 21 s::

  ECO cone: 80 cells, 18 registers, 45 leaf nets
  ECO cells added 80, swept 53, net change 27
  ECO nets touched: 144
  ROUTE violations left: 0

Sign-off's slack run on the patched layout read setup +54.8 ps and hold
+6.0 ps (FF), so the repair stage changed nothing::

  TIMING signoff ff setup wns 282.2 tns 0.0 hold wns 6.0 tns 0.0
  ECO hold repair not needed: worst hold 6.0 ps
  ECO nets touched: 0

A first version of the repair stage ran 1.0's ECO script unchanged. Its
hold repair found no violation, yet padded 148 narrowly met ends all over
the block with 113 buffers, which no ECO needs. The repair stage now runs
hold repair only where an end misses the 5 ps margin.

Frozen figures and targets
--------------------------

The ``[frozen]`` check passes with the 53 swept cells listed:

============== ======== ============
figure         measured target
============== ======== ============
cells_added    80       at most 160
cells_removed  53        
cells_resized  0         
cells_moved    0         
nets_rerouted  940      at most 1,200
============== ======== ============

Ports, pins, pin order, outline, clock tree and placement are unchanged.
The router rerouted 940 nets, 6.5 for each of the 144 nets whose pins
changed.

Timing, power and drop, before and after
----------------------------------------

=========================== ============== ==============
figure                      1.0 (run 008)  1.1 (run 010)
=========================== ============== ==============
setup slack, SS             +56.7 ps       +54.8 ps
setup slack, FF             +305.1 ps      +292.5 ps
hold slack, SS              +18.2 ps       +16.6 ps
hold slack, TT              +11.9 ps       +11.4 ps
hold slack, FF              +7.5 ps        +6.0 ps
power, workload             67.42 mW       67.43 mW
IR drop VDD, VSS            2.06%, 1.98%   2.06%, 1.98%
placed cells (sign-off)     80,987         81,014
wire length                 650,230 um     656,210 um
DRC markers                 0              0
=========================== ============== ==============

``runs/010-eco.png`` (``make eco-picture``) shows where the patch put its
cells. The trigger registers sit at the north edge beside the
``port_contain`` pins, and the ring registers that feed the decoder at the
south. Each new cell was placed at the mean place of the cells on its
nets, so most of the cone, the 16 AND-OR cells of the trigger bits
included, landed in the southern half. Each ``port_contain`` bit now runs
south and back north. A placement by the loads of each cell would have
kept those cells beside the trigger registers and left one decoder net to
cross the die. This was seen only after run 011 had started, so it was not
changed.

.. image:: 010-eco.png

The worst hold end is the same in both, ``st0_req_desc[6]``, away from the
patch. Its 1.5 ps come from rerouted neighbours. The worst setup at FF is
now the new ``port_contain[0]`` to ``u_contain.trigger[0]`` path, which
has 292.5 ps in hand.

At the pins, the timing models of ``make views-eco`` differ from those of
1.0 only on ``port_contain``, whose setup time at SS rose from -118.3 to
+53.3 ps and hold time fell from 196.4 to 117.2 ps. The ECO removed the
hold buffers of the old path, and the new path runs through the placed
cone. Every other port group moved by 3.0 ps or less. The pin list and
abstract are unchanged.

Checks
------

Sign-off, run 010 (layout and logic) with the later function run::

  PASS  frozen       7 of 7 items passed, 227 s
  PASS  equiv        6 of 6 items passed, 930 s
  PASS  rtl          7 of 7 items passed, 1211 s
  PASS  ir           2 of 2 items passed, 1507 s
  PASS  drc          3 of 3 items passed, 1723 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  bench        16 of 16 items passed, 125 s
  PASS  coverage     3 of 3 items passed, 128 s

In the first run the bench, coverage, mutants and gatesim checks failed:
the patch then held the RTL and the old testbench, whose ring test still
took 0x07 for an unlisted address. The copy of the sources was also
rebuilt while the run read it, which stopped coverage and mutants.
Bench, coverage and mutants were run again on the patch with its testbench
(16 of 16 bench items, ``bench_req_rate_pct`` and ``bench_rel_rate_pct``
100). Coverage is 99.26% of lines and 98.94% of branches, and the mutant
check catches 27 of 30 and 17 of 20. The one mutant drawn in the new logic
(``soft_trigger[10]`` inverted in ``dpc_regs``) was caught. Of the six
survivors, five are those explained in run 004 (1, 19, 91, 92 and 111).
Survivor 30 is new to this draw: bit 49 of the pending-write fold of
``dpc_contain`` (source 3, destination 1) inverted. It lies in the logic of
1.0 and was not analysed in this run, so it has no better test yet.
Gate simulation of the new bench is left to the clean run (011).

The testbench of the patch runs the trigger test after the ring test, in
the run ``+test=ring,trigger``, because the design check allows twelve
bench runs at most. A later test in such a run starts from both resets
with every port recovered, after the end checks of the test before.

Own checks on the ECO layout: ``make equivalence-eco`` proved the patched
RTL equal to its netlist (29 s) and that netlist equal to the final
netlist of the ECO (16 s), and its self-test refused both bad copies.

The four-state reset check on the final netlist (``make eco-xcheck``)
fails as it does on the 1.0 netlist: ``cpl_valid`` is unknown from cycle
382. The cause, in ``signoff/pending``, is the clock-gate enable of free
list 6, which decodes the destination of log words that were never
written, without their valid bit. The patch does not touch that logic.

Not checked: gate simulation of the trigger test (run 011 does it), and
the abstract in a top-level place and route.
