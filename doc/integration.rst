Integration notes
=================

Puyo-DPC is one flat hard block, ``dpc``, placed beside the switch crossbar.
These notes are for the chip integrator. The behaviour at the ports is in
``doc/interface.rst``.

Views
-----

``make views`` builds the hand-off views from the committed sources into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - ``dpc.gds``
     - layout, M1 to M7 only, macros merged
   * - ``dpc.lef``
     - abstract with pins and obstructions on M1 to M7
   * - ``dpc_SS.lib``, ``dpc_TT.lib``, ``dpc_FF.lib``
     - timing model, written in one session per corner
   * - ``dpc.v``
     - final netlist
   * - ``dpc_SS.spef``, ``dpc_FF.spef``
     - parasitics
   * - ``dpc_func.sdc``, ``dpc_shift.sdc``
     - constraints by mode
   * - ``asap7_7m.lef``
     - the seven-layer technology LEF

The seven-layer technology is derived from the installed ASAP7 kit at build
time (``tech/``). It removes M8, M9 and every layer above them with their
vias and via rules, and writes tracks for M1 to M7 only.

Pins
----

* West edge: the four station links, station 0 at the north end. Each
  station's pins face its own logic band.
* North edge: ``port_contain`` and ``port_block``, port 0 at the west end.
* East edge: ``clk`` and ``rst_n`` at mid-height, then ``cpl_*``.
* South edge: the register ring and scan.

Clocks and resets
-----------------

``clk`` runs at 900 MHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Port budgets count from the mean clock arrival at the block's port
registers, as the timing model gives it. The core clock's insertion delay is
at most 350 ps, so the crossbar and port neighbours can balance with it.

Both resets are asynchronous at the pins and synchronized inside. Their
least lengths are in the interface. The switch abandons its side of all
transfers on the unit's links whenever it asserts ``rst_n``.

Power
-----

The block's supply pins are the M7 strap ends on the north and south edges
and the M6 strap ends on the west and east edges. The switch grid, which
shares M6 and M7 with the block, joins them there. The block's own static
drop is budgeted at 3% of the supply per rail. Since the drops of the
levels add, the switch must leave room for it in its own budget. The SRAM
power used for the IR analysis (1.5 mW per 128x64, 1.0 mW per 256x34) is
an estimate, because the macros' power is not characterized.

Test
----

Full scan with mux-D scan flops. Chains 0 to 6 are on ``clk`` and chain 7 on
``ring_clk``; in shift mode both clocks run at 100 MHz. ``scan_mode`` high
bypasses the reset synchronizers so the tester controls the resets.
``scan_en`` is the clock gates' test enable.
