Runs
====

One row for each run that decided something. Times in ps at SS unless
marked; hold is the worse of SS and FF. Cells are standard cells without
fill, tap and decap. The records beside this file give the details.

=== =============================== ============= === ===== ======== === ====== =========================
run stage reached                   WNS           TNS hold  overflow DRC cells  area, utilization
=== =============================== ============= === ===== ======== === ====== =========================
001 placement, clock tree trial     +89.9 (ideal) 0   +10.0 n/a      n/a 93,446 core 135.2 x 203.0, 58.0%
002 synthesis at 40 entries         -89.8 (est.)  n/a n/a   n/a      n/a 73,550 12,786 um² synthesized
003 four-state bench fault, RTL fix n/a           n/a n/a   n/a      n/a n/a    n/a
004 mutants                         n/a           n/a n/a   n/a      n/a n/a    n/a
005 route, ECO, partial sign-off    +96.2         0   +13.1 0        0   87,669 15,077 um², 62%
=== =============================== ============= === ===== ======== === ====== =========================
