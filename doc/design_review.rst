Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. Each finding below was shown with a
failing case, and the plan was fixed before the RTL was written. The last
column names the bench run (``+test=NAME``) or the layout run that covers
it. Findings DR-01 to DR-14 come from the first round, SR-1 to SR-6 from the
second. The change of release 1.1 had a review of its own (TR-1 to TR-4).

.. list-table::
   :header-rows: 1
   :widths: 6 6 40 30 18

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - high
     - Four stations send reads to a contained port. Four refused URs per cycle plus the UR walk enter one queue that drains one per cycle.
     - The grant reports ``UNSUPPORTED`` and the station answers refused requests itself. The completion queue is fed by the UR engine alone.
     - ``ur``
   * - DR-02
     - high
     - A read recorded in the cycle before the stations see the containment is missed by a one-time walk, and a release in flight loses the read port to the walk, so the requester gets two completions.
     - The engine serves set non-posted bits, not a list, after a stated drain time. Release and engine alternate on a bank's read port. All frees of one entry are resolved in its freelist.
     - ``ur`` (arrival sweep from 8 cycles before to 8 after the trigger)
   * - DR-03
     - high
     - A posted write recorded in the window increments its counter two cycles after the containment, so propagation takes two or three cycles.
     - The fold also reads the posted pairs in stage W (``pending``).
     - ``contain`` (window sweep, 15-step chain)
   * - DR-04
     - high
     - A purge frees an entry while its release is in R, D or M. The entry is reused and the old release frees it again, and the counter wraps.
     - Every free cancels the releases in flight on the same handle. A claim beats a release in the same cycle.
     - ``purge`` (each cycle offset), end-of-run empty check in every run
   * - DR-05
     - high
     - Port 1 with a read outstanding at healthy port 12 is recovered, and the late completion reaches the recovered link.
     - Recovery waits for the source's non-posted count, the destination's non-posted entries and the purge passes.
     - ``recovery`` with ``cpl_ready`` held low
   * - DR-06
     - high
     - Log records retire out of order, so a ring buffer stalls behind one slow write.
     - Log slots come from a 256-bit free bitmap, the next slot prepared a cycle ahead.
     - ``purge`` (one write held for 2,000 cycles at full rate)
   * - DR-07
     - high
     - Two ports with reads outstanding to each other and posted writes at their heads deadlock.
     - A non-posted request with no non-posted entry left gets ``RETRY``. Eight entries of each destination are for posted writes only.
     - ``deadlock``
   * - DR-08
     - high
     - A core reset during a purge pass drops the block bits, and a ready with synchronous reset takes a transfer on the asserting edge.
     - The core reset fails closed (all ports contained) and gates the ready and valid outputs.
     - ``reset_core``
   * - DR-09
     - medium
     - A repeated recovery write after a lost ring response clears live state of a port that carries traffic.
     - Recovery is write-one-to-clear of the contained bit, ignored and counted for a port that is not contained.
     - ``recovery`` (ring reset in each cycle of the write)
   * - DR-10
     - high
     - Four banks with 14 um channels need 176.4 um against a 168 um core, and the cell area was underestimated.
     - Banks abut in pairs. Every macro gap is 0 or at least 14 um. The core is sized from the synthesis figure.
     - floorplan check in CI, global-route overflow
   * - DR-11
     - medium
     - A custom trunk over dozens of unbalanced gated branches gave 84 ps of skew.
     - Trunk to a centre tap and an H-tree, gates at equal depth, every gated net balanced.
     - clock tree trial on the placed netlist
   * - DR-12
     - medium
     - The IR run fed along every M7 strap reads a drop several times too small.
     - Supply pins at the strap ends on the edges, and the IR run fed there.
     - sign-off IR run with edge sources
   * - DR-13
     - medium
     - Removing only M8, M9, V7 and V8 leaves V9, Pad and via rules that name removed layers.
     - The technology script removes every layer above M7 with its vias and rules and checks the result.
     - technology check, seen to fail on the stock LEF
   * - DR-14
     - low
     - A log append and the first read of a purge pass collide on the single-port log.
     - A pass starts one cycle after the last append.
     - ``purge``
   * - SR-1
     - high
     - A port contained only by propagation has reads to the failed port. The plan dropped the URs for contained requesters, so the healthy device waits out its completion timeout.
     - UR completions go out whatever the requester's state. A blocked port still takes completions while its link is up.
     - ``ur``
   * - SR-2
     - high
     - A contained port's read to a healthy port is never completed. Its non-posted count stays at 1 and its recovery waits for ever.
     - After a completion timeout the engine frees the source's remaining non-posted entries and sends discard notices to their destinations.
     - ``recovery``
   * - SR-3
     - high
     - A UR queued before its requester is contained reaches the queue head while the port is blocked, or reaches the recovered link.
     - The switch always takes completions. Recovery of a port waits until no record for it is in the engine or the queue.
     - ``ur``, ``recovery``
   * - SR-4
     - high
     - The late release of a purged write matches a new write that reused the entry with the same requester ID and tag, and frees it.
     - Entries freed by anything but their release are held for at least 128 cycles, and the switch presents no release later than 100 cycles after the notice.
     - ``purge``
   * - SR-5
     - high
     - A request waiting in the unit across a full containment and recovery of its destination is recorded after the recovery.
     - Each waiting request keeps a sticky refuse bit. Stations refuse the requests they hold in the same way.
     - ``recovery``
   * - SR-6
     - high
     - An asynchronously asserted reset drops ``req_ready`` inside the station's setup window.
     - Both resets assert and release on clock edges, and the synchronized reset gates the outputs.
     - ``reset_core``, ``reset_min``

