Runs
====

=== =============================== ============= === ===== ======== ======== ====== ==========================
run stage reached                   WNS           TNS hold  overflow DRC      cells  area, utilization
=== =============================== ============= === ===== ======== ======== ====== ==========================
001 placement, clock tree trial     +89.9 (ideal) 0   +10.0 n/a      n/a      93,446 core 135.2 x 203.0, 58.0%
002 synthesis at 40 entries         -89.8 (est.)  n/a n/a   n/a      n/a      73,550 12,786 um² synthesized
003 four-state bench fault, RTL fix n/a           n/a n/a   n/a      n/a      n/a    n/a
004 mutants                         n/a           n/a n/a   n/a      n/a      n/a    n/a
005 route, ECO, partial sign-off    +96.2         0   +13.1 0        0        87,669 15,077 um², 62%
006 full sign-off, grid rework      +61.8         0   +18.0 0        4 (deck) 87,896 11,234 um² of cells, 63.0%
007 reset fix, hold margins         +64.5         0   +8.2  0        1 (deck) 81,179 10,702 um² of cells, 60.8%
008 grid, macro clock gates, DRC    +56.7         0   +7.5  0        0        80,987 10,631 um² of cells, 60.5%
009 release 1.0, clean checkout     +56.7         0   +7.5  0        0        80,987 10,631 um² of cells, 60.5%
010 ECO of release 1.1 (TRIGGER)    +54.8         0   +6.0  0        0        81,014 10,633 um² of cells, 60.5%
011 release 1.1, clean checkout     +54.8         0   +6.0  0        0        81,014 10,633 um² of cells, 60.5%
012 ECO with clock-gate enables     +49.0         0   +4.3  0        0        80,995 10,632 um² of cells, 60.5%
013 release 1.1, clean checkout     +49.0         0   +4.3  0        0        80,995 10,632 um² of cells, 60.5%
014 1.0 and 1.1 rebuilt, checksums  +49.0         0   +4.3  0        0        80,995 10,632 um² of cells, 60.5%
015 release 1.2, first layout       +31.3 (ind.)  0   +5.0  0        0        76,807 10,219 um² of cells
016 1.2, larger clock leaves        +28.4         0   +7.4  0        0        77,026 10,171 um² of cells
017 release 1.2 signed off          +42.3         0   +7.6  0        0        76,712 10,152 um² of cells, 58.5%
018 1.0, 1.1, 1.2 clean checkout    +42.3         0   +7.6  0        0        76,712 10,152 um² of cells, 58.5%
019 1.2 views on sign-off's SPEF    +42.3         0   +7.6  0        0        76,712 10,152 um² of cells, 58.5%
020 release 1.3 at 1.0 GHz          +12.0         0   +5.9  0        0        75,780 10,150 um² of cells, 58.5%
021 1.0 to 1.3 clean checkout       +12.0         0   +5.9  0        0        75,780 10,150 um² of cells, 58.5%
022 1.4 trial, spares unstitched    +33.4         0   +5.8  0        0        78,186 10,460 um² of cells
023 release 1.4 with spares         +11.7         0   +7.1  0        0        78,467 10,389 um² of cells, 59.5%
024 release 1.4.1, metal-only ECO   +11.7         0   +7.1  0        0        78,467 10,389 um² of cells, 59.5%
025 1.4, 1.4.1 clean checkout       +11.7         0   +7.1  0        0        78,467 10,389 um² of cells, 59.5%
026 2.0 synthesis, placement trial  +10.9 (grt)   0   +7.6  0        n/a      92,276 12,300 um² of cells (est.)
027 release 2.0 at 64 entries       +21.0         0   +6.7  0        0        94,297 12,226 um² of cells, 60%
028 2.0 with the release bars       +21.0         0   +6.7  0        0        94,297 12,226 um² of cells, 60%
029 router check, 1.0 to 2.0        n/a           n/a n/a   n/a      12 (2.0) n/a    n/a
030 1.0, 1.4.1, 2.0 clean checkout  +21.0         0   +6.7  0        0        94,297 12,226 um² of cells, 60%
031 2.0, 18 more DRC draws          n/a           n/a n/a   n/a      0        n/a    n/a
032 interface rules, sign-off       +21.0         0   +6.7  0        0        94,297 12,226 um² of cells, 60%
033 UR walk order test, sign-off    +21.0         0   +6.7  0        0        94,297 12,226 um² of cells, 60%
=== =============================== ============= === ===== ======== ======== ====== ==========================

