003: a stale release freed a rewritten entry
============================================

The four-state simulation of the bench failed run ``test=ring`` (seeds 1
and 3), while Verilator passed it. At seed 1, destination 10 (bank 5,
address 0):

===== ======================================================================
cycle what happened
===== ======================================================================
5330  a stale release of (10,0) from the bench is in A and gets the read port
5331  the macro reads word 0; the same cycle records request 19 in (10,0)
5332  the macro writes the new record; the release in D holds the old word (X, never written)
5333  in M the old word decides the match, while ``busy[0]`` already shows the new record
5349  (10,0) is granted a second time
===== ======================================================================

The X only showed that the old word decided the claim. A directed
reproduction with a duplicate release of an old record, timed against the
reuse of its entry at nine offsets, freed the new record at 3 of 9 offsets
in both simulators: in Verilator the old word was a real, matching record.
Verilator passed the ring run only because an unwritten word reads as 0
there.

Fix: the new record sits in the bank's input register while any such
release is in R, D or M. The bank exposes that register, and the station
cancels a release whose handle it names (stale, as the interface requires
for two releases of one handle). The compares are register to register, so
the arbitration path is unchanged.

================================ ======= ======
check                            before  after
================================ ======= ======
reproduction, offsets that free  3 of 9  0 of 9
four-state bench runs passing    11      12
Verilator bench runs passing     12      12
================================ ======= ======

The same change moved the freelist clock-gate enables onto register terms
(the -10.3 ps of run 001 at the gates' enable pins) and gave the output
gating its own copy of the reset synchronizer's last stage. Synthesis
estimates, three seeds each: gate enable slack from 173 to 340 ps before
and 514 to 600 ps after; reset-gated output slack from 251 to 285 ps
before and 294 to 318 ps after.
