031: more of sign-off's DRC windows on 2.0
==========================================

Sign-off's DRC runs the deck on 59 of the 294 windows of the die of 2.0
(a fifth; runs 027, 028 and 030 drew the same 59). Here the DRC alone was
drawn again on the final layout of run 027 in the work tree (the same DEF
as run 030), once for each seed from 3 to 20::

  signoff run signoff/dpc64.toml --only drc --seed N -j 12 --out build/signoff/dpc64_drc_seedN

Each is a partial run and no sign-off. Every one of the 18 passed its DRC
(``drc_violations`` 0, 3 of 3 items), in 287 to 362 s each, from 03:41 to
05:23 on an otherwise idle machine. With the default draw (run 028) and
seed 2 (run 029), that is 20 draws of 59 windows, none with a violation.

Windows covered
---------------

``scripts/drc_windows.py`` names each window by the tile of the die that
holds the centre of its via shapes (14 columns by 21 rows of 9.843 by
9.771 um, which matches the clipped window layouts: about 0.6 um of
margin round each tile), and counts the tiles that a set of runs checked.
On the nine folders that still hold their window layouts (run 028, seeds
2 and 14 to 20)::

  windows checked: 221 of 294

The window layouts of seeds 3 to 13 were removed after each run, to save
room that turned out not to be short, once their via-shape extents had
been listed by the same computation; those listings (not committed) put
the 20 draws together at 258 of 294 tiles. That figure is approximate: in
two of those draws two windows fell on one tile by this naming, which the
script refuses on the folders that it reads. None of the tiles in column
8 from row 3 to 8 and 12 to 17 was ever drawn: they lie inside the
register-file macros (x 75.6 to 92.3 um), which sign-off takes as black
boxes. Tiles at the die's corners and edges make up most of the rest.

``scripts/drc_windows.py`` stops with an error on a folder without window
layouts (tried on an empty folder) and on two windows that fall on one
tile (seen on seed 18 with an earlier grid of 10 um tiles, which did not
match the windows).

Not run here: the DRC on the whole die at once, and on the tiles that no
draw reached.
