Puyo-DPC interface specification
================================

Puyo-DPC watches every peer-routed request of the switch. Each request is
recorded in a scoreboard entry of its destination until the switch releases
it, and each posted write is also logged by its station and counted in a
pair counter for its source and destination. When a port raises its
containment trigger, the unit blocks it, blocks every source whose posted
writes cross it, answers the stranded non-posted requests with Unsupported
Request (UR) completions and purges the stranded posted writes. Software
recovers a contained port over the register ring.

This document is what the ports and registers show. It is written so that a
testbench can check the unit from it. The plan (``doc/plan.rst``) gives the
pipeline and floorplan behind it.

Terms
-----

Port numbers run from 0 to 15. Ports 4k to 4k+3 belong to station k. A
*handle* is the pair (destination, entry index) that names one scoreboard
entry. ``E`` is the number of entries per destination (parameter
``ENTRIES_PER_DEST``, 40 to 64, set in ``rtl/dpc_pkg.sv``). All times are
cycles of ``clk`` unless stated. "Cycle n after X" counts rising edges of
``clk`` after the edge at which X was sampled.

Parameters
~~~~~~~~~~

==================== ======= ==================================================
name                 value   meaning
==================== ======= ==================================================
``ENTRIES_PER_DEST`` 40      entries per destination (``E``)
``POSTED_RESERVE``   8       entries of each destination that only posted writes can take
``HOLD_CYCLES``      128     least time a claimed entry is held before reuse
``CPL_DEPTH``        8       completion queue depth
``RING_NODE``        3       node number of the unit on the register ring
==================== ======= ==================================================

Ports
-----

All ports are synchronous to ``clk`` except the ring and reset ports.
Every input is registered inside the unit before any logic, except the
ring frame, which passes one register stage from ``ring_in_*`` to
``ring_out_*``. Every output comes straight from a register, except that the
reset gates the ready and valid outputs (see `Resets`_).

