Integration notes
=================

Puyo-DPC is one flat hard block, ``dpc``, placed beside the switch crossbar
and closed in ASAP7 on the seven-metal stack (M1 to M7). These notes give
what the switch needs to place, feed, clock and time it. The behaviour at
the ports is in ``doc/interface.rst``.

Figures marked (008) come from the layout and sign-off of run 008
(``runs/008-drc-ir-equivalence.rst``) or from ``make views`` on that
layout, the first that passed sign-off. Those marked (006) come from run 006
and were not measured again.

Outline
-------

The die is 130.464 x 194.400 um (008), with its origin at the lower left
corner. The core is inset by 2.16 um on every side and holds the cell
rows, the eight ``fakeregfile_128x64`` scoreboard banks and the four
``fakeram7_256x34`` log macros. No cell is placed in the 2.16 um ring,
which holds the pins and the ends of the supply straps. The long edges
face west and east.

Pins
----

Signal pins sit on the die edge, on M4 on the west and east edges and on
M5 on the north and south edges. Each pin shape is 0.084 um deep and
0.024 um wide. Buses run in index order unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, in order
     - span (um) (008)
   * - west
     - station 0 at the north end, then 1, 2 and 3. Within a station, from
       north to south: ``req_valid``, ``req_desc`` (bit 0 first),
       ``rel_valid``, ``rel_desc``, ``req_ready``, ``rel_ready``,
       ``grant_*``, ``purge_*``
     - y: st0 144.7 to 157.3, st1 97.2 to 109.8, st2 84.5 to 97.1,
       st3 37.0 to 49.6
   * - north
     - ``port_contain[p]`` and ``port_block[p]`` side by side, port 0 at
       the west end
     - x: 45.1 to 48.1
   * - east
     - ``rst_n``, ``clk`` at mid-height, then ``cpl_desc``, ``cpl_ready``
       and ``cpl_valid`` to the north
     - y: 96.2 to 108.4
   * - south
     - ``scan_in[k]`` and ``scan_out[k]`` of chain k (0 to 6) under the
       k-th seventh of the core; ``scan_en``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_*``, ``ring_out_*`` and ``scan_mode`` in
       the middle; ``scan_in[7]`` at 32.7 and ``scan_out[7]`` at 83.8
     - x: chains at 14.0, 31.9, 49.8, 68.1, 83.6, 98.5 and 116.3; ring
       39.2 to 48.7

Each station's pins lie within its own quarter of the west edge, facing the
station's logic band. The pin places are set in ``flow/floorplan.tcl`` and
are read here from the routed DEF.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with no power switch.
Its grid ends in supply pins on its edges only, so the switch grid must
join it there:

* north and south edges: the ends of the M7 straps, 29 a net on each edge,
  0.544 um wide and 1 um deep;
* west and east edges: the ends of the M6 straps, 43 a net on each edge,
  0.544 um wide and 1 um deep.

The M6 pairs stand 3.52 um apart over the middle band and 6.4 um apart
towards the north and south edges, and the M7 pairs 3.2 um apart over the
middle band and 6.4 um (west) and 7.04 um (east) towards the edges that M6
feeds. Inside the block, M4 and M3 straps join them to the rails. The
strap ends and their coordinates are listed under ``[power]`` in
``signoff/dpc.toml``, and ``make power-sources`` prints them from the grid.
The drop figures below assume that every strap end is joined.

The static drop of the block is 2.06% on VDD (14.4 mV) and 1.98% on VSS
(13.9 mV) against a limit of 3% (008). Both peak beside ``g_bank[2]`` in
the middle of the die. These are estimates:

* the workload test gave 67.4 mW for the block (008);
* the SRAM macros have no characterized power, so each ``fakeregfile_128x64``
  is taken at 1.5 mW and each ``fakeram7_256x34`` at 1.0 mW;
* the grid is fed at the strap ends listed under ``[power]``, as ideal
  sources.

The drop of the switch grid up to the pins adds to these figures, so the
switch must leave room for the block's share in its own budget.

Clocks
------

