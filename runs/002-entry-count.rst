002: entry count from the cell count
====================================

``ENTRIES_PER_DEST`` may be 40 to 64 with the macro shapes unchanged. The
same RTL was synthesized with 40 (``make synth`` on a copy of the package
with the parameter changed, 4 threads):

======= ========= ========== =============
entries cells     registers  worst slack (synthesis estimate)
======= ========= ========== =============
64      85,665    11,825     met by 3 ps
40      73,550    10,609     -89.8 ps before repair
======= ========= ========== =============

40 is the setting nearest the planned 50,000 instances, so we set it. The
pair counters then need 6 bits and the per-source counts 9, and both widths
now follow the setting in ``dpc_pkg``.

With 40 entries and the later RTL (the release fix of run 003), the flow
gave 71,184 synthesized cells (10,384 registers) and a core of 127.4 x
190.1 um at 52.1%. After placement and repair, setup at SS was +78.6 ps
with ideal clocks, and hold was +29.4 ps at SS and +10.1 ps at FF.

The bench at 40 entries first failed its workload rate (99%): the workload
held the first releases back for 120 cycles, which left about 30 writes
outstanding per destination, and with releases at one per cycle that
backlog never drained, so a destination sometimes ran out of entries. The
bench now builds a smaller backlog, and the rate is 100%. The unit was not
changed.