DRC counts the router's violations; 4 (deck) are the sign-off deck's markers.
``runs/signoff.csv`` holds the figures that ``signoff run --record`` wrote: run 008 for ``dpc``, and for
``dpc-eco_trigger`` run 010 until commit 74a5c93, which recorded those of run 012. Run 008 is the first SIGNOFF PASS; run 009 repeated it from a clean
checkout and passed ``--release``. Run 010 is the ECO of release 1.1, and run 011 built both releases from
a clean checkout and ran sign-off on both. In run 011 the own floorplan check failed, because it did not
read the feed points through the new shared include; it passed on the same layout once fixed (6fb37ba). The
reset check on both final netlists was then open in ``signoff/pending``.

Run 012 redid the ECO of release 1.1 with the second patch (the free lists' clock-gate enables) and recorded
its figures; the reset check then passes on the ECO netlist and stays open on the frozen 1.0 netlist only. Run 013 built both
releases from a clean checkout of 74a5c93 and passed both sign-offs and every own check but that one.

Runs 014 to 017 belong to release 1.2. Run 014 rebuilt 1.0 and 1.1 after the build cache was lost and
recorded the checksums of their final DEFs (``runs/frozen-layouts.sha256``). Runs 015 and 016 were the first
layouts of 1.2; run 015's power and slack run overlapped a rebuild, so its setup, hold and power figures are
indicative only (ind.), and its cells and area come from the final DEF before that rebuild. Run
017 is the signed-off layout of 1.2, whose figures ``runs/signoff.csv`` holds under ``dpc-recovery``. Run 018
built all three releases from a clean checkout of 80b9397 and passed the three sign-offs (1.2 with
``--release``) and every own check but the reset check of 1.0; its row gives the figures of 1.2.

Run 019 wrote the views of 1.2 again from sign-off's own parasitics of the same layout (run 017's folder); the
layout and its figures are those of run 017.

Run 020 is the first and signed-off layout of release 1.3 at 1.0 GHz (work tree, flow of commit f813093); its
figures are recorded under ``dpc-grade``. Run 021 built all four releases from a clean
checkout of d74711d and passed the four sign-offs (1.3 with ``--release``) and every own check but the reset
check of 1.0; its row gives the figures of 1.3.

Run 022 was the first layout of release 1.4, with the spare flops' scan inputs left to the tree stage; it passed
sign-off but its placed database failed our own checks, so it was replaced. Run 023 is the signed-off layout of
1.4 (work tree, flow of commit 469f36e); its figures are recorded under ``dpc-base``.

Run 024 is the metal-only change of release 1.4.1 on the final layout of run 023 (work tree, flow of commit
6af43f4); its figures are recorded under ``dpc-metal`` (committed in 521320e), but its report was lost with the
machine before it was read. Run 025 built all six layouts from a clean checkout of 521320e and passed the
sign-offs of 1.0, 1.1, 1.4 and 1.4.1 (1.4 and 1.4.1 with ``--release``) and every own check but the reset check
of 1.0; its row gives the figures of 1.4.1, whose timing, power, cell and area figures equal those of 1.4.

Run 026 synthesized the RTL of 2.0 (64 entries per destination) and placed it on its own outline through global
routing (work tree, commits up to a5e2dc2 and the fixes of 42e76a7 and 6e8508d); its row gives the last trial.
Run 027 is the first routed layout of 2.0 and its sign-off (work tree, commits up to 1167faf), whose figures are
recorded under ``dpc64`` in ``runs/signoff.csv``.
Run 028 repeated the sign-off of run 027 with ``--release``; its figures matched that record.
Run 029 ran the layout tool's rule check on the seven final layouts in the work tree: none on 1.0 to 1.4.1, and
on 2.0 the 12 that the router does not count, M5 supply straps over the M5 keep-out strips at the register
files' pin edges (its DRC column counts those, not drawn faults).
Run 030 built all seven layouts from a clean checkout of 16dbf0d and passed the sign-offs of 2.0 and 1.4.1 (both
with ``--release``) and 1.0, and every own check but the reset check of 1.0; the final DEFs of 2.0 and 1.4.1 equal
those of runs 027 and 024, and those of 1.0 to 1.4 their checksums. Its row gives the figures of 2.0.
Run 031 drew sign-off's DRC windows on the final layout of 2.0 with 18 more seeds, none with a violation; with
runs 028 and 029 about 258 of the 294 windows have been checked (``scripts/drc_windows.py``).
Run 032 checked the interface rules of 1.4.1 and 2.0 against the RTL in directed simulations and passed the
sign-offs of 2.0, 1.4.1 (both with ``--release``) and 1.0 in the work tree; its row gives the figures of 2.0.
Run 033 added the test ``ur_order`` to the benches of 1.4.1 and 2.0, which fails on an engine that starts its search
below the destination walked last, and passed the sign-offs of 2.0, 1.4.1 (both with ``--release``) and 1.0 in the
work tree with it; its row gives the figures of 2.0.