Sign-off findings
-----------------

The sign-off runs of the layout gave these findings. Each was traced to its
cause, and the last column names the check and run that show it closed.
SO-1 to SO-7 hold at SIGNOFF PASS in run 008 (commit df7296a). SO-8 is
closed in release 1.1 only.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - finding
     - fix
     - covered by
   * - SO-1
     - Stage 1 of each reset synchronizer fed stage 2 and an output copy (run 006).
     - The last stage drives two bypass cells; the copy is gone.
     - crossings, ``reset_core``, ``reset_min`` (runs 007, 008)
   * - SO-2
     - 8,385 crossings from the reset pins in mode ``func``: the bypass mux was built with a consensus term that passes the pin whatever ``scan_mode`` is (run 006).
     - Each bypass is a kit AO22 with ``scan_mode`` beside the raw pin.
     - crossings, ``make exceptions`` (runs 007, 008)
   * - SO-3
     - IR drop 3.69% against 3%, fed at the edges, peak at ``g_bank[2]`` (run 006).
     - Macro clocks gated by their enables; M3 and M4 straps, redrawn M6 and M7 bands.
     - ir 2.06% (run 008), ``make check-straps``
   * - SO-4
     - V0.M1.AUX.3 markers where router M1 crossed a pin stub's V0 (runs 006, 007).
     - Detailed routing from M2 up.
     - drc (run 008), whole-die probe
   * - SO-5
     - The equivalence step ended undecided at 40 entries: an out-of-range read left an x in the reference.
     - Read kept in range; two proved links.
     - ``make equivalence``, ``make equivalence-selftest`` (run 008)
   * - SO-6
     - 12,753 hold buffers, 7,715 on scan inputs, from a 20 ps margin at every end (run 006).
     - 20 ps only at the SRAM inputs, 5 ps elsewhere.
     - placed count by class in ``doc/plan.rst`` (run 008)
   * - SO-7
     - 37,208 excepted endpoints (run 006).
     - Follows from SO-2; every exception listed by endpoint.
     - ``make exceptions``, ``make exceptions-selftest`` (run 007)
   * - SO-8
     - The four-state reset check on the routed netlists of 1.0 and 1.1 (runs 010, 011): ``cpl_valid`` unknown from cycle 382. A purge pass reads a log slot never written; its unknown destination reached all 16 free lists' clock-gate enables, whose purge term had no valid bit, and free list 6 clocked an unknown value. In a probe outside the project's checks, the same 1.0 netlist passed with the macro words set to 0, to 1 or to two random fills at the start, so the function did not depend on them in that run.
     - Release 1.1 only (``eco/purge_gate.patch``): the free lists' purge term is ``check_valid[2] & check_live``. 1.0 is frozen and keeps the miss (``signoff/pending``).
     - ``eco-xcheck``, ``equivalence-eco`` (run 012)

