004: mutants, first run and better tests
========================================

The first run of the function checks (``signoff run signoff/dpc.toml
--only lock,design,bench,mutants -j 4``, 7 min 19 s) passed lock, design
and bench and failed mutants:

==================== ======== ===== =====================================
draw                 caught   bar   survivors
==================== ======== ===== =====================================
all modules          25 of 30 26    1, 5, 9, 10, 18
control logic        16 of 20 14    91, 92, 102, 104
==================== ======== ===== =====================================

Survivors 5 and 9 (the UR engine's count of reads in flight and the
completion queue's free-slot count) only change when the engine issues
against the queue's space, which no run stalled hard enough. Survivor 10
let a purge notice in the first reset cycle load ``PURGE_SEQ``, which only
a one-cycle reset shows. Survivor 102 dropped the cancel of a release in
stage D, which only a second release of one handle, racing a new write with
the same requester ID and tag, shows.

New directed cases: a completion queue filled with discard notices from two
timed-out sources before the link frees up (``ur``); a log of 256 live
records, two releases of one handle with and without the UR engine on the
bank, and exact stale counts after late releases of purged writes
(``purge``); a one-cycle core reset inside a purge pass in every station
(``reset_min``). The RTL commit of run 003 moved the draw in between, so
the numbers after are of that draw:

==================== ======== ===== =====================================
draw                 caught   bar   survivors
==================== ======== ===== =====================================
all modules          27 of 30 26    1, 15, 19
control logic        17 of 20 14    91, 92, 111
==================== ======== ===== =====================================

The remaining survivors, and why no test at the ports reaches them:

* 1, a pair counter's purge decrement stuck at 0: a purge of a write from
  s to d needs s or d contained, and then s is already contained; the
  recovery of either port clears the counter before anything reads it.
* 15, the output copy of the ring reset in scan mode: it shows only with
  ``scan_mode`` high, which the specification holds low in operation.
* 19, a bank read enable stuck on: the extra reads change the read-data
  register only after its reader has used it, so only power changes.
* 91: a push with two requests queued cannot happen, since ready comes
  from a register.
* 92, the purge check without its destination term: a live record whose
  destination is contained always has a contained source by the time it
  is checked.
* 111, a station's purge notice fields loaded every cycle: they change
  only while ``st{k}_purge_valid`` is low, which the specification leaves
  free.

The bench takes 22.4 s in the sign-off run, against 21.2 s before.