``clk`` runs at 1.0 GHz (1.000 ns) in the current releases, 1.4.1 and
2.0, as it has since release 1.3. Releases 1.0 to 1.2 run it at 900 MHz
(1.111 ns). ``ring_clk`` runs at 100 MHz in every release, asynchronous to
``clk``. Insertion delay and skew of ``clk`` at the flops, on sign-off's
parasitics, from the clock check of each release (``make
check-clock-routed`` for 1.0, ``metal-check-clock`` for 1.4.1 and
``dpc64-check-clock`` for 2.0):

======= ======= ============================ =========== =========== ====================
release ``clk`` insertion delay at SS (ps)   skew SS     skew FF     run
======= ======= ============================ =========== =========== ====================
1.4.1   1.0 GHz 241.5 to 287.5               46.0 ps     41.1 ps     025, the tree of 1.4
2.0     1.0 GHz 266.0 to 315.7               49.7 ps     41.3 ps     027
1.0     900 MHz 229.9 to 289.9               60.0 ps     44.7 ps     008
======= ======= ============================ =========== =========== ====================

The insertion delay at FF was recorded for 1.0 only: 145.9 to 190.6 ps
(008). In 1.0 the SRAM clock pins, which sit behind their own clock gates,
end the earliest (229.9 ps at SS, against 243.8 ps for the first
register).