Software trigger review (release 1.1)
-------------------------------------

Before the change of release 1.1 (register ``TRIGGER``, see ``eco/``) was
written, a reviewer who had only the changed ``doc/interface.rst`` and the
request worked the meetings of a software trigger through it, cycle by
cycle. The four faults found were fixed in the specification before the
RTL and bench were written. Write edge W is the edge at which the core
carries out the ``TRIGGER`` write.

.. list-table::
   :header-rows: 1
   :widths: 6 6 40 30 18

   * - ID
     - severity
     - failing case
     - fix
     - covered by
   * - TR-1
     - high
     - The recovery conditions of p first hold in the cycle that begins at edge W. The recovery section holds the recovery, but the table row "write at the edge at which a recovery takes effect" could be read as that same edge and promised a fall and a new containment.
     - The row names the edge at which ``port_block[p]`` falls; a separate statement covers the write at the edge that begins the recovery cycle (recovery deferred one cycle).
     - ``ring,trigger``
   * - TR-2
     - high
     - "The bound is 4 cycles" let ``port_block[p]`` rise at W + 4, where a ``CONTAINED`` read carried out at W + 4 would still read the bit clear, against the read-order row.
     - ``port_block[p]`` rises exactly at W + 1 for a write; the read-order row states the 4-cycle spacing of accesses that it rests on.
     - ``ring,trigger``
   * - TR-3
     - medium
     - The row for an already contained port said "nothing else changes" though a pending recovery is deferred, and "first rise" was unclear after a recovery and a second containment.
     - The row points to the deferral, and times count from the rise that began the current containment.
     - ``ring,trigger``
   * - TR-4
     - medium
     - The core reset text did not fix the edge of the first access after the reset, and "or later" was wrong once a port had been recovered.
     - The first waiting access is carried out at R + 2 for a release at edge R; the statement holds only while the ports are still contained from the reset.
     - ``ring,trigger``, ``reset_core``

Review of release 1.1 (for release 1.2)
---------------------------------------

The review of release 1.1 gave four findings. Release 1.2 changes no RTL, so
it had no RTL review of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - finding
     - fix
     - covered by
   * - RV-1
     - ``runs/runs.rst`` said that ``runs/signoff.csv`` held run 010's figures for ``dpc-eco_trigger``, but commit 74a5c93 recorded those of run 012.
     - The text names both runs and the commit.
     - ``runs/runs.rst``; the record check of ``dpc-eco_trigger`` (run 013)
   * - RV-2
     - The checked-in ``doc/interface.rst`` describes release 1.0, so an integrator found register ``TRIGGER`` only inside ``eco/trigger.patch``.
     - Each release's views carry the interface specification of that release as ``interface.rst`` (``make views``, ``make views-eco``, ``make views-recovery``); ``doc/integration.rst`` says where.
     - the views of 1.2 (run 017)
   * - RV-3
     - Hold at FF was +4.3 ps in 1.1, at an input-port end, and the record said only that nearby wires moved.
     - The hold plan of release 1.2 (``doc/plan.rst``): hold cells by end and source, the SRAM margins dropped, the chains stitched along the leaves, and the margin of each input port group from its reference register, port buffer and logic against the capture latency (``make rec-port-hold``). Sign-off's worst hold end at FF is still an input port in 1.2 (``ring_in_frame[32]``, +7.6 ps), with the cause of its margin stated.
     - runs 015 to 017; the input margin is explained, not raised
   * - RV-4
     - Mutant survivor 30 (the pending-write fold, source 3 to destination 1) still has no better test.
     - None: the bench is locked from release 1.2 on. The survivor stays listed as a known weakness of the bench.
     - open (``runs/004-mutants.rst``)

