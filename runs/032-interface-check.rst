032: the interface specification of 1.4.1 and 2.0 checked against the RTL
=========================================================================

The interface specification that 1.4.1 and 2.0 carry (from
``eco/drain_floor.patch`` and ``dpc64/entries64.patch``) stated some cycle
rules that the block does not keep and left others out. We read each rule
against the RTL of both releases and measured it in short directed
simulations with the simulator, in scratch benches that instantiate ``dpc``
outside the repository (about 1,250 short runs, not committed). The RTL of
the two releases differs only in ``ENTRIES_PER_DEST``, and every case that
ran on both gave the same edges. The specification was then corrected
(28169db) and the clock section of the integration notes updated (4d13d85).
Nothing in the RTL, bench, constraints or layout changed.

Before and after
----------------

========================== ============================ =====================================
rule                       text before                  measured, and text after
========================== ============================ =====================================
UR record rate             one per cycle                one per cycle within a destination;
                                                        a walk of k entries takes k + 7
                                                        cycles (reads to ports 2 and 9:
                                                        records at r+41, 42, 50, 51)
drain bound                ``DRAIN + 4n + 64``, n       16 ports, one read each: last at
                           entries served               r+161, bound r+160. Now
                                                        ``DRAIN + 4n + 8m + 64``, m walks,
                                                        n entries read: 814 cases, least
                                                        margin 67 cycles
recovery after last free   effect in the cycle of the   seen one cycle after the free:
                           free                         release at T, ``port_block`` falls
                                                        at T+6
recovery after growth      held only by a running or    also held in the cycle after any
                           waiting purge                growth: write of ports 3 and 12,
                                                        port 3 falls at W+3 (3 alone: W+2)
end of hold                no discard notice waiting    ``HOLD_CYCLES`` after the last
                                                        claim and after the last notice is
                                                        taken: P+128 with ``cpl_ready`` low
                                                        0, 40 and 100 cycles
``CPL_TIMEOUT`` write      not stated                   applies at the next 256-cycle tick
                                                        (lowered 8 to 2 one edge after a
                                                        tick: ends 255 cycles later)
grant time                 at the earliest 2 cycles     2 cycles after the first cycle in
                                                        which the request is oldest and
                                                        decided: 74 grants (1.4.1) and 98
                                                        (2.0), no miss
rule 2 window              not stated                   refused if contained from g-2,
                                                        recorded if from g-1
purge against release      not stated                   free at the edge of
                                                        ``st{k}_purge_valid``; a release
                                                        freeing one edge earlier wins
========================== ============================ =====================================

The counters (``UR_COUNT``, ``DISCARD_COUNT``, ``REFUSED_k``,
``PURGE_SEQ_k``), the ring's busy time and reset edge, and the core reset
against the trigger pins were measured too and matched the words now in
the specification. Two more statements were found false: requests behind
a paused posted write of the same station wait during a purge pass, and a
``TRIGGER`` write that also contains another port holds a pending
recovery for two cycles.

Sign-off
--------

``make signoff THREADS=8`` in the work tree at 4d13d85, with an empty
build folder, ``env -i`` and an empty HOME: exit 0 in 2 h 31 min. The
views of 1.4.1 and 2.0 carry the new specification::

  SIGNOFF PASS dpc64: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS dpc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  figures: ... power_mw=74.997 period_ns=1 setup_slack_ns=0.021038 hold_slack_ns=0.006701 ...

Every figure equals run 027's, and the final DEF of 2.0 has its checksum.
42 own checks passed and ``check-frozen-layouts`` matched 1.0 to 1.4.
``xcheck-final`` of 1.0 stays open (``signoff/pending``). CI on a clean
clone of 4d13d85: 26 passed, 0 failed, 17 min 13 s.

Not checked
-----------

The drain and discard bounds with ``cpl_ready`` low when the interval
starts, and several sources timing out together, were not simulated. The
specification of 1.0 (``doc/interface.rst``, frozen RTL) keeps its old
wording, and these rules were not measured on 1.0.