The switch balances its neighbouring registers against these figures. The
timing models of each release give its tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` of ``clk`` (1.0: SS 219.4 and 291.0 ps, FF 140.7
and 192.4 ps, at the smallest clock slew of the table; 008).

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers.
The generated SDC of each mode names the register nearest that mean at all
three corners as ``-reference_pin``. Every input has a least delay of 0,
every output a least external delay of 0. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF. The clock uncertainty is
30 ps for setup and 8 ps for hold, and the derates are 5% on cells and
nets, 10% on the SRAM macros.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func, max (ps)
     - shift, max (ps)
   * - ``st*_req_valid``, ``st*_req_desc``, ``st*_rel_valid``,
       ``st*_rel_desc``
     - clk
     - input 500
     - 10,000 from the pin, no hold
   * - ``st*_req_ready``, ``st*_rel_ready``, ``st*_grant_*``,
       ``st*_purge_*``
     - clk
     - output 550
     - 10,000 to the pin, no hold
   * - ``port_contain``
     - clk
     - input 610
     - 10,000 from the pin, no hold
   * - ``port_block``
     - clk
     - output 550
     - 10,000 to the pin, no hold
   * - ``cpl_ready``
     - clk
     - input 500
     - 10,000 from the pin, no hold
   * - ``cpl_valid``, ``cpl_desc``
     - clk
     - output 550
     - 10,000 to the pin, no hold
   * - ``ring_in_*``
     - ring_clk
     - input 4,000
     - 10,000 from the pin, no hold
   * - ``ring_out_*``
     - ring_clk
     - output 4,000
     - 10,000 to the pin, no hold
   * - ``scan_in[0:6]``, ``scan_out[0:6]``
     - clk
     - 1,111 from or to the pin, no hold
     - input and output 4,000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ring_clk
     - 1,111 from or to the pin, no hold
     - input and output 4,000
   * - ``rst_n``
     - clk
     - 1,111 from the pin, no hold
     - 10,000 from the pin, no hold
   * - ``ring_rst_n``
     - ring_clk
     - 10,000 from the pin, no hold
     - 10,000 from the pin, no hold

In shift mode both clocks run at 100 MHz, ``scan_en`` and ``scan_mode``
are held at 1, and the functional ports carry nothing that is launched or
captured. In func mode both are held at 0. The crossings between the two
clocks are bounded to one ``clk`` period in both modes.

Resets
------

Both resets are asynchronous at the pin and active low. Each is
synchronized to the rising edge of its own clock for assertion and for
release, by two flops, so the clock must run while the reset is low:

* the synchronized reset asserts at the second rising edge after the pin
  falls and releases at the second rising edge after it rises;
* the least low time is 4 cycles of ``clk`` for ``rst_n`` and 4 cycles of
  ``ring_clk`` for ``ring_rst_n``. A shorter pulse may or may not reset
  the domain;
* either reset may be asserted at any time, alone or with the other, and
  no order between them is needed. After either reset ends, the access in
  the first cycle is served;
* while the core is in reset, the ready and valid outputs are low and
  ``port_block`` is all ones. The switch abandons its own side of the
  station and completion transfers when it asserts ``rst_n``.

In scan mode (``scan_mode`` high) the synchronizers are bypassed and the
tester drives the resets directly.

Scan
----

The block has eight mux-D scan chains, stitched by location after
placement. ``scan_en`` selects shift and is also the test enable of the
clock gates.

====== ============ =============== ===================================
chain  clock        flops           pins
====== ============ =============== ===================================
0 to 6 ``clk``      1,463 to 1,464  ``scan_in[k]``, ``scan_out[k]``
7      ``ring_clk`` 113             ``scan_in[7]``, ``scan_out[7]``
====== ============ =============== ===================================

The chain lengths are those of the run 008 layout (``5_place.log``).

Routing over the block
----------------------

The block uses every layer from M1 to M7, and M7 is its top supply layer.
The abstract therefore blocks M1 to M7 over the whole die, and the stack has
no layer above M7, so no wire of the switch can cross the block. Signals and
supply reach it only at its edges, and the switch routes around it. The
switch grid on M6 and M7 meets the block's strap ends at the die edge.

Vt mix
------

The routed block has 80,987 standard cells: 79,637 LVT, 1,306 SLVT (1.6%)
and 44 RVT, against a limit of 32% SLVT (008, ``scripts/check_vt.py`` on
``final.def``). The RVT cells are the clock gates that the RTL instantiates.

Views
-----

``make views`` builds the hand-off views from the routed database into
``build/views/`` and checks them. Any failing step stops it.

======================================= =================================================================
view                                    contents
======================================= =================================================================
``dpc.gds``                             layout, M1 to M7 only, checked to hold no shape above M7
``dpc.lef``                             abstract: signal pins, ``VDD`` and ``VSS`` pins at the strap
                                        ends, obstructions on M1 to M7 over the whole die
``dpc_SS.lib``, ``dpc_TT.lib``,         timing models, each written in a session with its corner's
``dpc_FF.lib``                          libraries only
``dpc.v``                               routed netlist, with tap and filler cells
``dpc_SS.spef``, ``dpc_TT.spef``,       parasitics of the routed block as sign-off extracted them (one
``dpc_FF.spef``                         set of wire rules serves all three corners in this kit)
``dpc_func.sdc``, ``dpc_shift.sdc``     constraints of each mode; each reads on its own against
                                        ``dpc.v`` without a warning
``asap7_7m.lef``                        the seven-layer technology LEF
``model_compare.rpt``                   the models against the routed design's own timing
======================================= =================================================================

The models are written without the inputs' driving cell, which would
otherwise count into every arc. They take the flow's own mode of the
constraints, which times the shift paths at the functional clock beside the
functional ones, so that the scan ports have arcs too. The SRAM macros have
only typical timing, so each model says in its ``comment`` that its figures
are estimates.

The views carry the parasitics that sign-off extracted from the same final
layout. ``make views`` copies each corner's SPEF from that sign-off run
(``VIEW_SIGNOFF``, by default ``build/signoff/full``) and writes the models
and the mode SDCs on it. ``scripts/check_parasitics_source.py`` first checks
that the run read exactly this ``final.def`` (its SHA-256 in the run's
``report.json``), and the target fails otherwise. Where no such run exists,
the target starts one.

Until run 019 the views extracted the routed database again with the layout
tool's own extractor. On the layout of release 1.2 that extraction holds
138.6 pF of wire capacitance against sign-off's 120.0 pF, from the same DEF
and the same rules file (``rcx_patterns.rules`` of the kit). Its split is
different too: 98.2 pF to ground and 40.4 pF of coupling, against 45.9 and
74.2 pF, and the median net carries 20% more. Sign-off's figure is
reproduced to the last digit by OpenROAD's extractor on the same DEF, with
or without sign-off's via resistances (which change resistance only), so the
difference lies in the layout tool's extraction engine. It is not corner
scaling: both write one SPEF for all three corners. Models written from the
heavier parasitics gave 1.2 a minimum period of 1117.7 ps at SS, above the
1,111 ps clock, where sign-off passed every path (017). From sign-off's
parasitics the same layout gives 1069.8 ps (019).

The models leave out the clock uncertainty and give clock-to-output
without the 5% derate, so the switch applies both, as for any cell.
``model_compare.rpt`` times the routed design on the same parasitics as the
models. For the views of 1.2, the differences are then exactly the
uncertainty on every input group (30.0 ps setup, 8.0 ps hold), and the
derate and the load model on the outputs (019):

====== ======================== ========================== ===========================
corner setup, model - design    hold, model - design       clock to output, late / early
====== ======================== ========================== ===========================
SS     -29.9 to -30.0 ps        -8.0 ps                    -13.0 to -33.8 / +6.7 to +18.8 ps
TT     -29.9 to -30.0 ps        -8.0 ps                    -9.2 to -24.8 / +5.0 to +13.9 ps
FF     -29.9 to -30.0 ps        -8.0 ps                    -7.0 to -19.3 / +4.0 to +11.3 ps
====== ======================== ========================== ===========================

The seven-layer technology LEF is derived from the installed ASAP7 kit at
build time (``tech/make_tech_lef.py``). It removes M8, M9 and every routing
and cut layer declared after M7, with their vias and via rules, and the
tracks are made for M1 to M7 only. The kit declares ``Pad`` as a routing
layer after M9, reached only by V9 from M9. Once V9 and M9 are gone no via
reaches it, and left in it would stand as an unconnected top routing layer
above M7, so the script drops it too.

Release 1.1
-----------

Release 1.1 adds register ``TRIGGER`` (word address 0x07, see the Software
trigger section of the interface specification) as a functional ECO on the
layout of release 1.0. It also makes the free lists' clock gates open for a
purge pass only on a live log record (``eco/purge_gate.patch``), which
changes no function and nothing at the pins. The interface text of 1.1 is
the copy that ``make eco-source`` writes to
``build/eco/src/doc/interface.rst``, with ``eco/trigger.patch`` applied.
Its views are built by ``make views-eco`` into ``build/views_eco`` and
replace those of 1.0. Each release's views carry the interface
specification of that release as ``interface.rst``: ``build/views`` that of
1.0 (``doc/interface.rst``), ``build/views_eco`` that of 1.1. Figures
marked (012) come from run 012 (``runs/012-eco-gate.rst``).

Nothing changes at the pins. The outline, pin shapes, pin order, supply
pins, straps and clock tree are those of 1.0, which the ECO's ``[frozen]``
check holds (012). The abstract LEF has the same pins, and the Liberty
models have the same pins and arcs.

In timing, mainly ``port_contain`` moves. The ECO replaced its path to the
trigger registers, and the hold buffers on the old path went with it. The
model's setup and hold times of the group, largest over the 16 pins (012):

====== =========================== ===========================
corner setup time, 1.0 / 1.1       hold time, 1.0 / 1.1
====== =========================== ===========================
SS     -118.3 / +25.4 ps           196.4 / 125.7 ps
TT     -101.2 / -4.6 ps            160.2 / 103.7 ps
FF     -92.0 / -20.9 ps            142.2 / 98.0 ps
====== =========================== ===========================

Both stay within the port budget of the specification (input delay up to
0.61 ns), and sign-off's slack check passes with it (012). Every other port
group moved by 8.6 ps or less: the hold time of ``st*_req*`` at SS rose from
222.8 to 231.4 ps and the early clock to output of ``st*_ready`` from 425.6
to 434.0 ps, as wires beside the rerouted nets moved. Inside the block,
setup at SS is +49.0 ps and hold at FF +4.3 ps (012), against +56.7 and
+7.5 ps in 1.0.

The figures above take each table at zero input transition (and 5 fF of
load for outputs). ``scripts/compare_views.py``, which compares the models of
two releases group by group, takes the largest entry of each table over the
group's pins instead: there ``port_contain`` reads -69.4 / +61.7 ps setup and
222.2 / 151.4 ps hold at SS for 1.0 / 1.1, and every other group moves by
8.6 ps or less, as above.

Release 1.2
-----------

Release 1.2 is the design of 1.1 laid out anew for area and power
(``doc/plan.rst``, Release 1.2). Its RTL, ports, pin shapes, pin order,
outline and macros are those of 1.1: ``signoff/dpc_recovery.toml`` holds
ports, pins, pin order and outline to the final layout of 1.1 (frozen
check, 017), and the abstract has the same pins. The interface is that of
1.1; ``make views-recovery`` builds the views into ``build/views_recovery``
with that interface specification as ``interface.rst``. Figures marked
(017) come from run 017 (``runs/017-release-1.2.rst``).

Everything inside is new: placement, clock tree, scan chains, repairs.
So the timing at the pins changes, within the port budgets, which sign-off's
checks of the 1.2 layout hold (017). Re-time the block with the views of
1.2. Largest table entries over each group's pins
(``scripts/compare_views.py``, 1.1 / 1.2, ps; 017). These come from the
views of run 017, which carried the second extraction. The views of both
releases from sign-off's parasitics (run 021) move the same way, for
example ``st*_req_valid`` setup 205.6 / 276.4 and hold 230.6 / 167.9 ps at
SS:

================== ====== ====================== ====================== ======================
group              check  SS                     TT                     FF
================== ====== ====================== ====================== ======================
``st*_req_valid``  setup  210.5 / 295.4          141.6 / 197.5          99.9 / 138.5
``st*_req_valid``  hold   235.1 / 167.2          185.9 / 138.6          160.8 / 123.5
``st*_req_desc``   setup  263.8 / 296.0          177.0 / 197.8          130.7 / 140.7
``st*_req_desc``   hold   257.1 / 210.4          195.6 / 166.0          164.7 / 144.2
``st*_rel_valid``  setup  202.5 / 273.1          137.4 / 186.6          98.7 / 136.7
``st*_rel_valid``  hold   224.1 / 181.8          177.1 / 147.1          154.4 / 128.9
``port_contain``   setup  61.7 / 46.1            36.0 / 33.7            19.7 / 23.7
``port_contain``   hold   151.4 / 198.1          122.0 / 158.1          111.8 / 135.9
``cpl_desc``       late   857.5 / 678.2          604.7 / 477.6          462.9 / 366.0
``cpl_desc``       early  404.0 / 361.3          304.9 / 270.9          248.2 / 219.8
``port_block``     late   852.3 / 680.7          606.9 / 486.3          469.6 / 377.0
``port_block``     early  387.1 / 342.3          292.3 / 256.9          238.4 / 209.1
``rst_n``          setup  -81.6 / 60.8           -62.2 / 41.8           -51.6 / 24.8
``scan_en`` (clk)  setup  205.8 / 600.7          154.0 / 416.4          128.0 / 307.1
================== ====== ====================== ====================== ======================

* The station inputs need up to 85 ps more setup time and up to 68 ps less
  hold time: their capture registers sit on new leaves of a new tree, behind
  new port buffers and wires (``make rec-port-hold``, ``doc/plan.rst``).
* Clock to output moves both ways. The core outputs come earlier, at the
  latest by up to 179 ps and at the earliest by up to 65 ps
  (``st*_purge_valid``); some come later: ``cpl_valid`` early +37.7 ps, and
  on ``ring_clk`` ``ring_out_frame`` late +39.2 ps, ``ring_out_valid``
  early +43.6 ps and ``scan_out[7]`` early +58.4 ps (SS). A receiver that
  met hold or setup with 1.1 by less than these changes must be checked
  again.
* ``scan_en`` needs 600.7 ps of setup against ``clk`` at SS: the layout of
  1.2 gives its tree the whole functional period in the flow's own mode,
  since sign-off times it only in mode shift (10 ns, 4 ns for the outside).
  At the top, time ``scan_en`` in mode shift as the block's ``dpc_shift.sdc``
  does.
* The models' ``minimum_period`` of ``clk`` at SS was 1117.7 ps in the
  views of run 017, above the 1,111 ps period, from one path
  (``g_station[1].u_station.slot_next[2]`` to ``slot_next[0]``) that missed
  setup by 6.7 ps on the views' second extraction. Written from sign-off's
  parasitics (run 019, same layout), the SS model gives 1069.8 ps, in line
  with sign-off's worst setup slack of +42.3 ps at 30 ps of uncertainty
  (017). The SPEF handed on is sign-off's.

Every other group moved as the table of the full report shows
(``compare_views.py build/views_eco/dpc_SS.lib build/views_recovery/dpc_SS.lib``).

Release 1.3
-----------

Release 1.3 is the design of 1.1 closed at 1.0 GHz (``doc/plan.rst``,
Release 1.3). Its RTL, ports, pin shapes, pin order, outline and macros are
those of 1.2, which ``signoff/dpc_grade.toml`` holds against the final
layout of 1.2 (frozen check, 020). The interface and its cycle behaviour
are those of 1.1, at a ``clk`` period of 1.000 ns: the locked bench passes
at that period with the same rates and cycle counts. ``make views-grade``
builds the views into ``build/views_grade``, from the parasitics of the
sign-off run of 1.3 (``build/signoff/grade_full``), with the interface
specification of 1.1 as ``interface.rst`` and both mode SDCs at 1.000 ns.
Figures marked (020) come from run 020 (``runs/020-release-1.3.rst``).

The port budgets are those of every release, in absolute time: station
inputs 500 ps, ``port_contain`` 610 ps and outputs 550 ps from the mean
clock arrival. So the block's pins behave as before, but the logic behind
them has 111 ps less of the period, and a top that moves to 1.0 GHz must
still meet those budgets outside. The SS model gives ``clk`` a minimum
period of 979.4 ps (1.2: 1069.8 ps; 020). Largest table entries over each
group's pins (``scripts/compare_views.py``, 1.2 / 1.3, ps; the views of 1.2
as run 019 wrote them, those of 1.3 from run 020):

=================== ====== ====================== ====================== ======================
group               check  SS                     TT                     FF
=================== ====== ====================== ====================== ======================
``st*_req_valid``   setup  276.4 / 208.2          184.5 / 141.2          128.9 / 101.4
``st*_req_valid``   hold   167.9 / 195.8          139.0 / 157.3          123.9 / 136.7
``st*_req_desc``    setup  289.6 / 225.9          193.0 / 149.9          137.2 / 106.9
``st*_req_desc``    hold   207.3 / 223.8          164.8 / 173.7          144.1 / 147.9
``st*_rel_valid``   setup  261.9 / 203.7          180.1 / 134.6          132.2 / 98.0
``st*_rel_valid``   hold   179.8 / 214.9          146.4 / 170.0          128.1 / 150.7
``port_contain``    setup  44.1 / 9.7             31.6 / 6.1             21.6 / 2.1
``port_contain``    hold   193.0 / 198.9          153.7 / 152.2          131.9 / 127.3
``cpl_desc``        late   664.0 / 694.4          468.6 / 490.5          359.9 / 374.6
``port_block``      late   671.4 / 690.6          480.0 / 498.1          372.6 / 391.8
``port_block``      early  335.3 / 419.7          252.3 / 310.8          205.9 / 249.7
``st*_grant_valid``  late  785.5 / 671.1          562.9 / 484.1          437.2 / 380.0
=================== ====== ====================== ====================== ======================

* Setup times at the station inputs fall by 44 to 68 ps at SS: the cones
  behind them were built faster for the shorter period.
* Hold times rise by up to 35 ps (``st*_rel_valid`` at SS). Among the
  functional inputs they fall by 14.5 ps at most (``ring_in_valid``), and
  ``scan_en`` needs 44.7 ps less against ``clk``. Sign-off's worst hold end
  at FF is again a ring input, ``ring_in_frame[35]`` to
  ``u_ring.cross_addr[3]``, at +5.9 ps (020).
* Clock to output moves both ways, by up to +84 ps early on ``port_block``
  and -123 ps late on ``ring_out_frame`` at SS. A receiver that met hold or
  setup with 1.2 by less than these changes must be checked again.
* The abstract and the Liberty pins are unchanged: the same 746 pins and
  1,430 arcs in both models.

The full table is in the output of
``compare_views.py build/views_recovery/dpc_SS.lib build/views_grade/dpc_SS.lib``.

Release 1.4
-----------

Release 1.4 is 1.3 laid out again with 59 islands of spare cells
(``doc/plan.rst``, Release 1.4). Its RTL, interface and cycle behaviour
are those of 1.3, and its ports, pin shapes, pin order and outline are held
against the final layout of 1.3 (frozen check, 023). ``make views-base``
builds the views into ``build/views_base`` from the parasitics of the
sign-off run of 1.4 (``build/signoff/base_full``), with the interface
specification of 1.1. Figures marked (023) come from run 023.

Nothing changed at the pins: the same 746 pins and 1,430 arcs, and the SS
model gives ``clk`` a minimum period of 978.8 ps (1.3: 979.4 ps; 023). Each
group's largest table entry moved by less than 30 ps against 1.3, except
the setup of ``scan_en`` against ``clk``, which fell by 116.7 ps at SS
(538.7 to 422.0 ps), and the hold of ``st*_rel_valid``, which fell by
31.2 ps (214.9 to 183.7 ps; found on the views of run 025). The clock to
output of ``cpl_valid`` and ``port_block`` rose by 16 to 25 ps late and
early at SS
(``compare_views.py build/views_grade/dpc_SS.lib build/views_base/dpc_SS.lib``).
The spare flops sit on the scan chains, so ``scan_out[0]`` comes from a
spare flop in the shift mode's hold report; that is expected.

Metal-only changes
~~~~~~~~~~~~~~~~~~

1.4 and the releases built on it can take a change in the metal and via
layers alone. The spares are named ``spare_NN_KIND_N`` (island NN), their
inputs sit on the island's tie nets ``spare_NN_low_*`` and their outputs
are open; the spare flops are clocked and on the scan chains. A change is
made so:

1. Write the RTL change as a patch in ``eco/`` on top of those before it,
   with its bench change, and synthesize the patched RTL (``make
   metal-synth`` shows the pattern).
2. State the new logic on the kit's gates in a rules file (as
   ``eco/drain_floor.spares``): the registers that it reads, the gates, and
   the registers whose outputs are split, with the ends whose loads take
   the new value.
3. ``scripts/eco_spares.py`` maps the rules onto the nearest free spares of
   the final netlist and refuses a load that reaches both the named ends
   and others; ``flow/metal_eco.tcl`` rewires the database and routes only
   the nets whose pins changed.
4. Sign off with a configuration whose ``[frozen]`` table keeps
   ``base_layers`` and ``clock_tree`` against the layout before the change
   (as ``signoff/dpc_metal.toml``), prove the equivalence chain, and run
   the scan flush and the reset check on the new netlist.

A change must keep within the setup slack of the paths it touches, since
it can neither buffer nor resize. 1.4 keeps at least 10 ps on every end at
SS, and most paths from configuration registers have far more.

Release 1.4.1
-------------

Release 1.4.1 is 1.4 with one register change made in the metal and via
layers alone (``doc/plan.rst``, Release 1.4.1): values of
``DRAIN_CYCLES`` below 32 act as 32, since the crossbar of the 1.0 GHz
switch needs up to 28 core cycles after a port is blocked to stop
forwarding that port's queued requests. Reads still return the value
written, and the reset value stays 64. The interface specification that
the views of 1.4.1 carry (``build/views_metal/interface.rst``, from
``eco/drain_floor.patch``) has the new ``DRAIN_CYCLES`` row, defines the
drain time once and states that software must not lower ``DRAIN_CYCLES``
while a port is contained. Software that wrote settings of 16 to 31 now
gets a drain of 32 cycles; a top that counted on a shorter drain must
allow for it.

Ports, pin shapes, pin order, outline, the base layers and the clock tree
are held against the final layout of 1.4 (frozen check, 025). ``make
views-metal`` builds the views into ``build/views_metal`` from the
parasitics of the sign-off run of 1.4.1 (``build/signoff/metal_full``).
Figures marked (025) come from run 025.

Nothing changed at the pins: the same 746 pins and 1,430 arcs, no table
entry of the SS model moved by more than 0.5 ps against 1.4, and the SS
model gives ``clk`` a minimum period of 978.8 ps, as 1.4 (025;
``compare_views.py build/views_base/dpc_SS.lib build/views_metal/dpc_SS.lib``).
``make views-metal-compare``, run in the work tree after run 025 with a
new sign-off run of 1.3 for its parasitics (SIGNOFF PASS, 30 checks),
gives against 1.3 the changes that 1.4 gives above, to within 0.5 ps, and
a minimum period of 978.8 ps against 979.4 ps.

Release 2.0 (block ``dpc64``)
-----------------------------

Release 2.0 is the design of 1.4.1 with 64 entries per destination in
place of 40, on an outline of its own (``doc/plan.rst``, Release 2.0). Its
ports, port widths, registers and reset values are those of 1.4.1; the
interface specification that its views carry (``interface.rst``, from
``dpc64/entries64.patch``) lists the values that follow the entry count.
Software sees more outstanding entries: a destination now takes 56 reads
and 64 entries in all before ``RETRY``. The cell in every view is still
named ``dpc``, so a top holds either block, not both. ``make views-dpc64``
builds the views into ``build/views_dpc64`` from the parasitics of the
sign-off run of 2.0 (``build/signoff/dpc64_full``). Figures marked (027)
come from run 027.

The die is 137.808 x 205.200 um (28,278 um²; 1.4.1: 130.464 x
194.400 um), with the core inset by 2.16 um on every side as before, so
the abstract (``dpc.lef``, ``SIZE 137.808 BY 205.2``) is 7.344 um wider
and 10.8 um taller. The pins keep their edges, layers, shapes and the
order along each edge (``make dpc64-check-pins`` against 1.4.1, 027); their
places along the edge are scaled with the core, and the scan pins keep
their distance from the middle of their seventh:

.. list-table::
   :header-rows: 1

   * - edge
     - span in 2.0 (um) (027)
   * - west
     - y: st0 152.8 to 166.1, st1 102.6 to 115.9, st2 89.2 to 102.5,
       st3 39.0 to 52.3
   * - north
     - x: 42.5 to 45.7
   * - east
     - y: 101.5 to 114.5
   * - south
     - x: chains at 14.5, 33.3, 52.2, 71.8, 90.8, 104.7 and 123.2; ring
       41.4 to 51.4; ``scan_in[7]`` at 34.6, ``scan_out[7]`` at 97.0

The supply pins are the ends of the M6 and M7 straps on the four edges, as
in 1.x, at the places of the grid of 2.0: 150 for each rail, listed as the
``[power]`` feed points of ``signoff/dpc64_common.toml``. The static drop
fed there is 2.20% on VDD and 2.19% on VSS (027).

Against the SS model of 1.4.1, the same 746 pins stand, and
``clk`` has a minimum period of 963.9 ps (1.4.1: 978.8 ps). The clock tree
is 29.8 ps longer at its latest (376.4 ps in the model), and the budgets
at the ports moved by up to 65 ps (``make views-dpc64-compare``, 027):

* clock to output rose by 36 to 65 ps late on ``st*_grant_status``,
  ``st*_purge_*``, ``st*_rel_ready``, ``st*_req_ready`` and ``scan_out``,
  and fell by 27 to 44 ps on ``cpl_desc`` and ``cpl_valid``;
* setup at the inputs fell by 20 to 60 ps on ``st*_req_*``,
  ``st*_rel_valid`` and ``cpl_ready``, and rose by 110.7 ps on
  ``scan_en`` against ``clk``;
* hold at the inputs rose by 20 to 54 ps on ``st*_req_*`` and
  ``st*_rel_valid``, and the
  hold of ``scan_en`` against ``ring_clk`` is now -41.1 ps (1.4.1:
  -18.8 ps).

``make dpc64-top-abstract`` placed the abstract of 2.0 in a top of its own
(178.128 x 257.040 um) and had the router join every one of its 746 signal
pins to a top-level pin on M1 to M7: 746 nets joined, 0 violations,
15,910.8 um of wire (027). Its self-test refused a pin buried under the
block's obstructions, a cut wire and a wire on M8.