Review of release 1.2 (for release 1.3)
---------------------------------------

The review of release 1.2 gave three findings. Release 1.3 keeps the RTL
of 1.1, so it had no RTL review of its own.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - finding
     - fix
     - covered by
   * - RG-1
     - The views of 1.2 gave ``clk`` a minimum period of 1117.7 ps at SS, over the 1,111 ps clock, from a second extraction that held about 15% more wire capacitance than sign-off's.
     - The views carry the SPEF that sign-off extracted from the same final DEF, checked by its SHA-256 (``scripts/check_parasitics_source.py``); the cause is written down in ``runs/019-views-parasitics.rst`` and ``doc/integration.rst``.
     - run 019 (1.2: 1069.8 ps); the views of every release in ``make signoff``
   * - RG-2
     - ``runs/017-routed.png`` shows the top routing layers as one colour over the die, so neither macros, cell density nor the clock tree can be seen.
     - ``scripts/picture_placement.tcl`` draws the cells, the labelled macros and the clock nets with the routing layers and supplies hidden; 1.3 commits that picture beside the routed one.
     - ``make grade-pictures``
   * - RG-3
     - Mutant survivor 30 (the pending-write fold, source 3 to destination 1) stays a known weakness of the locked bench.
     - None: the bench is locked.
     - open (``runs/004-mutants.rst``)

Review of release 1.3 (for releases 1.4 and 1.4.1)
--------------------------------------------------

The review of release 1.3 gave four findings.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - finding
     - fix
     - covered by
   * - R3-1
     - The README opens with the floorplan diagram, not with a picture of the layout.
     - The README opens with ``doc/layout.png``, the final layout of 1.4 at half the scale of ``runs/023-placed.png`` (from release 2.0 on, that of 2.0 from ``runs/027-placed.png``): cells, labelled macros, clock nets and spare islands. The diagram stays in the plan.
     - ``make base-pictures``
   * - R3-2
     - The mutants give 27 of 30 for 1.2 and 28 of 30 for 1.3 on the same RTL and locked bench.
     - The two runs drew the same 30 mutants with the same seeds. Mutant 30 (bit 49 of the pending-write fold) changed: it survived at 1.111 ns and was caught by ``test=random,seed=2`` at 1.000 ns. ``ring_clk`` stays at 10 ns, so a shorter ``clk`` period changes how the ring's events interleave with the core's cycles in the random runs. It is caught by chance, not by a test aimed at it.
     - ``runs/023-release-1.4.rst``
   * - R3-3
     - The README gives the IR drop of 1.3 as one figure.
     - Both rails are given for every release (1.3: 2.20% VDD, 2.09% VSS).
     - README, targets
   * - R3-4
     - Mutant survivor 30 stays a known weakness of the locked bench.
     - None: the bench is locked.
     - open (``runs/004-mutants.rst``)

Review of the spare plan and the change of 1.4.1
------------------------------------------------