Station links (west edge, one set per station k = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======================== ===== ===== =================================================
port                     dir   width meaning
======================== ===== ===== =================================================
``st{k}_req_valid``      in    1     request descriptor valid
``st{k}_req_desc``       in    64    request descriptor
``st{k}_req_ready``      out   1     unit takes the request at this edge
``st{k}_rel_valid``      in    1     release descriptor valid
``st{k}_rel_desc``       in    40    release descriptor
``st{k}_rel_ready``      out   1     unit takes the release at this edge
``st{k}_grant_valid``    out   1     one grant for each request taken, in order
``st{k}_grant_status``   out   2     outcome of the request (table below)
``st{k}_grant_dest``     out   4     destination port of the request
``st{k}_grant_entry``    out   6     entry index with status ``RECORDED``, else 0
``st{k}_purge_valid``    out   1     a logged posted write of this station was purged
``st{k}_purge_dest``     out   4     its destination port
``st{k}_purge_entry``    out   6     its entry index
======================== ===== ===== =================================================

Containment (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ================================================
port                 dir   width meaning
==================== ===== ===== ================================================
``port_contain``     in    16    containment trigger of each port, a level
``port_block``       out   16    port is contained: the switch blocks it
==================== ===== ===== ================================================

Completions (east edge)
~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ================================================
port                 dir   width meaning
==================== ===== ===== ================================================
``cpl_valid``        out   1     completion record valid
``cpl_desc``         out   64    completion record
``cpl_ready``        in    1     switch takes the record at this edge
``clk``              in    1     core clock, 900 MHz
``rst_n``            in    1     core reset, active low
==================== ===== ===== ================================================

Register ring, scan (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ===== ================================================
port                 dir   width meaning
==================== ===== ===== ================================================
``ring_clk``         in    1     ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``       in    1     ring reset, active low
``ring_in_valid``    in    1     frame valid, from the previous node
``ring_in_frame``    in    48    frame
``ring_out_valid``   out   1     frame valid, to the next node
``ring_out_frame``   out   48    frame
``scan_en``          in    1     scan shift enable
``scan_mode``        in    1     scan test mode: bypasses the reset synchronizers
``scan_in``          in    8     chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
``scan_out``         out   8     chain outputs
==================== ===== ===== ================================================

``scan_en`` and ``scan_mode`` are held low in functional operation. Until the
chains are stitched in the layout, ``scan_out`` is tied low.

Descriptors
-----------

Request descriptor (``st{k}_req_desc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ============= =========================================================
bits    field         meaning
======= ============= =========================================================
1:0     ``type``      0 posted write, 1 non-posted request, 2 and 3 malformed
5:2     ``src``       source port
9:6     ``dst``       destination port
25:10   ``rid``       requester ID
39:26   ``tag``       tag
42:40   ``tc``        traffic class
45:43   ``attr``      attributes
55:46   ``len``       length in dwords
63:56   reserved      ignored
======= ============= =========================================================

A request is malformed when ``type`` is 2 or 3, when ``src`` is not one of
station k's ports (``src[3:2] != k``), or when ``dst`` equals ``src``.

Release descriptor (``st{k}_rel_desc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ============= =========================================================
bits    field         meaning
======= ============= =========================================================
3:0     ``dst``       destination port of the released request
9:4     ``entry``     entry index from its grant
25:10   ``rid``       requester ID of the request
39:26   ``tag``       tag of the request
======= ============= =========================================================

Station k presents the releases of destinations 4k to 4k+3 only: the
release of a posted write when the write leaves on the destination's link,
and the release of a non-posted request when its completion is forwarded
from the destination.

Completion record (``cpl_desc``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ============= =========================================================
bits    field         meaning
======= ============= =========================================================
1:0     ``kind``      0 UR completion, 1 discard notice
5:2     ``src``       requester port (the port the UR completion goes to)
9:6     ``dst``       completer port (the destination of the request)
15:10   ``entry``     entry index of the request
31:16   ``rid``       requester ID
45:32   ``tag``       tag
48:46   ``tc``        traffic class
51:49   ``attr``      attributes
61:52   ``len``       length of the request
63:62   zero
======= ============= =========================================================

A UR completion carries the header fields of the stranded request. The
station of ``src`` builds the completion TLP with status UR and the
completer ID of ``dst``. A discard notice tells the station of ``dst`` that
the request (``dst``, ``entry``) is void: a completion for it that arrives
later is discarded and no release is presented for it (see `Obligations of
the switch`_).

Grant statuses
~~~~~~~~~~~~~~

====== ================ ======================================================
value  name             meaning
====== ================ ======================================================
0      ``RECORDED``     recorded in entry (``grant_dest``, ``grant_entry``)
1      ``RETRY``        non-posted request and no non-posted entry left: not recorded, present it again later
2      ``UNSUPPORTED``  source or destination contained: not recorded
3      ``MALFORMED``    malformed descriptor: not recorded
====== ================ ======================================================

For a non-posted request refused with ``UNSUPPORTED`` or ``MALFORMED``, the
station returns the UR completion itself, since it holds the header. A
refused posted write is dropped by the station. The unit counts the refused
posted writes and the malformed requests of each station.

Normal operation
----------------

Requests
~~~~~~~~

Each station link is a valid/ready link. A request is taken at a rising
edge of ``clk`` at which ``st{k}_req_valid`` and ``st{k}_req_ready`` are
both high. ``st{k}_req_ready`` is a register: it does not depend on
``st{k}_req_valid`` in the same cycle. The station may hold or drop valid
at any time before the transfer. The same holds for releases and for
``cpl_valid``/``cpl_ready``, with the roles reversed for completions.

Every request taken gets exactly one grant on ``st{k}_grant_*``, in the
order the requests were taken, at the earliest 2 cycles after the transfer.
``st{k}_grant_valid`` is high for one cycle per grant and has no ready. A
request is decided in this order:

1. malformed: ``MALFORMED``;
2. its source or destination port is contained now, or was contained at any
   time since the request was taken: ``UNSUPPORTED``;
3. non-posted, and its destination already has ``E - POSTED_RESERVE``
   non-posted entries in use, or has no free entry: ``RETRY``;
4. otherwise it waits until its destination has a free entry, its bank is
   granted to it and, for a posted write, its station has a free log slot
   and no purge pass is running or waiting in the station. Then it is
   ``RECORDED`` in a free entry of its destination.

A request decided by rule 2 while it waits under rule 4 is refused. The
entry index is any free entry of the destination; the testbench must not
assume which. An entry freed by a release can be recorded again from the
third cycle after its free at the latest, so a ``RETRY`` or a wait within
those cycles is allowed. A recorded non-posted request counts in its destination's
non-posted entries and in its source's outstanding non-posted count until
its entry is freed. A recorded posted write increments the pair counter
(``src``, ``dst``) and is logged by its station.

A station sustains one request per cycle when the requests of different
stations meet on different banks (bank = ``dst / 2``). Requests of several
stations for one bank are served round-robin, one per cycle.

Releases
~~~~~~~~

A release is taken like a request, with its own ready. A release frees its
entry when, 4 cycles after the transfer, the entry is in use, not held, and
its requester ID and tag equal the release's. Freeing an entry ends its
non-posted count and, for a posted write, decrements its pair counter and
frees its log slot. Every other release is stale: it is dropped and counted
in the station's stale-release counter. A release whose ``dst`` is not one
of station k's ports is malformed: it is dropped and counted with the
station's malformed requests.

A station sustains one release per cycle. A release and the UR engine
meet on the read port of a bank only while the engine is working; they then
take the port in turn.

Each entry is freed exactly once, and each pair counter decremented exactly
once for each write, whatever the order in which releases, purges, UR claims
and recoveries meet on it (see `Where requests meet`_).

Containment
-----------

``port_contain[p]`` is a level. It is registered at the input, and a port
whose registered trigger is high is contained in the next cycle. The
contained set only grows, except by recovery. Each cycle, every port s that
is not contained becomes contained when some contained port d has posted
writes from s in flight: the pair counter (s, d) is nonzero, or a posted
write from s to d was recorded in the cycle in which d became contained.
``port_block`` shows the contained set directly from its register.

Timing:

* ``port_block[p]`` rises at the edge after the one that first samples
  ``port_contain[p]`` high (the bound is 4 cycles);
* port s is contained, and ``port_block[s]`` rises, exactly 1 cycle after
  ``port_block[d]`` rises if a posted write from s to d is in flight in the
  cycle in which ``port_block[d]`` rises. This holds for every step of a
  chain;
* a posted write is in flight from the cycle before its grant is presented
  through the cycle before its release takes effect, or until the cycle of
  its purge. A release that does not wait takes effect at the fourth rising
  edge after the edge at which it is taken.

While port p is contained:

* every request from p or to p is refused with ``UNSUPPORTED``;
* the unit answers every non-posted request to p that is still recorded
  once the drain time has passed since ``port_block[p]`` rose (see `UR
  engine`_);
* every logged posted write whose source or destination is contained is
  purged by its station (see `Purge`_).

UR engine
~~~~~~~~~

The drain time of a destination d is ``DRAIN`` cycles (register
``DRAIN_CYCLES``, reset value 64) from the rise of ``port_block[d]``. After
it, the engine serves every recorded non-posted entry of d, including
entries recorded after the containment began. For each, it frees the entry
(which goes on hold, see `Hold`_) and sends a UR completion on ``cpl_*``.
The completion is sent whatever the state of its requester port: a blocked
port still takes completions (see `Obligations of the switch`_).

The completion timeout of a source s ends between ``256 * CPL_TIMEOUT``
and ``256 * (CPL_TIMEOUT + 1)`` cycles after the rise of ``port_block[s]``
(register ``CPL_TIMEOUT``, reset value 4096). After it, the engine frees every non-posted entry whose
source is s and whose destination is not contained, puts it on hold and
sends a discard notice for it on ``cpl_*``. No UR completion is sent for
these, since the requester has timed out the request itself.

The engine sends at most one record per cycle. With ``cpl_ready`` high and
no release waiting for the bank, it sends one record per cycle, also right
after a stalled completion link frees up: the queue then holds
``CPL_DEPTH`` records whose entries are already freed. It reads a bank only on
cycles that a release does not need, or on alternate cycles when both wait.
Drain bound: while ``cpl_ready`` is high, every non-posted entry of a
contained destination is served within ``DRAIN + 4 * n + 64`` cycles of
``port_block[d]`` rising, where n is the number of non-posted entries that
the engine serves in that time across all destinations.

Purge
~~~~~

When the contained set grows, each station that holds a live log record
runs a purge pass. A pass begins with the station pausing its log appends:
posted writes wait in the request pipeline (rule 4 above), while
non-posted requests, refusals and releases go on. The pass starts one cycle
after the last append has been written, then reads all 256 log slots, one
per cycle. A live record whose source or destination is contained at the
moment its slot is checked is purged: its entry is freed and put on hold,
its pair counter is decremented, its log slot is freed and
``st{k}_purge_valid`` is raised for one cycle with its handle. Appends
resume after the pass. If the contained set grows during a pass, another
full pass follows at once. A pass takes 256 cycles from its first read to
its last.

Hold
~~~~

An entry freed by anything other than its own release (a purge, a UR
claim, a completion timeout, a recovery) is held for at least
``HOLD_CYCLES`` cycles before it can be recorded again. A release that
arrives for a held entry is stale. The hold lasts until ``HOLD_CYCLES``
cycles have passed since the last entry was put on hold and no discard
notice waits in the completion queue; then all held entries are free.

Recovery
--------

Software recovers port p by writing 1 to bit p of register ``CONTAINED``.
A write bit for a port that is not contained is ignored and counted in
``RECOVERY_IGNORED``. Otherwise p shows in ``RECOVERY_PENDING`` until all of
these hold in one cycle, and then the recovery takes effect:

* ``port_contain[p]`` is low (registered);
* no purge pass is running or waiting in any station;
* no non-posted entry of destination p is recorded, and port p has no
  non-posted request outstanding as a source;
* no UR completion or discard notice with requester port p is in the UR
  engine or the completion queue;
* no entry of any destination is on hold.

When it takes effect, ``port_block[p]`` falls in the next cycle, and entry
state of destination p and the pair counters of row p and column p are
cleared (they are already empty by then, which an assertion checks). A
repeated recovery write for a port that is no longer contained is ignored
and counted, so a retried ring access is harmless. Requests from and to p
are recorded again from the cycle after ``port_block[p]`` falls, except
those taken while p was contained (rule 2).

These conditions keep the scrubbing rule of *Moats and Drawbridges: An
Isolation Primitive for Reconfigurable Hardware Based Systems*, section 3.5
(Effective Scrubbing and Reuse of Reconfigurable Hardware): nothing of the
old traffic, in either direction, reaches the recovered link.

Where requests meet
-------------------

============================== ================================================
meeting                        outcome
============================== ================================================
release and purge, UR claim,   the claim wins in any cycle up to and including
timeout claim or recovery on   the release's own free; the release is stale
one entry
two releases of one handle     the first frees the entry, the second is stale
several stations on one bank   round-robin, one request per cycle
request and release on one     independent: a free and a new recording of one
destination                    destination in the same cycle both take effect
increment and decrement of     both take effect in the same cycle
one pair counter
release and UR engine on one   the engine takes the read port only on cycles
bank read port                 the release does not use, or every other cycle
recovery write and a new       the trigger wins: recovery waits while
trigger of the same port       ``port_contain[p]`` is high
ring request while one is      answered at once with status ``BUSY``
being served
============================== ================================================

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A frame moves from
``ring_in_*`` to ``ring_out_*`` in one ring cycle. Frames are not flow
controlled.

Ring frame
~~~~~~~~~~

======= ============= =========================================================
bits    field         meaning
======= ============= =========================================================
31:0    ``data``      write data, or read data in a response
39:32   ``addr``      register word address
43:40   ``node``      node the request is for
44      ``write``     1 write, 0 read
45      ``resp``      0 request, 1 response
47:46   ``status``    in a response: 0 OK, 1 BUSY, 2 bad address
======= ============= =========================================================

A request frame whose ``node`` equals ``RING_NODE`` is taken off the ring
and its slot goes out empty (``ring_out_valid`` low). The access is carried
out in the ``clk`` domain. Its response, with the same ``node``, ``addr``
and ``write``, ``resp`` set, the status and (for a read) the data, goes out
in the first empty slot after the access completes, 5 to 7 ring cycles
after the request when slots are free. All other frames pass unchanged. A
request for this node that arrives while one is being served is answered
in its own slot with status ``BUSY`` and is not carried out. Write
responses, bad-address and ``BUSY`` responses carry data 0.

Registers
~~~~~~~~~

Word addresses. Reads of bits not listed return 0. A read or write of an
address not listed, and a write to a read-only register, returns status 2.

======= ==================== ====== =================================================
addr    name                 access fields
======= ==================== ====== =================================================
0x00    ``ID``               RO     ``0x44504331``
0x01    ``CONTAINED``        RO/W1C [15:0] contained set; write 1 to request recovery
0x02    ``RECOVERY_PENDING`` RO     [15:0] recovery requested and not yet taken effect
0x03    ``TRIGGERED``        RO     [15:0] contained by its own trigger, until recovered
0x04    ``DRAIN_CYCLES``     RW     [11:0] drain time, reset 64; values below 16 act as 16, reads return the value written
0x05    ``CPL_TIMEOUT``      RW     [15:0] completion timeout in units of 256 cycles, reset 4096; 0 acts as 1, reads return the value written
0x06    ``STATUS``           RO     [3:0] purge pass running or waiting, by station; [4] UR engine busy; [5] entries on hold; [6] completion queue not empty
0x08+k  ``REFUSED_k``        RO     [15:0] refused posted writes of station k
0x0C+k  ``STALE_k``          RO     [15:0] stale releases of station k
0x10    ``UR_COUNT``         RO     [15:0] UR completions sent
0x11    ``DISCARD_COUNT``    RO     [15:0] discard notices sent
0x12    ``PURGE_COUNT``      RO     [15:0] purge notices sent, all stations
0x13    ``RECOVERY_IGNORED`` RO     [15:0] recovery write bits for ports not contained
0x14+k  ``PURGE_SEQ_k``      RO     [19:0] log sequence number of station k's last purged record
0x18+k  ``MALFORMED_k``      RO     [15:0] malformed requests and releases of station k
======= ==================== ====== =================================================

Counters saturate at 0xFFFF and are cleared only by the core reset. Each
station numbers its log appends from 0, modulo 2^20.

Resets
------

Both resets are asynchronous at the pin. Each is synchronized inside to the
rising edge of its own clock, both for assertion and for release, so that
every output changes only at a clock edge. In scan mode the synchronizers
are bypassed. The ready and valid outputs of a domain are low, and
``port_block`` is all ones, in every cycle in which that domain's
synchronized reset is asserted. The synchronized reset asserts at the
second rising edge after the pin goes low and releases at the second rising
edge after it goes high. The gating of the outputs asserts and releases
at the same edges.

Core reset alone (``rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No request, release or completion is taken or presented while the core is
  in reset. Every request whose grant has not been presented by the edge
  at which the synchronized reset asserts is abandoned without a grant, and
  every release not yet in effect is abandoned. The switch, which drives
  ``rst_n``, abandons its own side of these transfers at the same time.
* ``port_block`` is all ones from the edge at which the synchronized reset
  asserts. After reset every port is contained, with no trigger recorded,
  until software recovers it. Every entry, counter and log slot is free.
* Registers take their reset values. A ring access that was crossing to the
  core and not yet carried out when the reset came is carried out after the
  reset ends, on the reset state. One that the core had already carried out
  is not repeated, and its response keeps the answer from before the reset.

Ring reset alone (``ring_rst_n``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``ring_out_valid`` is low while the ring is in reset, and frames arriving
  then are dropped.
* The core runs on. Containment, entries and registers are kept.
* A ring access that was crossing when the reset came may or may not be
  carried out in the core. No response is sent for it. After the reset, the
  ring node takes a new request at once, and passes it to the core when the
  crossing has settled, so the access in the first cycle after the reset is
  served.

Minimum lengths
~~~~~~~~~~~~~~~

====================== =========================================================
reset                  least low time
====================== =========================================================
``rst_n``              4 cycles of ``clk``
``ring_rst_n``         4 cycles of ``ring_clk``
====================== =========================================================

A shorter pulse may or may not reset the domain. A pulse that the first
synchronizer stage samples low at one edge gives one cycle of synchronized
reset, and that one cycle resets the whole domain. Either reset may be
asserted at any time, alone or with the other, and ends cleanly in both
domains: the access in the first cycle after either reset ends is served.

Obligations of the switch
-------------------------

The unit's guarantees hold when the stations and ports keep these rules. The
protocol models (``model/``) found the second, third and last of them
necessary: without each, a counterexample shows a requester answered twice,
or old traffic reaching a recovered port.

* A release is presented once for each recorded request, unless the entry
  was purged, served by a UR completion or discard notice, or recovered.
  No release for such an entry is presented later than 100 cycles after the
  purge notice or the record on ``cpl_*`` that named it. The unit takes a
  presented release within 6 cycles and applies it within 6 cycles after
  that, so every such release meets the hold of ``HOLD_CYCLES``.
* Within ``DRAIN_CYCLES - 16`` cycles of ``port_block[p]`` rising, the
  switch forwards nothing more that arrives from port p's link, and every
  release for an entry of destination p has been taken by the unit. A
  completion from p whose release cannot be taken by then is discarded,
  and the UR completion answers its request instead.
* When the switch stops sending to a blocked port, it discards every
  request that it holds for that port and never sends it later, also not
  after a recovery. The UR completion answers a read, the purge notice
  covers a posted write.
* A blocked port still takes completions, UR completions included, while
  its link is up. The station discards them if the link is down.
  ``cpl_ready`` never waits on containment.
* A request that a station holds (waiting to present it, or after a
  ``RETRY``) is not presented if its source or destination was blocked at
  any time while it was held. The station refuses it itself.
* On a purge notice, the switch discards the named posted write wherever
  it is. A discard notice for a request whose completion was already
  forwarded is dropped by the station.
* The switch asserts ``rst_n`` only together with discarding every peer
  request that it holds and every completion for a request taken before
  the reset, and abandoning every transfer in flight on the unit's links.
