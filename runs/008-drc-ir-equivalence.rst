008: DRC cause, IR drop, equivalence, and the first SIGNOFF PASS
================================================================

Run 007 left ir and drc open, and the own equivalence step undecided.

DRC
---

Each V0.M1.AUX.3 marker of runs 006 and 007 was a V0 on the 18 nm stub of
an input pin (AO21x1 pin A1 at 67.79, 110.83 um, OR2x2 pin B at 10.80,
31.45 um, and so on), with an 18 nm vertical router wire on M1 run between
two VIA12s straight across it. The merged M1 then overran the V0 on all four
sides. A KLayout probe over the whole GDS of run 006 (a scratch script, not
kept in the repository) found the pattern at 6 places: the 4 markers and 2
outside the checked windows. The cells' own M1 gives none. Global routing
already keeps signal wires on M2 to M7, so detailed routing now starts at
M2 as well, and M1 carries only the via landings on pins. The probe finds 0
places on the final GDS of this run, the router ends with 0 violations, and
wire grows by 0.6%.

IR drop
-------

The power split of run 007 (92.2 mW in the workload window) put 66.2 mW in
the macros, 11.7 in registers, 7.3 in the clock network and 7.0 in logic.
Each bank drew 4.85 mW from its ``rclk`` and ``wclk`` pins alone, at every
edge, and the bank column held more than half of the current east of the
middle, fed only from the edges. Two changes went into this run:

* Current at its source (commit e226b39): each bank port and each log macro
  is clocked through a clock gate enabled by the macro's own input register.
  A bank now draws 2.5 to 2.7 mW and a log macro 1.3 mW; the block draws
  67.4 mW.
* Grid (commit 195a429): M4 straps beside M6 for the west-to-east current,
  narrow M3 straps that take the rails up, and M6 and M7 bands redrawn over
  the banks (M3 10.4%, M4 29.6%, M6 29.7%, M7 29.9% of their tracks). On the
  old RTL this grid alone read 2.89% in sign-off's ir check.

=================================== ================ ================
layout                              VDD              VSS
=================================== ================ ================
run 006                             3.69%            3.61%
run 007                             3.67% (25.7 mV)  3.59% (25.1 mV)
new grid, old RTL (``--only ir``)   2.89% (20.2 mV)  2.87% (20.1 mV)
run 008                             2.06% (14.4 mV)  1.98% (13.9 mV)
=================================== ================ ================

The figures rest on the SRAM power of 1.5 mW and 1.0 mW that the
specification gives, so they are estimates. ``make drop-map`` drew the map
of this run (``008-ir-VDD.png``); the worst point lies beside ``g_bank[2]``.

Equivalence
-----------

A 64-entry run of today's flow proved on its synthesized (23 s) and placed
(57 s) netlists, so neither the synchronizer border, the scan chains nor
the hold buffers were the cause. At 40 entries the UR walk read
``freed_hot`` past its end when its mask ran empty (candidate 63, which synthesis
warned of). The reference then held an x in reachable states that no
register relation could match. With the read kept in range (commit
e226b39) the step proves as two links: the RTL against synthesis (27 s) and
synthesis against the placed netlist, register by register (6 s), with x
left free. ``make equivalence-selftest`` sees exit 1 from both links on bad
copies.

Sign-off
--------

``signoff run signoff/dpc.toml -j 4 --record`` at commit df7296a, 37 min:

::

  PASS  crossings    6 of 6 items passed, 104 s
  PASS  slack        36 of 36 items passed, 632 s
  PASS  ir           2 of 2 items passed, 1800 s
          drop/VDD: 2.0589 % (at most 3), 14.4 mV at _078242_ (62.181, 128.79)
          drop/VSS: 1.9819 % (at most 3), 13.9 mV at g_bank[2].u_bank.u_macro (78.052, 123.024)
  PASS  drc          3 of 3 items passed, 1911 s
  PASS  gatesim      24 of 24 items passed, 1911 s
  PASS  mutants      2 of 2 items passed, 2200 s
  PASS  goals        3 of 3 items passed, 0 s
          die_area_um2: 25362 (at most 25400)
  SIGNOFF PASS dpc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ===================== =====================
figure                          run 007               run 008
=============================== ===================== =====================
synthesized / placed cells      69,043 / 81,179       69,532 / 80,987
setup slack SS / TT / FF        +64.5 / +221 / +305   +56.7 / +230 / +305 ps
hold slack SS / TT / FF         +23.3 / +16.0 / +8.2  +18.2 / +11.9 / +7.5 ps
clock insertion, skew at SS     253.5-288.8, 35.3 ps  229.9-289.9, 60.0 ps
clock insertion, skew at FF     162.7-188.3, 25.6 ps  145.9-190.6, 44.7 ps
power (workload)                92.2 mW               67.4 mW
IR drop VDD / VSS               3.67 / 3.59%          2.06 / 1.98%
DRC markers in checked windows  1                     0
excepted endpoints (sign-off)   20,480                20,424
=============================== ===================== =====================

The clock figures come from ``make check-clock-routed`` on sign-off's
parasitics. The skew grew because the gated macro clocks end earlier than
the registers (229.9 ps at SS against 243.8 ps for the earliest register);
it stays under the 80 ps limit. ``make views`` built every hand-off view
from this layout, and its model comparison passed.

``008-routed.png`` is the routed view (``scripts/picture.tcl`` at 0.5 um a
pixel); the M7 straps cover most of it, so ``doc/floorplan.png`` is the
picture to read the floorplan from.

Not checked: DRC in the 224 of 280 windows that the deck did not draw (the
probe above covers only the V0.M1.AUX.3 pattern over the whole die).