The plan of releases 1.4 and 1.4.1 and the RTL change were read by a
reviewer who had no part in them, with the routed netlist of 1.4 and the
trial of the change at hand. The reviewer worked the spare logic by hand
for nine settings and compared all 52 changed register inputs of the trial
netlist against 1.4 in a bit-parallel simulation, which agreed. Eleven
findings followed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - finding
     - fix
     - covered by
   * - RM-1 (high)
     - The switch's only timed obligation is "within ``DRAIN_CYCLES - 16`` cycles", 16 cycles at the new floor, while the change is made for a crossbar that needs 28 cycles.
     - The 28 cycles are for the crossbar to stop forwarding the requests that it holds for the blocked port, which the drain time must cover; the specification now says so where it defines ``DRAIN``. The ``DRAIN - 16`` obligation is about traffic from the port's own link and the release takes, which the change does not touch. The bench's switch model does not stop forwarding 28 cycles late, so that case is not simulated.
     - bench ``test=ur,drain_floor`` (drain of exactly 32 at 0, 16 and 31); the late crossbar stays open
   * - RM-2 (medium)
     - A write that lands while a drain time runs changes it, which the specification did not say (older than 1.4.1).
     - The specification states the rule (a write applies at once; a drain that has run for the new ``DRAIN`` ends in the next cycle) and that software must not lower the register while a port is contained.
     - bench ``test=ur,drain_floor``, writes during a drain
   * - RM-3 (low)
     - ``DRAIN_CYCLES - 16`` and the drain bound use the raw register value.
     - ``DRAIN`` is defined once, as the register raised to 32, and the obligation and the bound use it.
     - interface specification of 1.4.1
   * - RM-4 (medium)
     - The kit sizing took an AO32 as three gates and about 40 inverters; an AO32 takes at least four, and the mapping needs about 55 inverters.
     - Sizing redone per cell type: about 146 gates for both changes of 1.1; six islands (174 gates) lie within 54 um of every cell, and spare NAND2 and NOR2 can serve as inverters.
     - ``make base-check-spares`` (run 023)
   * - RM-5 (low)
     - ``scripts/eco_spares.py`` kept a gate that reaches the drain timers and an output port, and moved a load that reaches the timers through another register.
     - Output ports count as other ends, so the first case stops the script. The second is left to the rules: a path from the register to the timers through another register must be named in them. In 1.4 no path from the setting reaches a port or another register ahead of the timers.
     - ``make metal-map-selftest``; the second case stays a weakness of the script
   * - RM-6 (low)
     - The buffers that the mapper follows missed the hold buffers (``HB*xp67``) and small inverters; it stopped on them.
     - The mapper has its own pattern, which takes every drive.
     - run 024 (the mapping of 1.4.1)
   * - RM-7 (low)
     - The ECO stage's timing lines carried no wires.
     - The stage writes its extraction as SPEF and reads it back; sign-off's slack check gives the figures.
     - run 024
   * - RM-8 (low)
     - The plan gave 3 um to legalization, which moved cells by up to 5.9 um.
     - The plan says so; the check measures to island centres, which is stricter than to the nearest spare.
     - ``make base-check-spares``
   * - RM-9 (medium)
     - The built database of 1.4 predated the stitching of the spare flops; its placed check failed on 118 open scan inputs.
     - 1.4 was laid out again with the spare flops stitched in the spares stage (run 023); the placed checks pass.
     - CI (``base-check-place``, ``base-check-floorplan``, ``base-scan-flush-placed``)
   * - RM-10 (low)
     - An AOI21 cannot reset a spare flop that also holds.
     - The plan names an AOI22 and a NOR2 for that case.
     - ``doc/plan.rst``
   * - RM-11 (low)
     - The directed test wrote only 0, 16, 31 and 33.
     - Settings 96 and 2049 and writes during a drain were added.
     - bench ``test=ur,drain_floor``

Release 2.0
-----------

