029: the router's own check on the final layouts
================================================

Run 027 left 12 router violations of 2.0 that the router does not count
(the first a short on M5), and a DRC listing of the whole die in OpenROAD
had grown past 25 GB without ending. Here the layout tool's own rule check
(`tools/README.rst`) ran on the routed database of 2.0 (``9_route.odb``)
and on the final database of each of the seven layouts in the work tree
(the layouts of runs 008, 012, 017, 020, 023, 024 and 027), at 4 threads,
about 1.5 s and 0.66 GB each.

===========  ==========  ==========================================
layout       violations  macros that abut (warning)
===========  ==========  ==========================================
1.0          0           8 pairs of register-file macros
1.1          0           8 pairs
1.2          0           8 pairs
1.3          0           8 pairs
1.4          0           8 pairs
1.4.1        0           8 pairs
2.0          12          8 pairs
===========  ==========  ==========================================

The 12 of 2.0
-------------

All 12 are shorts on M5 between a supply strap and an obstruction, and the
same 12 stand in the routed and the final database::

  VSS  x 75.600 to 75.900   rows y 24.336, 57.936, 113.664, 147.264 (each 33.6 um)
  VSS  x 92.020 to 92.028   the same four rows
  VDD  x 92.100 to 92.320   the same four rows

The obstructions are not the macros' (their LEF obstructs M1 to M4 only):
they are the 0.3 um keep-out strips on M5 that the global route stage of
every release from 1.2 on (``flow/recovery_global_route.tcl``) lays along
the pin edge of each register file, so that the router reaches those
pins on M4 from outside the macro. The register files of 2.0 stand back
to back in two columns of four (x 75.600 and 83.960, the second mirrored),
so their pin edges lie at x 75.600 and 92.320; the M5 straps of the grid
of 2.0 (pitch 2.688 um, ``flow/dpc64_pdn.tcl``) fall over both edges,
where the straps of 1.4 missed them. A keep-out strip is a routing
blockage in the database, not a drawn shape, and is not written to the
GDS; so the 12 are a strap drawn over a routing keep-out, with no second
drawn shape in them. Signal wires reached every pin (0 routing
violations), and sign-off's LVS passed on this layout (run 027).

Sign-off's DRC ran on 59 of its 294 windows of about 11 um in run 028,
and found nothing. Read from the window files of that run (the extent of
the shapes in each), 4 of them hold parts of the bank pin edges under
these straps: x 67.8 to 80.5 and 87.2 to 99.8 um at y 18.9 to 30.0 um,
and the same at y 106.7 to 118.0 um. A further draw of windows,
``signoff run signoff/dpc64.toml --only drc --seed 2 -j 3`` on the same
layout (15 min, a partial run and no sign-off), also found nothing in its
59 windows; the two draws cover 101 distinct windows of 294, and windows
on the pin edges at y 18.9 to 30.0, 87.2 to 91.5 and 106.7 to 118.0 um.
The rest of the strips' length was seen only by the layout tool's check,
which found no other violation there.

Macros that abut
----------------

The check also warns, in every release, that 8 pairs of register-file
macros abut: the back-to-back pairs of each row, and each macro and the one
stacked on it, whose obstructions meet. They have stood so since the
floorplan of 1.0; sign-off's DRC and LVS have passed on every release.

Not run here: sign-off's DRC on every window of the bank pin edges.
