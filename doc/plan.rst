Puyo-DPC design plan
====================

Puyo-DPC is the downstream port containment unit of the 16-port switch. This
plan is the specification of its inside: units, pipeline, memories, clocks,
floorplan and the sizes behind them. What the ports and registers show is in
``doc/interface.rst``, which takes precedence where the two differ.

Units
-----

===================== ===== ============================================================
module                count job
===================== ===== ============================================================
``dpc``               1     top: instances and the wiring between them
``dpc_pkg``           1     parameters, descriptor types, helper functions
``dpc_station``       4     request and release pipelines, grant and purge outputs, log slot allocation, log append and purge scan
``dpc_bank_xbar``     1     per-bank round-robin of the four request heads for the write ports, write-data mux, read-port arbitration between a release and the UR engine
``dpc_sb_bank``       8     one 128x64 1R1W macro with registered write inputs, registered read address and a read-data register
``dpc_freelist``      16    busy, non-posted and hold bitmaps of one destination, the next free entry prepared a cycle ahead, the resolution of all frees of one entry
``dpc_pair_counters`` 1     16x16 posted-write counters and the registered nonzero matrix
``dpc_contain``       1     trigger registers, containment fold, block and contained registers, recovery sequencer, per-source non-posted counts
``dpc_ur_engine``     1     drain and timeout timers, walk of non-posted entries, UR completions and discard notices, hold timer
``dpc_cpl_queue``     1     completion FIFO on ``cpl_*``
``dpc_log_ram``       4     one 256x34 single-port macro with registered inputs and a read-data register
``dpc_ring_stop``     1     ring node on ``ring_clk`` and the request/acknowledge crossing to the core
``dpc_regs``          1     registers and counters in the core domain
``dpc_clock_gate``    many  the integrated clock gate cell
``dpc_sync``          many  two-flop synchronizer
``dpc_reset_sync``    2     reset synchronizer with scan bypass
===================== ===== ============================================================

Pipeline
--------

All stages run on ``clk``. Cycle names below are the stages in which a
descriptor is held.