The plan of 2.0 (``doc/plan.rst``, Release 2.0), its RTL patch, the bench
patch as it stood after its first three tests, and the floorplan, pin and
grid scripts were read by a reviewer who had no part in them, before the
first routed layout of 2.0. The reviewer also ran about 75 short
simulations on five RTL variants and two sketch tests, and the placement
checks on the trial database. Fifteen findings followed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 34 20

   * - ID
     - finding
     - fix
     - covered by
   * - R20-1 (high)
     - No test records reads in a destination's top entries and then contains it; a UR walker that never serves entry 63 passes the bench.
     - A round of ``full`` records the 8 posted writes first, so that 56 reads land in entries 8 to 63, contains the destination and expects every UR within the drain bound.
     - bench ``test=deadlock also=full``; fails on the walker that skips entry 63
   * - R20-2 (medium)
     - No test takes one source past 511 outstanding reads; a 9-bit count passes the bench.
     - Test ``source_count``: 512 reads of one source, ``CPL_TIMEOUT`` = 1, 512 discard notices expected.
     - bench ``test=reset_ring also=source_count``; fails on a 9-bit count
   * - R20-3 (medium)
     - The interface table of 2.0 gave the bank macros 256 words; they have 128.
     - Corrected in ``dpc64/entries64.patch``.
     - the views' ``interface.rst``
   * - R20-4 (medium)
     - The plan read the slack after repair at global routing as margin; before repair 2.0 was worse than 1.4, the worst end belonged to no group of the deepened-path report, and no routed run existed.
     - The plan gives the slack before and after each repair; the report has a group for the stations; the layout was routed and signed off before the targets were taken as met.
     - ``make dpc64-deep-paths``; run 027
   * - R20-5 (medium)
     - Global routing wants more than detailed routing can fill over 11% of the die, up to 142% on the pin face of the southern even bank pair.
     - Routed as planned, with a move of the bank column east kept in hand.
     - run 027 (0 router violations, sign-off DRC)
   * - R20-6 (medium)
     - The power estimate scaled the macros' Liberty power with the register count.
     - The plan scales only the cells' 26.9 mW: 75.4 to 76.7 mW.
     - sign-off ``power`` (run 027)
   * - R20-7 (low)
     - The clock figures of the plan were in no record.
     - The plan and run 026 quote ``make dpc64-check-clock-placed``.
     - run 026
   * - R20-8 (low)
     - Cell area and count are expected within 1.0% and 1.5% of their targets.
     - The margins are stated in the plan.
     - sign-off ``goals`` (run 027)
   * - R20-9 (low)
     - Scaled with the die, one pin of station 0 lay 24 nm outside its band and six scan pins outside their 3 um window; the pin check saw only edge and order.
     - Pins are scaled about the core, scan pins keep their distance from their window's middle, and the check adds layer, shape, track, spacing, band and window.
     - ``make dpc64-check-pins`` and its self-test (an off-track pin)
   * - R20-10 (low)
     - The deepened-path text named the wrong widened logic in ``u_contain`` and compared different ends as one path.
     - Corrected; the table names the ends of both counts.
     - ``doc/plan.rst``
   * - R20-11 (low)
     - The plan gave no IR estimate.
     - 2.3 to 2.4% estimated.
     - sign-off ``ir`` (run 027)
   * - R20-12 (low)
     - The interface copy of 2.0 gave ``clk`` at 900 MHz, and its table left out the descriptors' entry fields and the free-list bitmaps.
     - Corrected in ``dpc64/entries64.patch``.
     - the views' ``interface.rst``
   * - R20-13 (low)
     - ``full`` repeated locked tests in part, and its re-record check had no upper bound.
     - Its header says what it adds; the waiting write must be granted within three cycles of the free plus the grant latency.
     - bench ``test=deadlock also=full``; fails on a free list that hands out a freed entry two cycles late
   * - R20-14 (low)
     - A test added by ``+also`` reported under the locked run's name.
     - The SUMMARY line names the added tests.
     - bench logs
   * - R20-15 (low)
     - Wording: the 65th posted write waits rather than being refused; a garbled sentence; an RTL comment about index 63 that no longer holds at 64 entries.
     - Plan and targets reworded. The comment is in the frozen RTL, whose logic is right at 64, and is left as it is.
     - ``doc/plan.rst``

Two more points come from the bench work itself, not from the review:

* The check first planned for the late crossbar, that no request gets both an
  Unsupported Request completion and a delivery, fails the correct design:
  a read that the crossbar forwards 27 cycles after the block reaches the
  port and is also answered by a UR at 41 cycles, and the switch drops the
  port's own completion. The hazard that the floor of 32 guards against is
  a UR sent while the crossbar can still forward the read, so the test
  fails a read that reaches the port at or after its UR completion. It
  passes on 2.0 and 1.4.1 and fails on 1.4 at ``DRAIN_CYCLES`` = 16 (``make
  dpc64-late-xbar``).
* The top-entry round assumes that the free list hands out the lowest free
  entry first, which the specification does not promise; a legal RTL that
  allocates in another order would fail it.
