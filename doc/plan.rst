Puyo-DPC design plan
====================

Puyo-DPC is the downstream port containment unit of the 16-port switch. This
plan is the specification of its inside: units, pipeline, memories, clocks,
floorplan and the sizes behind them. What the ports and registers show is in
``doc/interface.rst``, which takes precedence where the two differ.

Units
-----

=================== ===== ============================================================
module              count job
=================== ===== ============================================================
``dpc``             1     top: instances and the wiring between them
``dpc_pkg``         1     parameters, descriptor types, helper functions
``dpc_station``     4     request and release pipelines, grant and purge outputs, log slot allocation, log append and purge scan
``dpc_bank_xbar``   1     per-bank round-robin of the four request heads for the write ports, write-data mux, read-port arbitration between a release and the UR engine
``dpc_sb_bank``     8     one 128x64 1R1W macro with registered write inputs, registered read address and a read-data register
``dpc_freelist``    16    busy, non-posted and hold bitmaps of one destination, the next free entry prepared a cycle ahead, the resolution of all frees of one entry
``dpc_pair_counters`` 1   16x16 posted-write counters and the registered nonzero matrix
``dpc_contain``     1     trigger registers, containment fold, block and contained registers, recovery sequencer, per-source non-posted counts
``dpc_ur_engine``   1     drain and timeout timers, walk of non-posted entries, UR completions and discard notices, hold timer
``dpc_cpl_queue``   1     completion FIFO on ``cpl_*``
``dpc_log_ram``     4     one 256x34 single-port macro with registered inputs and a read-data register
``dpc_ring_stop``   1     ring node on ``ring_clk`` and the request/acknowledge crossing to the core
``dpc_regs``        1     registers and counters in the core domain
``dpc_clock_gate``  many  the integrated clock gate cell
``dpc_sync``        many  two-flop synchronizer
``dpc_reset_sync``  2     reset synchronizer with scan bypass
=================== ===== ============================================================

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