Request pipeline (station k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Q.** A two-entry skid buffer with a registered ready. Each slot keeps a
refuse bit, set in every cycle in which the contained copy shows the
request's source or destination. A request taken at edge e0 is at the head
of the buffer in the cycle after e0; the head is stage A.

**A.** Decode and decide, in the order of the interface: malformed,
refused (refuse bit or contained now), retry (non-posted and the
destination's ``np_ok`` or ``next_ok`` is low), else record. A request to
be recorded asks the crossbar for bank ``dst / 2`` once its destination has
``next_ok``, and a posted write also needs a prepared log slot and no purge
pause. All inputs of the decision are registers: the contained copy,
``next_ok``, ``next_entry`` and ``np_ok`` of each destination, the log
slot. When the bank is granted, the request takes entry ``next_entry[dst]``
(the freelist sets it busy at the end of A) and leaves A. A request that is
refused, retried or malformed leaves A in the cycle it is decided, with no
bank.

**W.** The crossbar registered the scoreboard write beside the macro at the
end of A, and the macro writes it at the end of W. The station registers
the log append at the end of W (the log macro writes in the cycle after),
the pair counter (src, dst) increments at the end of W, and the grant
register loads at the end of W. A posted write in W shows in the fold's
``pending`` matrix.

Scoreboard entry (64 bits, bank ``dst / 2``, address ``{dst[0], entry}``):

======= ============= ======================================================
bits    field         meaning
======= ============= ======================================================
15:0    ``rid``       requester ID
29:16   ``tag``       tag
33:30   ``src``       source port
36:34   ``tc``        traffic class
39:37   ``attr``      attributes
49:40   ``len``       length
50      ``np``        1 for a non-posted request
58:51   ``slot``      log slot of a posted write
63:59   zero
======= ============= ======================================================

Log record (34 bits, log of station ``src / 4``):

======= ============= ======================================================
bits    field         meaning
======= ============= ======================================================
3:0     ``src``       source port
7:4     ``dst``       destination port
13:8    ``entry``     entry index
33:14   ``seq``       append sequence number of the station
======= ============= ======================================================

Release pipeline (station k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Q.** Skid buffer as for requests. **A.** Check that ``dst`` belongs to
station k (else malformed and dropped); ask the crossbar for the read port
of bank ``dst / 2``; wait in A until granted. **R.** The read address is in
the register beside the macro, and the macro reads at the end of R. **D.**
The macro output is valid and the read-data register loads at the end of
D. **M.** 2:1 bank select, match of requester ID and tag, and the claim at
``dpc_freelist[dst]``. The freelist accepts the claim when the entry is
busy, not held and not claimed by anything else in the same cycle. An
accepted release frees the entry at the end of M; for a posted write it
decrements the pair counter (``src``, ``dst``) and frees the log slot in the
log of station ``src / 4``; for a non-posted request it decrements the
source's non-posted count. A refused claim counts as stale.

Every free of an entry cancels the releases in flight in A, R, D and M that
name the same handle: the station compares the handles it holds with every
free of its own destinations (its own releases, the purges of all four
stations, the UR engine's claims, a recovery). A cancelled release is stale
when it reaches M.

A new record also cancels the releases of its handle. A release whose read
is not later than the macro write of a new record sees the old word, which
can match the release while the entry is already busy with the new record.
Such a release is in R, D or M while the write sits in the bank's input
register, so the station compares that register with the handles in R, D
and M and cancels the ones it names.

Release timing: a release taken at edge e0 is in A in the cycle after e0
and, if not kept waiting for the read port, frees its entry at the fourth
edge after e0.

Freelist (one per destination)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

State: ``busy``, ``np`` and ``hold`` bitmaps of ``E`` bits, the count of
non-posted entries, ``next_entry`` and ``next_ok`` (the lowest free entry),
``np_ok`` (count below ``E - POSTED_RESERVE``). In each cycle it takes at
most one allocation (the bank's winner, which takes ``next_entry``), at most
one release claim (from station ``dst / 4``), up to four purge claims (one
from each station), at most one UR engine claim, the hold expiry and the
recovery scrub. ``next_entry`` for the next cycle is the lowest free entry
other than the one allocated now, computed from the registered ``busy``
bitmap, so there is no priority search between the arbitration and the
allocation. A purge, UR or timeout claim clears ``np``, sets ``hold`` and
leaves ``busy`` set; the hold expiry clears ``busy`` and ``hold`` of all
held entries. A release claim clears ``busy`` and ``np``.

Pair counters and containment fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counter (s, d) has three update sources: increment from station ``s / 4``'s
W stage, decrement from station ``d / 4``'s M stage, decrement from station
``s / 4``'s purge scan. All apply in the same cycle. ``nonzero[s][d]`` is
a register loaded from the counter's next value. With ``E`` at most 64 a
counter needs 7 bits.

The fold runs every cycle:

``contained_next = (contained | trigger_q | propagate) & ~recover``

where ``propagate[s]`` is the OR over d of ``contained[d] & (nonzero[s][d] |
pending[s][d])`` and ``pending`` marks the posted (src, dst) pairs in W of
any station. The contained register, the block register at the north pins
and one copy for each station all load from ``contained_next``. A trigger
sampled at edge e0 sets contained at e1; every step of propagation takes
one more cycle, including a write recorded in the cycle in which its
destination became contained, because that write is in W (``pending``)
when the fold first sees the containment.

Purge scan (station k)
~~~~~~~~~~~~~~~~~~~~~~

The log keeps a 256-bit valid bitmap in flops. A slot's bit is set when
stage A takes the slot, like ``busy``, and cleared by the release or purge
of its write. Setting it at the append instead lets the next slot be
prepared from a bitmap that still shows the slot free, so two writes can
share it, and a write in W when its destination is contained then starts
no purge pass (both found by the pipeline model). The next free slot is prepared a cycle
ahead, like ``next_entry``. When the contained set grows and the station
has a valid slot, the station raises a pause that stops posted writes in A.
When no append is left in W or in the log's input register, the pass
starts: it issues a read of slot i in cycle i of the pass, and checks the
record three cycles later against the valid bit and the contained set of
that cycle. A purge claims the entry at the freelist, decrements the pair
counter, clears the valid bit and loads the purge notice register. A
growth of the contained set during a pass sets a repeat flag.

UR engine
~~~~~~~~~

Each destination has a drain timer that starts when it becomes contained.
Each source has a timeout counter of 256-cycle ticks that starts when it
becomes contained. The walker visits destinations in round-robin order. A
destination is eligible when it has non-posted entries and either it is
contained with its drain time passed, or some contained source with its
timeout passed still has non-posted entries. In an eligible destination it
issues a read of each set ``np`` bit in turn, through the crossbar's read
port of that bank, and keeps at most three reads in flight, never more than
the free places in the completion queue. Before it moves to another
destination it waits until its reads are done, so that it never reads an
entry whose claim is still in flight. Three cycles after a read it decides
on the entry: if the entry is still non-posted and no free of it has
passed, it sends a UR completion (destination contained, drain passed) or a
discard notice (source timed out, destination not contained), and claims
the entry. The hold timer restarts on every claim that sets a hold bit and
while a discard notice waits in the engine or the queue; when it reaches
``HOLD_CYCLES`` it expires all held entries.

Bank read ports
~~~~~~~~~~~~~~~

Bank b is read by station ``b / 2``'s release pipeline and by the UR
engine. When both ask in one cycle, the one that did not have the port last
time it was contended wins. The UR engine takes bank b's read data through
an 8:1 mux in its M stage.

Clocks, resets and modes
------------------------

========== ============ ================ ==============
clock      port         func             shift
========== ============ ================ ==============
core       ``clk``      1.111 ns         10 ns
ring       ``ring_clk`` 10 ns, async     10 ns
========== ============ ================ ==============

Each reset is synchronized by ``dpc_reset_sync``: two flops in the clock's
own domain, asserting and releasing on clock edges, and a bypass to the pin
in scan mode. All other flops have a synchronous reset or none, since the
kit has no scan flop with an asynchronous reset. The ready and valid
outputs are gated with the synchronized reset, which changes only at clock
edges, so an output never changes inside a cycle. ``port_block`` is the
OR of the block register and the synchronized reset. The second flop of the
synchronizer is built twice from the first. One copy resets the flops and
the other gates the outputs alone, so that the output paths do not wait
behind the reset tree of every flop.

The ring node and the core registers exchange a request and an acknowledge
level across the clocks, each through ``dpc_sync``. The ring side holds the
address, write flag and data stable while its request is high; the core
side holds the read data and status stable while its acknowledge is high.
The ring side's acknowledge synchronizer resets to 1, so that after a ring
reset the node waits for the core to drop its acknowledge before it raises
a new request. Nothing else crosses.

Clock gates (``dpc_clock_gate``, test enable on ``scan_en``) sit on the
station pipelines, the per-destination freelist state and the log valid
bitmaps. Every gated register has its enable term in the gate's enable, so
the gate changes no function. A freelist gate opens on terms taken from
registers: a request in A for its destination, a release or UR decision in
M that names it, a purge check that names it, the last cycle of the hold
timer and a pending recovery. These cover the allocation, claims, hold
expiry and scrub, which arrive late in the cycle.

Memories
--------

================== ================================== ===== ============ ===========
macro              use                                count size (um)    ports
================== ================================== ===== ============ ===========
fakeregfile_128x64 scoreboard bank, two destinations  8     8.36 x 33.6  1R1W
fakeram7_256x34    ordering log of one station        4     8.93 x 42.0  single port
================== ================================== ===== ============ ===========

Bank b holds destinations 2b and 2b+1 at address ``{dst[0], entry}``, with
both of its clocks on ``clk``.

Both macros have typical timing only (218 ps clock to output, 50 ps setup
and hold), which we derate by 10%. Their inputs come from registers beside
them and their outputs land in a register beside them, so a macro path
never shares a cycle with arbitration or compare logic. Busy, non-posted,
hold and log-valid state is in flops, so a scan test never needs a
read-modify-write of a macro. The kit's model of the register file has the
wrong ports, so the bench uses our own (``tb/models/``).

Size
----

``ENTRIES_PER_DEST`` sets the bitmaps, counters and free searches and moves
the size most. The macros keep their shape at every setting. The first
synthesis gave these counts:

================ =========== ========== ============== =======================
entries          cells       registers  placed cells   run
================ =========== ========== ============== =======================
64               85,665      11,825     93,446         ``runs/001-first-synthesis.rst``
40               73,550      10,609                    ``runs/002-entry-count.rst``
================ =========== ========== ============== =======================

Both are far above the planned 50,000 instances. The plan counted about
11,000 flip-flops and little logic beside them. The flops came out as
planned, but each of the sixteen freelists resolves up to seven frees and
one allocation per cycle on its bitmaps, each station clears log slots
for four release pipelines, and the 256 pair counters each add and
subtract three sources. We set 40 entries, the setting nearest the planned
size. It keeps one request per cycle per station (32 non-posted entries
and 8 for posted writes per destination), and it reduces only the
outstanding capacity.

The planned size is therefore corrected to the count at 40 entries, the
lowest setting the plan allows: about 70,000 synthesized cells and
81,000 placed. The placed count of the final layout (run 008, from
``final.def``) by class:

=========================================== ========
class                                       cells
=========================================== ========
synthesized standard cells kept             67,870
SRAM macros                                 12
logic cones rebuilt by setup repair         1,003
setup buffers                               3,820
hold buffers on functional paths            2,945
hold buffers on scan paths                  2,624
hold buffers on output ports                220
clock tree (buffers and delay cells)        745
port buffers                                711
``scan_en`` buffer tree                     430
tie cells, one for each tied pin            550
design-rule buffers                         69
total                                       80,999
=========================================== ========

Sign-off counts standard cells only, so its figure is 80,987 placed and
69,532 synthesized, the twelve macros less. Synthesis gave 69,544 cells
with the macros, so layout adds 16%. Run 006 added 29%
(87,896 from 68,360), of which 12,753 were hold buffers. The hold repair
then kept 20 ps in hand at every end, which the short paths into the SRAMs
need, and 7,715 of its buffers fed only scan inputs. The flow now keeps the
20 ps only at the SRAM inputs and 5 ps elsewhere. The scan-path hold buffers
that remain cover the clock skew between neighbouring flops on different
leaves of the tree, since the chains are stitched by place before the tree
is built.

Floorplan
---------

The outline is fixed at the size that 52% starting utilization gave the
frozen RTL at 40 entries: 8,698 um² of cells and 3,747 um² of macros
(run 006) over 0.52 give 23,932 um². As a 3:2 rectangle with its long
edges west and east, in width steps of 0.432 um (site and M5 pitch) and
height steps of 2.16 um (rows and M4 pitch), that is a core of
126.144 x 190.080 um. With the 2.16 um ring for the pins and the grid's
edge it gives a die of 130.464 x 194.400 um (25,362 um², against the
outline goal of 25,400 um²). ``flow/floorplan.tcl`` holds these figures as
values and stops when a netlist would fill more than 56% of the core at the
start, so that every later change fits inside the outline.

* Station k owns the k-th quarter of the core from the north edge, and its
  pins sit on the west edge of that band, station 0 at the north end.
* The logs stand in two columns east of the station logic, stations 0 and
  2 in the western one and 1 and 3 in the eastern one, each centred on its
  band, so no log is stacked against another.
* The banks stand in two columns east of the logs. Banks 0 and 2 abut
  vertically, as do 4 and 6, 1 and 3, 5 and 7. Two pairs take
  2 x 67.2 = 134.4 um, which leaves 55.7 um for the channel between them
  and the gaps to the core edge. The even column is placed R0 with its pins
  facing west, the odd column MY with its pins facing east.
* Every gap between two macros, and between a macro and the core edge, is
  0 or at least 14 um, because shorter rows get no tap cells.
* The pair counters, ``dpc_contain`` and the UR engine are left to the
  placer, which pulls them east of the banks and toward the north pins.
* ``port_contain`` and ``port_block`` are on the north edge, ``clk``,
  ``rst_n`` and ``cpl_*`` on the east edge, ring and scan on the south edge.

Timing plan
-----------

The period is 1,111 ps at SS (0.63 V, 100 C) with 5% OCV and 30 ps of setup
uncertainty. Paths that would be long are registered in the RTL:

* The containment fold is a 16 x 16 AND-OR on registered ``nonzero`` and
  ``pending`` bits feeding replicated ``contained`` registers, one copy at
  the pins and one for each station.
* The bank crossbar arbitrates and muxes the write data in stage A, and the
  macro inputs are registered beside the macro.
* Macro read data (240 ps with the derate) lands in a register beside the
  macro, and the bank select comes a stage later.
* The prepared free entry and log slot take the priority search off the
  arbitration path.
* The clock-gate enables come from registers only.
* The reset synchronizer's last stage drives two bypass cells, one for the
  reset tree and one for the output gating, so that the outputs do not
  wait behind the reset tree. Each bypass is a kit AND-OR cell with
  ``scan_mode`` beside the raw pin, so that case analysis blocks the pin in
  functional mode.

Clock tree, grid and layers
---------------------------

The insertion delay on ``clk`` is at most 350 ps and the skew at most
80 ps, measured by ``scripts/clock_tree.tcl`` over every register and macro
clock pin. The clock enters at mid-height on the east edge. The tree is
built from a centre tap, with every gated net listed so that gated and free
branches are balanced, and the macro clock pins hang on the register tree.

The grid has M1 and M2 rails, narrow M3 straps under the M5 straps, M4
straps, M5 straps (0.504 um every 2.688 um) and M6 and M7 straps (0.544 um).
The block is fed only at its edges and most of its current is drawn by the
bank column in the east half, so the current has to cross the die sideways.
M4 (pairs of 0.408 um every 2.304 um over the middle band) and M6 carry it
from west to east, and M7 from north and south. The M6 and M7 pairs stand
closer over the banks (3.52 and 3.2 um) than toward the edges that the
other layer feeds (6.4 and 7.04 um). The M3 straps (0.09 um) take the rails
up to M4 and M5, and stay narrow so that the cells under them keep their M3
pin access. The supply pins are the M7 strap ends on the north and south
edges and the M6 strap ends on the west and east edges, because the switch
reaches the block only at its edges and has no layer above M7. The sign-off
IR run is fed at these points. Straps take at most 30% of the tracks of M3,
M4, M6 and M7 (``scripts/check_straps.py``: 10.4%, 29.6%, 29.7% and 29.9%).
The SRAM power for the IR run is an estimate (1.5 mW per 128x64, 1.0 mW per
256x34), since the macros have no power data.

Each macro port is clocked through a clock gate whose enable is the macro's
own input register, so that a macro's clock pins, which draw its power at
every edge, toggle only in cycles that use that port.

Signal wires use M2 to M7. M1 carries only the via landings on the cell pins,
because router wires on M1 across a pin's stub broke V0.M1.AUX.3.

The seven-layer technology is derived at build time (``tech/``): every
layer above M7, with its vias and via rules, is removed from the kit's
technology LEF, and tracks are written for M1 to M7 only. Its check
refuses the kit's own LEF and a GDS with any shape above M7.

RTL freeze
----------

The RTL is frozen at commit e2cea79. The sign-off coverage check passes on it
(99.3% of lines and 98.2% of branches against 90%, ``signoff run --only coverage`` at commit
a812c5c), and it runs in CI from here on. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit. Three have been made since, each with its report:

========= ======================================================= ===========================================
commit    change                                                  reason
========= ======================================================= ===========================================
e515a3d   reset synchronizer: one load on stage 1, bypass as      crossings check, run 006
          kit AND-OR cells
e226b39   macro clocks gated by their enables                     power and IR reports, run 007
e226b39   UR walk reads freed entries in range                    synthesis warning, equivalence job
========= ======================================================= ===========================================

Release 1.1: software trigger ECO
---------------------------------

Release 1.1 adds register ``TRIGGER`` (``doc/interface.rst``, Software
trigger) as a functional ECO on the routed database of release 1.0. The RTL
and scripts of 1.0 stay as they are, so ``make`` still rebuilds the 1.0
layout exactly. The change to the RTL, testbench and interface document is
``eco/trigger.patch``, which ``make eco-source`` applies to a copy in
``build/eco/src``. That copy is the design of release 1.1.

The write bit of a port is ORed into the port's trigger register, so the
change alters the next state of two groups of registers only, as listed in
``eco/trigger.regs``:

* ``u_contain.trigger``, which now also loads the write bits;
* ``u_ring.cross_status``, since address 0x07 now answers OK.

No register, port, pin, clock or macro is added.

Release 1.1 also holds a second change, ``eco/purge_gate.patch``, applied
after the first. A purge pass reads every listed log slot, and a slot that
was never written reads an unknown record. Its destination field reached the
clock-gate enables of all 16 free lists, whose term for the purge pass did
not look at the slot's valid bit. The function is unchanged: only a live
record can be claimed, so the gate opened for nothing. The four-state reset
check on the routed netlist, however, saw the unknown enable clock an
unknown value into free list 6 and then ``cpl_valid`` (finding SO-8 in
``doc/design_review.rst``). The patch takes the purge term of the free
lists' enables as ``check_valid[2] & check_live`` of each station; the log's
own clock gate keeps ``check_valid[2]``.

This change alters no register's next state, so it has no cone to copy.
``eco/purge_gate.rewire`` names, for each station, the signal register, the
qualifier register and the clock gates. ``scripts/eco_rewire.py`` follows
the signal register's output in the routed netlist of 1.0 through buffers
and inverters to the first gates, keeps those whose whole forward cone ends
on the listed enables only, and fails unless every listed enable is reached
through them alone. Those loads move to one new two-input gate for each
station, which forms the AND of the two registers. The equivalence step proves the
result against the patched RTL.

The ECO runs in three stages of its own, in ``build/dpc_eco``:

1. Synthesis of the patched RTL, with the same script and settings as 1.0.
   ``scripts/eco_cone.py`` takes from its netlist the input cones of the
   listed registers, back to register outputs, kept cells and input ports.
   Buffers of synthesis are left out, since the layout sizes the new nets.
2. ``flow/eco_patch.tcl`` opens the final database of 1.0, adds the cones
   and the gates of the rewiring, connects them to the listed registers and
   moved loads, and sweeps the cells that fed only the old inputs. It then
   places the new cells with every other cell locked and routes only the
   nets whose pins changed, followed by fill.
3. Sign-off's slack run gives the parasitics of the patched layout, and
   ``flow/eco_repair.tcl`` repairs on them as 1.0 did. It repairs hold only
   where an end misses the 5 ps margin, since the tool otherwise pads
   narrowly met ends all over the block.

The ECO has its own sign-off configuration, ``signoff/dpc_eco_trigger.toml``.
It includes the same locked limits and settings, points at the patched
design and its netlist, and holds the layout to the final database of 1.0
by a ``[frozen]`` table (ports, pins, pin order, outline, clock tree and
placement). The swept cells are listed there by name.

The targets follow from the size of the patch. The synthesis of the trigger
patch alone (run 010) gives the changed cones 80 cells: a decoder of the address and write strobe shared by all
bits, one AND-OR cell for each trigger bit, and the status cone, which
decodes every listed address. We allow:

* at most 160 cells added, which is the 80 cells of the cones and one
  repair buffer for each;
* at most 1,200 nets rerouted, which is 15 for each cell of the cones. A new
  cell connects to two or three nets, and the router also reroutes the
  neighbouring wires that cross its site and its pin access. We allow about
  a dozen of those for each new cell. This allowance is an estimate, not a
  measured wiring density.

The targets stay as derived from those 80 cells. With both patches applied,
synthesis gives the trigger cones 57 cells, and the rewiring adds 4 gates
that move 40 loads (run 012), well inside both figures.

The placement of the new cells was tried two ways before run 012. The four
enable gates first went to the mean place of their nets, 40 to 90 um from
the ``check_valid[2]`` registers, whose outputs then carried the long
wires: setup at SS fell from +54.8 to +13.8 ps on a path from
``check_valid[2]``. Each gate now stands beside its ``check_valid[2]``
register (``eco_near`` in the rewiring data). The trigger cells were also
tried beside their registers: the ``port_contain`` inputs then missed hold
at FF by 9.4 ps, the shared decoder's net broke the slew limit at 39 pins,
and the repair added 118 hold buffers, over the 160-cell target. They stay
at the mean place of their nets, as in run 010.

Release 1.2: area and power recovery
------------------------------------

Release 1.2 is the design of release 1.1, laid out anew from synthesis so
that the next switch can take a smaller block of lower power as a drop-in.
Its RTL is that of 1.1 exactly as ``make eco-source`` writes it, and its
netlist is the synthesis of that RTL (``build/dpc_eco/synth``). It has the
ports, pin shapes, pin order, outline and macros of 1.1, which the
``[frozen]`` table of ``signoff/dpc_recovery.toml`` holds against the final
layout of 1.1. The layout goes into ``build/dpc_recovery`` by stages of
its own (``recovery.mk``), so the layouts of 1.0 and 1.1 still rebuild from
their frozen scripts; ``make signoff`` compares their final DEFs with the
checksums in ``runs/frozen-layouts.sha256``.

Targets
~~~~~~~

The targets are measured against run 012 and derived from the classes of
its cells (``scripts/cell_classes.py``; runs/014 gives the table and the
power by class):

=================================== ============== ==============================
figure                              1.1 (run 012)  target for 1.2
=================================== ============== ==============================
placed standard cells (sign-off)    80,995         at most 77,000
``cell_area_um2``                   10,631.7       at most 10,300
``power_mw``, same workload window  67.43          at most 66.0
setup slack at SS                   +49.0 ps       at least +20 ps
hold slack, every corner            +4.3 ps at FF  at least 0 (locked limit)
clock insertion and skew on ``clk`` 230.7-291.1,   at most 350 ps and 80 ps
                                    60.4 ps
=================================== ============== ==============================

* Cells: 552 tie cells, one for each tied pin, of which 512 hold the write
  masks of the banks high, can share a cell among neighbours (about 530
  fewer). Of the 5,761 hold buffers, 2,585 end on scan inputs, mostly on
  links between flops on different clock leaves, and 2,389 at the SRAM
  inputs. Chains stitched along
  the leaves leave a few hundred of the first kind, and the kit's delay
  cells need one cell where two to four buffers stood. Together these give
  about 4,000 cells, 5% of the block: 77,000.
* Area: the same cells take about 330 um² (hold buffers 481 um², tie cells
  24 um², at 0.06 to 0.1 um² a cell), and recovery on paths with slack
  takes some more: 10,300 um², 3% under 1.1.
* Power: hold buffers and tie cells draw 1.0 mW in the workload, and the
  clock tree 6.8 mW, the largest part that the layout can change (the macros,
  42.0 mW, are clocked per access by the RTL; the registers draw 11.7 mW).
  66.0 mW asks for 1.4 mW less, 2%.
* Setup: 20 ps at SS stay as room for later ECOs; the rest may go to area
  and power.

How release 1.2 is laid out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stages up to placement repair are those of 1.0, with three settings that
only the 1.2 build selects:

* The delay cells HB1xp67 to HB4xp67 are free for hold repair. The rule of
  1.0 that keeps fractional-drive cells out, for their crowded pins, names
  the other *xp* cells one by one from the cell LEFs.
* ``constraints/dpc_recovery.sdc`` reads ``constraints/dpc.sdc`` and, in the
  flow's own mode only, gives ``scan_en`` the whole functional period: the
  flow times it at the functional clock as a stand-in for mode shift, where
  sign-off gives it 4 ns of a 10 ns period. With 500 ps taken for the
  outside, as in 1.0, setup repair built about 600 buffers into the
  ``scan_en`` tree.
* The netlist is the synthesis of the 1.1 RTL.

Then come stages of their own:

1. ``flow/copy_pins.tcl``, right after the floorplan, gives every signal pin
   the layer, shape and place that it has in the floorplan of 1.0, which 1.1
   keeps. The pin placer of the floorplan stage places pins by the netlist's
   connections, and for the netlist of 1.1 it moved 178 pins and changed the
   order of three (run 017).
2. ``flow/share_ties.tcl`` merges tie cells of one kind whose loads lie
   within 10 um of a kept tie cell, and sets the merged nets dont_touch so
   that later repairs keep them whole.
3. ``flow/recovery_tree.tcl`` builds the tree of 1.0 (trunk, H-tree, taps,
   gated nets built and balanced, macros on the register tree, taps
   balanced) with register clusters of up to 64 sinks within 60 um at the
   leaves, where the tree of 1.0 built about 20. It then runs
   ``flow/scan_restitch.tcl``, which stitches the chains again along the
   leaves: clk keeps chains 0 to 6 in seven slabs from west to east with
   equal register counts, ring_clk chain 7; within a slab the leaves climb
   the west half and come down the east half, and within a leaf the flops
   follow strips of 5.4 um. A synchronizer's first stage stays directly
   ahead of its second, and each chain keeps its scan ports on the south
   edge and their port buffers.
4. ``flow/recovery_cts.tcl`` repairs setup and hold after the tree with 5 ps
   of hold in hand at every end. 1.0 kept 15 ps more at the SRAM inputs here
   and 10 ps more at global route, for the difference between estimates and
   extraction; those margins padded paths that met hold once extracted.
   ``flow/recovery_global_route.tcl`` drops the second one as well.
5. Detailed route and fill are those of 1.0.
6. ``flow/recovery_final.tcl`` works on sign-off's own parasitics of the
   filled layout, as the final stage of 1.0 does. It repairs setup only
   where an end fails, then gives setup slack beyond 35 ps at SS back as
   area and power (cells sized down or swapped to a slower threshold
   voltage), pads hold only where an end misses 5 ps, and routes the
   touched nets again.

Hold plan
~~~~~~~~~

The 5,761 hold buffers of 1.1 served four classes (``scripts/cell_classes.py``
on the final layout of 1.1): 2,585 ending on scan inputs, 2,389 at SRAM
inputs, 339 at register inputs, 142 at output ports and the rest at other
loads or several kinds of end. Each class
has its cause, and release 1.2 treats it there:

* Scan links: neighbours of a chain stitched by place before the tree sit on
  different leaves, and in mode shift the later leaf's clock eats the link's
  hold margin. Stitched along the leaves, the clk chains change leaf 45 to
  69 times in 1,461 or 1,462 links, and 214 cells remain on scan inputs
  (017).
* SRAM inputs: the macros need 50 ps of hold and are clocked in the same
  window as the registers. The extra 15 ps (tree stage) and 10 ps (global
  route) of 1.0 padded paths that met hold once extracted; without them,
  and with one delay cell where two to four buffers stood, 921 cells remain
  (017). The write data of the banks take most of them (557).
* Skew between taps and leaves: the tap balancing of 1.0 stays; the larger
  leaves hold the skew at 59.3 ps at SS (60.4 in 1.1).
* Input ports: each port budget counts from a reference register's clock
  pin at the mean arrival of the tree, with an early input delay of 0. An
  input then meets hold by its port buffer, the logic ahead of its register
  and the wire, against a capture clock that comes up to about 30 ps after
  the reference, and hold cells pad what that leaves short (177 cells on
  input-port chains in run 017, 105 in 1.1). ``make rec-port-hold`` prints
  the worst end of each group and these parts. It reads sign-off's
  parasitics and constraints but not its on-chip variation, so its slacks
  stand about 8 ps above sign-off's. Sign-off's worst hold end at FF is
  still an input port: ``ring_in_frame[32]`` to ``u_ring.cross_addr[0]``,
  +7.6 ps (017), a ring input on ``ring_clk`` with no hold cell. Its
  capture clock comes with the reference, and its port buffer, logic and
  wire (28.0 ps past the reference) cover the 8 ps of uncertainty and the
  register's hold time (``rec-port-hold``: arrival 76.2 ps, required
  60.7 ps, without the variation). The station inputs' worst end is
  ``st3_req_desc[0]`` with one hold cell of 17.4 ps.

Results
~~~~~~~

Run 017 (``runs/017-release-1.2.rst``) meets every target: 76,712 placed
cells, 10,151.8 um² of cells, 65.90 mW, setup +42.3 ps at SS, hold +7.6 ps
at FF, clock insertion 229.6 to 288.9 ps and skew 59.3 ps at SS
(``make rec-check-clock``). Power by
class, 1.1 and 1.2: the clock tree went from 6.76 to 5.99 mW, the hold
buffers from 0.97 to 0.41 mW; the registers (11.7 mW) and the macros
(42.0 mW, clocked per access by the RTL) stayed. The power target is met
by 0.1 mW only: the registers and macros, four fifths of the power, are not
the layout's to change, and a further step would be an RTL change (more
clock gating), which release 1.2 does not make.

Three trials led there (runs 015 and 016):

1. The first layout (015) met the cell and area targets, but its clock tree
   had 896 cells (745 in 1.1) and drew 7.8 mW, so power rose to 67.55 mW.
2. Leaves of up to 64 registers within 60 um (016) took the tree to 623
   cells and power to 65.99 mW, but setup repair rebuilt more cones for the
   slower leaf edges, and the ``scan_en`` tree held 1,076 cells: 77,026
   placed cells, 26 over.
3. ``scan_en`` with the whole functional period in the flow's own mode
   (017) took the ``scan_en`` tree to 735 cells and the clock tree to 576.

The views of run 017 gave a minimum period of 1117.7 ps at SS, from one
path of station 1 that missed setup by 6.7 ps on the views' second
extraction, which holds about 15% more wire capacitance than sign-off's.
Since run 019 the views carry sign-off's own parasitics, and the SS model
of the same layout gives 1069.8 ps (``doc/integration.rst``, Views).

Release 1.3: speed grade at 1.0 GHz
-----------------------------------

Release 1.3 is the design of 1.1 closed at a core clock period of 1.000 ns
at SS (0.63 V, 100 C), with 5% OCV and 30 ps of setup and 8 ps of hold
uncertainty, for a faster switch of the same family that wants the block as
a pin-compatible drop-in. Its RTL is that of 1.1 as ``make eco-source``
writes it; no RTL change was needed. It has the ports, pin shapes, pin
order, outline and macros of 1.2, which the ``[frozen]`` table of
``signoff/dpc_grade.toml`` holds against the final layout of 1.2. Its
design description, ``build/grade/design.json``, is that of 1.1 with a
``clk`` period and target of 1.000 ns, so the bench and the workload run at
1.0 GHz. The constraints are those of the earlier releases, with the period
of ``clk`` taken from ``DPC_CLK_PERIOD`` (1000 in every step of 1.3 and in
both modes of its sign-off configuration). The layout goes into
``build/dpc_grade`` (``grade.mk``), and the final DEFs of 1.0, 1.1 and 1.2
must still match ``runs/frozen-layouts.sha256``.

Targets
~~~~~~~

The targets are measured against run 017 (1.2 at 900 MHz):

=================================== ================= ===========================
figure                              1.2 (run 017)     target for 1.3
=================================== ================= ===========================
``period_ns`` of ``clk``, mode func 1.111             at most 1.000
setup slack at SS                   +42.3 ps          at least 0
hold slack, every corner and mode   +7.6 ps at FF     at least 0 (locked limit)
``power_mw``, workload at 1.0 GHz   65.90             at most 74.0
placed standard cells (sign-off)    76,712            at most 80,000
``cell_area_um2``                   10,151.8          at most 10,800
SLVT share of cells                 1.1%              at most 32%
clock insertion and skew, ``clk``   229.6-288.9 ps,   at most 350 ps and 80 ps
                                    59.3 ps
``minimum_period`` of the SS model  1069.8 ps (019)   at most 1,000 ps
=================================== ================= ===========================

* Power: of the 65.90 mW of 1.2, 48.2 mW are internal and switching power
  of the cells and macros, which scale with the clock (53.6 mW at 1.0 GHz),
  and 1.7 mW are leakage. With the 16.0 mW that the specification states
  for the macros this gives about 71.4 mW. The remaining 2.6 mW are for
  faster cells (SLVT, larger drives) on the paths that the new period
  shortens.
* Cells and area: 1.2 recovered area on paths with slack, which the shorter
  period takes back, and repair will add buffers and rebuilt cones. 4% more
  cells and 6% more area than 1.2 leave room for that.
* Every other target of the specification stays as it is, including the
  port budgets in absolute time (station inputs 500 ps, ``port_contain``
  610 ps, outputs 550 ps), which leave the logic behind the ports 111 ps
  less than at 900 MHz.

Where the time is
~~~~~~~~~~~~~~~~~

``make grade-path-classes`` times a layout at SS in mode func at 1000 ps and
sorts the failing ends of ``clk`` by class (``scripts/path_classes.tcl``;
the class of an end is that of its worst path, taken in the order port,
SRAM read, SRAM input, containment, station, other). The final layout of
1.2 on its sign-off parasitics at 1000 ps (020):

=========================== ======== ============ ============== ========== =========================
class                       ends     worst, ps    TNS, ps        cells      clock, launch to capture
=========================== ======== ============ ============== ========== =========================
SRAM read (log and bank     608      -68.7        -12,973.8      25         288.7 to 228.8 ps
``rdata`` into the pair
counters and stations)
free-list counts            766      -68.7        -14,169.3      29         283.5 to 243.2 ps
(``g_dest[*].u_freelist``)
station slot logic          464      -56.4        -6,414.3       17         265.6 to 231.7 ps
containment fold            161      -53.7        -3,717.3       25         284.0 to 216.7 ps
(pair counters)
port paths                  14       -61.5        -366.1         11         input at 768.2, capture
                                                                            221.3 ps
SRAM input (bank write      16       -22.4        -97.5          21         283.5 to 223.0 ps
data)
unsupported-request engine  2        -33.4        -63.7          21         286.9 to 247.4 ps
=========================== ======== ============ ============== ========== =========================

In every class the time goes to logic. The worst paths carry 880 to
1,000 ps of cell delay over 11 to 29 cells, and 14 to 31 ps of wire delay.
No macro is on a failing path: macro to ``rdata`` register has +607 ps at
1000 ps and register to macro pin +579 ps, since each macro has registers on
both sides in its wrapper. The clock costs 34 to 67 ps on the worst paths,
whose capture registers (counters, free lists) sit on earlier leaves than
their launch registers (log read data, station slots). That is the skew
of the tree (59.3 ps over all sinks) with the 5% derate of the launch and
capture clock paths on top. The recovery stage of 1.2 had
sized the cells on these paths down to 35 ps of slack at 1111 ps. The
station path ``slot_next[2]`` to ``slot_next[0]``, whose miss showed in the
views of 1.2, is one of the deep station cones (17 cells, 998 ps of cells).

So the fix is where the logic is built and sized, not in placement:

1. Synthesis at 1000 ps. The synthesis of the 1.1 RTL at 1111 ps met its
   clock by 1 ps in the tool's own layout estimate (69,450 cells); at
   1000 ps it builds faster cones of about the same size (68,551 cells,
   12,428 um² against 12,431, missed by 2 ps in that estimate). By that
   estimate the netlist of 1.2 would start about 110 ps short at 1000 ps
   (not run).
2. The stages of 1.2 unchanged, with repair at each stage free to use
   SLVT and larger drives within the 32% cap.
3. A recovery margin of 20 ps in the final stage in place of 35 ps, since
   1.3 needs no room for later ECOs beyond its target of 0.

No macro or station was moved: wire delay on the worst paths is at most
31 ps. No RTL change was needed, so no patch was written and the review of
an RTL change did not arise.

The placed database of 1.3 (``6_ties``, ideal clocks, wires estimated from
placement) has no failing end at 1000 ps; its worst end is an SRAM read
(``g_bank[2].u_bank.rdata[33]`` to a free-list count) at +61.6 ps (020).
After the tree and repair the flow's own timing read +34.2 ps at SS, at
global route -0.2 ps after repair, and sign-off's slack run on the filled
layout +13.7 ps. The final layout has no failing end either; its worst end
is a port path, ``st1_req_desc[3]`` to ``g_station[1].u_station.req_refuse[1]``,
at +12.0 ps (020), which sign-off reports as well. Port paths lost 111 ps
against 1.2, since their budgets are fixed in absolute time.

Results
~~~~~~~

Run 020 (``runs/020-release-1.3.rst``) meets every target in one attempt:
SIGNOFF PASS of ``signoff/dpc_grade.toml`` (29 checks, goals 8 of 8),
``clk`` at 1.000 ns, setup +12.0 ps at SS (+148.7 TT, +192.4 FF), hold
+5.9 ps at FF, 75,780 placed cells, 10,149.9 um² of cells, 71.61 mW, SLVT
3.0%, clock insertion 234.6 to 280.0 ps and skew 45.4 ps at SS
(``make grade-check-clock``). Power by class, 1.2 and 1.3 (mW):

=================================== ======== ======== =====================
class                               1.2      1.3      1.3 cells
=================================== ======== ======== =====================
registers                           11.794   13.183   10,342
other synthesized cells             3.475    3.836    55,635
cones rebuilt by setup repair       0.099    0.180    1,618
setup buffers                       1.430    1.398    4,018
hold buffers                        0.407    0.470    2,232
clock tree                          5.990    7.078    679
clock gates, port buffers, rest     0.694    0.781
SRAM macros, Liberty                26.011   28.682   12
SRAM macros, stated                 16.0     16.0
all                                 65.899   71.608
=================================== ======== ======== =====================

By threshold voltage, 1.3 has 73,493 LVT cells (19.15 mW, 0.088 mW of
leakage), 2,243 SLVT cells (7.70 mW, 0.045 mW of leakage) and the 44 RVT
clock gates; 1.2 had 845 SLVT cells (6.13 mW, 0.026 mW of leakage). In 1.2
those were the 576 clock tree buffers and 269 other cells. In 1.3 they are
the 679 clock tree buffers, 831 synthesized cells, 358 cells of cones that
repair rebuilt, 328 repair buffers and 47 registers. Leakage is taken at TT, as sign-off's power check takes it; at SS it
is about seven times as much.

Release 1.4: spare cells
------------------------

Release 1.3 holds no spare cells, so a fault found after its base masks are
made would need a new set of base masks. Release 1.4 is 1.3 laid out again
with islands of spare cells, so that a later change can be made in the
metal and via layers alone. Its RTL is that of 1.1 as ``make eco-source``
writes it, at 1.000 ns, and it shares the synthesized netlist of 1.3 and
the placed and repaired database of 1.3 (stage ``6_ties``). The spares are
added to that database by ``flow/spares.tcl`` (stage ``6_spares``), and the
later stages of 1.3 (tree, repair, routing, fill and the final stage on
sign-off's parasitics) run in ``build/dpc_base`` (``base.mk``). The
``[frozen]`` table of ``signoff/dpc_base.toml`` holds the ports, pin
shapes, pin order and outline against the final layout of 1.3, whose DEF
joins ``runs/frozen-layouts.sha256``.

Spare kit
~~~~~~~~~

We size the kit from the one change that this block has had. Release 1.1
made two changes with 61 cells: 23 inverters, 16 AO32, 13 two- and
three-input ANDs, 4 NOR2, 3 ORs, an OAI22 and an OA331. Spares are simple
gates, so a complex cell takes several of them. An AO32 takes five (two
NAND2 and an inverter for the three-input term, a NAND2 for the two-input
term, a NAND2 to join them), an AND2 two, an AND3 or an OR three to five.
Mapped so, the two changes take about 146 gates, of which about 55 are
inverters, and the trigger change alone about 135. A spare NAND2 or NOR2
with its inputs joined serves as an inverter where the islands' inverters
run short. One island holds:
One island holds:

================ ===== =============================================
cell             count use
================ ===== =============================================
INVx2            8     polarity, and drive of a split net
BUFx4            2     drive of a long or loaded net
NAND2x1          6     two-input logic
NOR2x1           6     two-input logic
AOI21x1, OAI21x1 2, 2  and-or, or-and
AOI22x1, OAI22x1 1, 1  two-way selection
XOR2x1           1     compare, parity
SDFHx1           2     state
TIELOx1          4     inputs tied low, about 15 pins each
================ ===== =============================================

That is 29 gates and 2 flops, 3.6 um² with the ties. ``flow/spares.tcl``
finds the free space by query: it fills bins of 2 um with the area of the
rows, less macros, blockages and placed cells, and places islands by a
greedy cover. Each island goes to the bin whose 6 um square holds at least
twice an island and reaches the most bins of logic not yet reached within
17 um, until every bin is reached. Legalization then moved cells by up to
5.9 um, but mostly the islands' own cells around their centres, and the
check measures from each cell to the nearest island centre, which is
stricter than to the nearest spare. On the placed database of 1.3 this
gives 59 islands (1,829 spare cells and 236 ties). ``make
base-check-spares`` reads on the final layout of 1.4 that every standard
cell has an island within 16.0 um, two islands (58 gates) within 28 um,
four (116 gates) within 44 um and six (174 gates, both changes of 1.1)
within 54 um (run 023). At SS a 54 um wire on M3 adds about 15 ps.

* Gate inputs are tied low to the island's own tie cells and outputs are
  left open. Gates, ties and tie nets are ``dont_touch``, so that repair and
  the power recovery of the final stage leave them as they are.
* The spare flops are clocked. They hang on ``clk`` before the tree stage,
  so the tree builder balances them with the registers, and a change that
  uses one only rewires its data pins and keeps the clock tree. They stay
  free of ``dont_touch``, which the tree builder refuses on a sink.
* No flop of this design has an asynchronous reset. A used spare flop gets
  its synchronous reset as every register here does, through spare gates on
  its data input: a NOR2 with ``rst`` for a plain register, and for one
  that also holds, an AOI22 as the hold multiplexer followed by a NOR2 with
  ``rst``.
* The spare flops take ``scan_en`` from the nearest scan-enable buffer and
  are stitched into the chains of ``clk`` in the spares stage, each ahead
  of the nearest register whose scan input comes straight from another
  register (no chain end and no synchronizer pair is split), so that the
  chains of ``clk`` keep lengths within one of each other (1,477 or 1,478).
  The tree stage stitches every chain again along the clock leaves, as in
  1.2. A used spare flop stays on its chain.

Setup margin
~~~~~~~~~~~~

A metal-only change can add no buffer and resize no cell, so the paths that
it touches must have their slack from the start. 1.4 keeps 10 ps of setup
slack at SS at sign-off on every end (a goal of ``signoff/dpc_base.toml``),
and its final stage recovers power only beyond 25 ps (20 ps in 1.3). A
change is then planned on paths that have more slack than its gates and
wires add; the paths from configuration registers, where most changes of
this kind fall, have far more.

Targets
~~~~~~~

=================================== ================= ===========================
figure                              1.3 (run 020)     target for 1.4
=================================== ================= ===========================
``period_ns`` of ``clk``, mode func 1.000             at most 1.000
setup slack at SS                   +12.0 ps          at least +10 ps (margin)
hold slack, every corner and mode   +5.9 ps at FF     at least 0
``power_mw``, workload at 1.0 GHz   71.61             at most 74.0
placed standard cells, spares in    75,780            at most 80,000
``cell_area_um2``, spares in        10,149.9          at most 10,800
SLVT share of cells                 3.0%              at most 32%
clock insertion and skew, ``clk``   234.6-280.0 ps,   at most 350 ps and 80 ps
                                    45.4 ps
``minimum_period`` of the SS model  979.4 ps          at most 1,000 ps
distance of a cell to an island     none              at most 20 um
=================================== ================= ===========================

Results
~~~~~~~

Run 023 (``runs/023-release-1.4.rst``) meets every target: SIGNOFF PASS of
``signoff/dpc_base.toml`` (29 checks, goals 8 of 8), ``clk`` at 1.000 ns,
setup +11.7 ps at SS (+138.0 TT, +176.2 FF), hold +7.1 ps at FF, 78,467
placed cells and 10,389.5 um² with the spares, 71.61 mW, SLVT 2.9%, clock
insertion 241.5 to 287.5 ps and skew 46.0 ps at SS, IR drop 2.10% on VDD
and 2.12% on VSS, a minimum period of 978.8 ps in the SS model, and every
cell within 16.0 um of an island.

Release 1.4.1: metal-only change
--------------------------------

The faster switch that runs this block at 1.0 GHz needs up to 28 core
cycles after a port is blocked before its crossbar stops forwarding that
port's queued requests. With a drain time below that, the UR engine could
answer with an Unsupported Request a request that the crossbar still
delivers. In 1.4.1, values of ``DRAIN_CYCLES`` below 32 act as 32 (before,
below 16 acted as 16); reads still return the value written, and the reset
value stays 64. The RTL change is ``eco/drain_floor.patch``, applied to the
sources of 1.1 after ``eco/trigger.patch`` and ``eco/purge_gate.patch``. It
changes one comparison in ``dpc_regs`` and the register's row in the copy
of the interface specification that the views of 1.4.1 carry. The bench
change is ``eco/drain_floor_bench.patch``: the model's effective drain, and
a directed test (``test=drain_floor``, in the bench's run
``+test=ur,drain_floor``) that writes 31, 16, 0, 33, 96 and 2049, reads
each value back and sees drains of 32, 32, 32, 33, 96 and 2049 cycles
beyond the engine's latency at the reset value, then makes five writes
while a drain time runs, which move its end to the new effective drain or
to the next cycle where it has already run that long.
The same patch adds a second directed test, ``test=ur_order``, at the end
of that run (``+test=ur,drain_floor,ur_order``). It checks the order in
which the UR engine takes destinations, as the interface specification
states it (UR engine): in port order, starting after the destination that
it walked last. Each of six rounds contains one port alone and lets its
read be answered, so that the port is the one walked last, then contains a
set of three to five ports at one edge, with one to three stranded reads
each from ports outside the set, and expects the UR completions one destination after another in port
order after that port. Every set holds the port just below it, which must
come last; the last two rounds hold the port itself as well. The test
fails on an engine that starts its search at the destination below the
last one instead of above it (run 033).

The layout change
~~~~~~~~~~~~~~~~~

Synthesis folds the floor into the drain comparators of the sixteen
destinations, so the raised setting has no net of its own in the layout.
The change splits the register instead. ``eco/drain_floor.spares`` states
the logic on spare gates: a setting below 32 is ``~(d5 | ... | d11)``
(three NAND2, two NOR2, an inverter and a NAND2), bits 0 to 4 are cleared
then and bit 5 is set (a NOR2 or NAND2 and an inverter each).
``scripts/eco_spares.py`` reads the final netlist of 1.4, follows the
outputs of ``drain_setting[0]`` to ``[5]`` through buffers and inverters,
and sorts their loads:

* loads whose whole cone ends on ``u_ur.drained[*]`` stay on the old net,
  which a spare inverter now drives with the raised value;
* every other load (the read-back, the register's own hold, the next scan
  input) moves to a new net that the register drives, through a spare
  inverter where it sat behind one.

A gate whose cone reaches both kinds stops the script. The gates are taken
from the nearest islands to the registers. Since the raised value of a
setting is again a setting that passes the floor of 16 unchanged, the old
comparators give the new function. A load whose cone reaches the drain
timers and any other register or an output port stops the script, which
``make metal-map-selftest`` shows on a small netlist. ``flow/metal_eco.tcl`` makes the
connections on the final database of 1.4, lifting ``dont_touch`` only for
the move, destroys the wires of the nets whose pins changed and routes
them again (incremental global route, then detailed route). No cell is
added, removed, moved or resized, and the fill stays. The equivalence
chain proves the patched RTL equal to its own synthesis and that netlist
equal to the final netlist of 1.4.1, and sign-off's ``[frozen]`` table of
``signoff/dpc_metal.toml`` holds the base layers, the clock tree, the
ports, pins and outline against 1.4.

Targets
~~~~~~~

=================================== ================================================
figure                              target for 1.4.1
=================================== ================================================
cells added, removed, moved,        0
resized
nets rerouted                       at most 100
setup at SS, hold at every corner   at least 0
``power_mw``                        at most 74.0
equivalence                         patched RTL = its synthesis = ECO netlist, and
                                    sign-off's equiv and rtl checks
bench on the patched RTL, 1.000 ns  passes, 100% request and release rate,
                                    coverage and mutants at their bars
reset check and scan flush          pass on the ECO netlist
``minimum_period`` of the SS model  at most 1,000 ps
=================================== ================================================

Results
~~~~~~~

Run 025 (``runs/025-release-1.4.1.rst``, a clean checkout of 521320e)
meets every target: SIGNOFF PASS of ``signoff/dpc_metal.toml`` with
``--release`` (29 checks, goals 11 of 11), 0 cells added, removed, moved
or resized, 45 nets rerouted, 0 changes in the base layers and the clock
tree, setup +11.7 ps at SS (the changed paths +87.4 ps), hold +7.1 ps at
FF, 71.61 mW, the bench with ``test=ur,drain_floor`` passing at 1.000 ns
with 100% request and release rate, 99.26% of lines and 98.9% of
branches, mutants 28 of 30 and 17 of 20, the equivalence chain proved,
the reset check and the scan flush passing on the ECO netlist, and a
minimum period of 978.8 ps in the SS model. The change used 22 spare gates
of islands 14 and 19, and the other 1,807 spare cells stay free. Island
14 has no free NOR2 or inverter left; the spare check still finds every
cell within 16.0 um of an island, since its reach counts islands, not
free gates. Run 024 in the work tree wrote the record that run 025
matched.

Release 2.0: 64 entries per destination (block ``dpc64``)
---------------------------------------------------------

Releases 1.0 to 1.4.1 run at 40 entries per destination, the setting
nearest the first size plan. Release 2.0 is a derivative with the planned
outstanding capacity of 64 entries, for the same 1.0 GHz switch: a block of
its own, ``dpc64``, on a larger outline. Its RTL is that of 1.4.1 (the
frozen RTL with ``eco/trigger.patch``, ``eco/purge_gate.patch`` and
``eco/drain_floor.patch``) with ``ENTRIES_PER_DEST`` = 64, set by
``dpc64/entries64.patch``. The same patch gives the copy of the interface
specification that the views of 2.0 carry, with a table of every width and
value that follows the entry count. No port, register field or reset value
changes. ``make dpc64-source`` writes the patched copy to
``build/dpc64/src``, and the 1.x sources stay as they are. The bench is the
locked bench with ``eco/drain_floor_bench.patch`` and
``dpc64/bench.patch``, which only adds tests; it runs ``ur_order`` of the
bench patch of 1.4.1 through ``+also`` after ``late_xbar``, so that the
tests before it keep their stimulus. The layout runs the stages of
1.4, spares included, in ``build/dpc64_layout`` (``dpc64/dpc64.mk``), with
a floorplan, pin and grid script of its own. Sign-off reads
``signoff/dpc64.toml``.

The figures below come from run 026, a synthesis at 1,000 ps and placement
trials through global routing on this floorplan.

Outline
~~~~~~~

Synthesis of the RTL of 2.0 gives 81,223 cells (11,769 registers) and
13,917.6 um² with the twelve macros, against 68,551 cells and 12,428.4 um²
for 1.3. At 52% starting utilization that is a core of 26,764.6 um². As a
3:2 rectangle with its long edges west and east, the width is taken down to
a step of 0.432 um and the height up to a step of 2.16 um, as for 1.x:

=========================== ====================== ======================
figure                      1.x (40 entries)       2.0 (64 entries)
=========================== ====================== ======================
synthesized area, macros in 12,428.4 um²           13,917.6 um²
core                        126.144 x 190.080 um   133.488 x 200.880 um
die, with the 2.16 um ring  130.464 x 194.400 um   137.808 x 205.200 um
die area                    25,362 um²             28,278 um² (goal 29,300)
starting utilization        51.8%                  51.9%
=========================== ====================== ======================

``flow/dpc64_floorplan.tcl`` holds these values and, as in 1.x, stops when
a netlist fills more than 56% of the core (the layout database counts
52.2%, since the setup stage adds the port buffers). ``make
dpc64-check-outline`` derives the outline again from the synthesis report
and compares it with the floorplan and the goal.

Floorplan
~~~~~~~~~

The floorplan follows the data flow as in 1.x, on the larger core:

* Station k owns the k-th quarter of the core from the north edge
  (50.22 um each) with its links on the west edge of that band, station 0
  at the north end, in the crossbar's port order.
* ``port_contain`` and ``port_block`` are on the north edge, port 0 at the
  west end; ``clk``, ``rst_n`` and ``cpl_*`` on the east edge; the ring
  and the scan ports on the south edge, scan chain k within 3 um of the
  middle of the k-th seventh of the core.
* The logs of stations 0 and 2 stand in the western column (x = 26.784 um
  in the core), those of 1 and 3 in the eastern one (x = 50.112 um), each
  centred on its band or flush with the core edge where the gap would fall
  under 14 um.
* The banks stand in two columns east of the logs at x = 73.44 um, in
  abutted pairs (0 on 2, 4 on 6, 1 on 3, 5 on 7), the even column R0 with
  its pins facing west and the odd one MY with its pins facing east. The
  two pairs leave 66.5 um, split into gaps of 22.2 um to the core edges and
  between the pairs. The channel between the eastern logs and the banks is
  14.4 um, and 43 um of core lie east of the banks.

The pin placer alone put the completion descriptors and the scan controls
in another order than 1.x. ``flow/dpc64_pins.tcl`` therefore takes every
signal pin of the floorplan of 1.0, which 1.1 to 1.4.1 keep, scales its
place along its edge about the core and puts it back on its M4 or M5
track. Scaled about the die, the last pin of station 0 fell 24 nm out of
its band; scaled at all, four scan pins left their 3 um window, so those
keep their distance from the middle of their seventh instead.
``scripts/check_pins.py`` compares the edge, order, layer and shape of
every pin with the reference, and checks that each lies on its track, at
least two tracks from its neighbours, and in its station band or scan
window (``make dpc64-check-pins`` against the final layout of 1.4.1, and
``make dpc64-check-pins-placed`` in CI against the floorplan of 1.0).

Power grid
~~~~~~~~~~

``flow/dpc64_pdn.tcl`` is the grid of 1.x on the new outline. The dense
bands keep their length and move with the middle of the die (M4 and M6,
5.376 um north) and with the bank column (M7, 1.728 um east), on the same
track phase. The sparse bands take the extra height and width: M4 gets 9
pairs at 5.76 um on each side (8 before), M6 8 pairs at 6.4 um on each side
(7 before), and M7 5 pairs at 7.04 um east of the banks (4 before). The
share of tracks falls on every strap layer (``make dpc64-check-straps``):

======= ====== ======
layer   1.x    2.0
======= ====== ======
M3      10.4%  10.4%
M4      29.6%  29.0%
M6      29.7%  29.5%
M7      29.9%  29.3%
======= ====== ======

The supply pins are the strap ends on the edges, 150 for each rail, and the
sign-off IR run is fed there (``signoff/dpc64_common.toml``, from ``make
dpc64-power-sources``). Against 1.4, the current per unit area is about 5%
lower and the distance from the edges 5.6% longer, so the drop, which
grows with the square of the distance, should rise from 2.1% to about
2.3 to 2.4%, against the limit of 3%.

Clock
~~~~~

The tree is that of 1.2 to 1.4: a trunk from the clock pin at mid-height
on the east edge to an H-tree and four quadrant taps, both on M6 and M7
between the straps with double spacing, and the leaves below. The tree
stage delays the earliest tap with buffers until the four taps' middle
latencies meet. On the placed trial two taps ended early together
(214.5 and 215.5 ps against 233.6 and 286.3 ps); one delay then leaves
the spread as it is, so the rule of 1.4 stopped at once, and the tree had
99.6 ps of skew at SS. For 2.0 the stage moves the earliest tap toward the
latest as long as that brings it closer (``TREE_BALANCE=latest``; 1.2 to
1.4 keep their rule, and their layouts their checksums). With 8 delay
buffers the taps end between 275.4 and 284.0 ps, and the tree has 11,810
sinks with an insertion of 266.2 to 301.0 ps and 34.8 ps of skew at SS
(``make dpc64-check-clock-placed``), against the limits of 350 and 80 ps.

Paths that the entry count deepens
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The free-list search works on 64-bit bitmaps, the UR engine's walker
scans 64 candidates, each pair counter has one more bit, and each source's
outstanding non-posted count in ``u_contain`` has one more bit (the
containment fold itself reads the registered 1-bit nonzero matrix). ``make
dpc64-deep-paths`` reads the worst setup slack at SS into each group on the
placed databases with wires estimated from placement (mode func, before
the tree). The worst ends differ between the two counts, so a difference
is a bound on what the entry count costs, not a measure of one path:

=============== ================================ ================================
group           40 entries (1.3), worst end      64 entries (2.0), worst end
=============== ================================ ================================
stations        +57.3 ps, ``req_refuse[0]``      +65.7 ps, ``slot_next[4]``
free lists      +61.3 ps, ``np_count[6]``        +47.3 ps, ``next_entry[0]``
UR engine       +77.4 ps, ``candidate_ok``       +84.1 ps, ``candidate_ok``
pair counters   +70.9 ps, ``count[5]`` (4, 7)    +69.8 ps, ``count[6]`` (5, 15)
containment     +68.2 ps, ``source_np_any[13]``  +109.0 ps, ``grew``
=============== ================================ ================================

The free lists lose most: the prepared free entry (``next_entry``) now
searches 64 bits. Every group keeps at least 47 ps at placement. The flow
repairs the rest: on the trial, setup at SS was +60.6 ps after placement
and repair, -6.7 ps after the tree and +15.6 ps after its repair, -94.5 ps
at global routing before repair (1.4: -48.9 ps) and +10.9 ps after it
(1.4: +7.1 ps). Repair at global routing resized about 2.5 times as many
cells as in 1.4. No RTL change is planned for timing; sign-off's slack run
on the routed database decides.

Routing
~~~~~~~

Global routing ends without overflow, but 12% of the die asks for more than
detailed routing can fill, up to 146% at (76.4, 71.8) um, on the pin face
of the southern even bank pair, where the bank pins and the logs' pins
share the 14.4 um channel (1.4: 8.2%, up to 120%). If detailed routing
leaves violations there, the bank column moves east into the 43 um beside
it.

Spares
~~~~~~

``flow/spares.tcl`` places islands of the mix of 1.4 (29 gates and 2 flops,
with 4 ties) at the same reach. On the placed trial that gives 68 islands
(2,108 spare cells and 272 ties), every standard cell within 16.6 um of an
island (limit 20 um), two islands within 36.2 um and six within 49.5 um.
The final stage keeps 10 ps of setup slack at sign-off for metal-only
changes and recovers power only beyond 25 ps, as 1.4 does.

Size and power
~~~~~~~~~~~~~~

The placed trial has 92,276 standard cells after the tree and about
12,300 um² of cells after global routing. From the tree to the final
layout 1.4 added 1,329 cells and gave back about 70 um², so 2.0 should
end near 93,600 cells and 12,230 um², 1.0% and 1.4% under the targets
below (1.4 kept 3.8% on area). The 71.61 mW of 1.4 are 44.68 mW of macro
power (the macros' Liberty figures and the 16 mW that the specification
states) and 26.93 mW of standard cells. The traffic of the workload is the
same, so the macro power stays; the cells' power rises with their count or
area (1.14 to 1.19 times), which gives 75.4 to 76.7 mW.

Targets
~~~~~~~

=================================== ================= ===========================
figure                              1.4 (run 023)     target for 2.0
=================================== ================= ===========================
``period_ns`` of ``clk``, mode func 1.000             at most 1.000
setup slack at SS                   +11.7 ps          at least +10 ps (margin)
hold slack, every corner and mode   +7.1 ps at FF     at least 0
``die_area_um2``                    25,362            28,278 (goal at most 29,300)
placed standard cells, spares in    78,467            at most 94,500
``cell_area_um2``, spares in        10,389.5          at most 12,400
``power_mw``, workload at 1.0 GHz   71.61             at most 80.0
SLVT share of cells                 2.9%              at most 32%
clock insertion and skew, ``clk``   241.5-287.5 ps,   at most 350 ps and 80 ps
                                    46.0 ps
static IR drop, each rail           2.10%, 2.12%      at most 3%
``minimum_period`` of the SS model  978.8 ps          at most 1,000 ps
distance of a cell to an island     16.0 um           at most 20 um
request and release rate            100%              100%
outstanding entries per destination 40                64: a 65th non-posted
                                                      request gets ``RETRY``,
                                                      a 65th posted write waits
=================================== ================= ===========================

Every other limit of ``signoff/dpc64.limits.toml`` holds as for 1.x: the
port budgets in absolute time, the ring clock and scan shift at 100 MHz,
M7 as the top layer, DRC and LVS. The bench of 2.0 must reach the coverage
and mutant bars, and the equivalence chain (RTL of 2.0 = its synthesis =
final netlist without its free spares), the reset check and the scan flush
must pass on the final netlist.

Results
~~~~~~~

Run 027 (``runs/027-release-2.0.rst``, work tree) meets every target:
SIGNOFF PASS of ``signoff/dpc64.toml`` (28 checks, goals passed), ``clk``
at 1.000 ns with setup +21.0 ps at SS (+146.3 TT, +190.2 FF), hold
+6.7 ps at FF, a die of 28,278 um², 94,297 placed cells and 12,225.8 um²
with the spares, 75.00 mW, SLVT 4.3%, clock insertion 266.0 to 315.7 ps
and skew 49.7 ps at SS, IR drop 2.20% on VDD and 2.19% on VSS, a minimum
period of 963.9 ps in the SS model, every cell within 16.6 um of a spare
island, 100% request and release rate, and the bench's 64-entry tests
passing. The final stage needed a second attempt: the flow reads the input
budgets 16.7 ps early against sign-off, and the first final layout kept
only +8.7 ps. The cell count and area are within 0.2% and 1.4% of their
targets. Run 028 repeated the sign-off with ``--release`` (29 checks,
record 26 of 26). Run 030 (``runs/030-release-2.0-clean.rst``) rebuilt the
same final DEF from a clean checkout of 16dbf0d and gave SIGNOFF PASS with
``--release`` beside the sign-offs of 1.0 and 1.4.1, every own check of 2.0
passing.
