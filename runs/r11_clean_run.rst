r11: clean run with the new grid, through detailed route
=========================================================

r11 is the clean rebuild that carries every closure fix: the flop mapping
that stores each register's own value, synthesis without FSM recoding, port
buffers and slew repair at placement, shift-mode write-data hold in the flow
constraints, far clock pins split at the tree, and the power grid and feed
points of ``runs/r11_ir_attempts.rst``. It was started with

::

   make signoff RUN=r11 THREADS=7 SIGNOFF_FLAGS=--record

from a clean checkout of commit 01a6ced, with ``build/`` a link to an empty
folder, at 02:54. A second clean checkout of the same commit (r11r) was
built beside it at the same thread count, to show that a rebuild gives the
same result. The two runs agreed at every stage so far, down to the
detailed router's violation count after each of its iterations.

Stage table
-----------

Slack in ps at SS from the flow's own timing (placement estimates, then
global-route parasitics). Run times are from ``build/stamps/times.tsv``.

========= ======= ========== ========= ====== ========== ====== ==========================
Stage     Minutes Setup (ps) Hold (ps) Cells  Area (um2) SLVT   Other
========= ======= ========== ========= ====== ========== ====== ==========================
synth     1       ..         ..        52,391 ..         ..
floorplan 3       ..         ..        ..     ..         ..     grid 168 s
place     8       +3.6       ..        58,567 8,671.3    11.40% 277 port buffers
cts       4       +1.4       +15.0     62,883 9,287.1    10.65% 2,721 hold buffers
groute    9       +0.3       +15.0     ..     ..         ..     no overflow, 81 hold buffers
route     >290    ..         ..        ..     ..         ..     2 violations at iteration 48
========= ======= ========== ========= ====== ========== ====== ==========================

Synthesis without FSM recoding gives 162 cells more than r11t (52,229). The
tree step added 2,721 hold buffers against r11t's 2,001, but the clock-tree
database has only 579 cells more, because placement's repair added fewer
buffers.

Global route has no overflow. The new grid takes routing resources from the
signal layers, most of all on M6, whose paired straps leave 20% fewer
tracks than r11t's grid:

===== ================ ================ ==============
Layer r11t resource    r11 resource     r11 usage
===== ================ ================ ==============
M3    2,258,627        2,160,630        27.66%
M5    2,474,915        2,310,070        14.24%
M6    2,195,894        1,750,808        15.70%
===== ================ ================ ==============

Detailed route
--------------

The router's first five iterations came close to r11t's (44,836, 15,286,
13,995, 1,997 and 551 violations, against 41,599, 13,606, 12,190, 1,619
and 378), and then it converged far more slowly. r11t reached 0 at its
twelfth iteration after 100 minutes. r11 had 70 after nine iterations, 33
after thirteen, 9 after twenty-two, 3 after thirty-two and 2 after
forty-four, more than four hours into the route. The last iterations work on
a few tiles at a time and run on one thread, so each took 2 to 10 minutes.

The two that remain after iteration 48 are a metal spacing on M4 and a cut
spacing on V4, and the three before them were on M3, M4 and V4:

::

   [INFO DRT-0199]   Number of violations = 2.
   Viol/Layer          M4     V4
   CutSpcTbl            0      1
   Metal Spacing        1      0

The router has not yet written its violation report, which it does only at
its end, so their places are not known. V4 joins M4 to M5, and the new grid
widens the M5 straps in the band and over the macros from 0.12 to 0.408 um.
Each band strap reaches the M2 rails through a stack of V2, V3 and V4 cuts at
every rail, and a wider strap gets wider arrays in that stack, which take M3
and M4 tracks next to it. That is the likely cause, and it is to be checked
against the report: the remedy would keep the straps wide for current and
limit the cuts of the M2 to M5 connection under them.

End of the run
--------------

Both runs died with the working session at about 08:40, still in detailed
route. Their last log lines are the 53rd iteration, with the two violations
of the 44th still there. The router had not written its violation report, so
the places of the last violations are not known. No ECO, final database,
GDS, hand-off view or sign-off figure of r11 exists, and no figure in the
README comes from r11.

The cause was not confirmed. Against r11t, the first iteration had three
times as many M3 shorts (2,373 against 821) and V5 cut spacings (220 against
74), and the grid had twice as much M6 (pairs at 3.584 um) and M5 straps
3.4 times as wide in the band and over the macros. The next run, r12, keeps
the new feed points but goes back to r11t's amount of supply metal on M5 and
M6 (0.12 um M5 straps, M6 pairs at 7.168 um), and stops detailed route after
24 iterations, leaving what is left to the ECO stage, which now routes the
nets of the remaining violations afresh.

What this run did not cover
---------------------------

- Everything after detailed route: the ECO, the final database, the GDS,
  the hand-off views, ``signoff run --record`` and the project's own checks.
- The ``rtl`` and ``ir`` checks on a layout with the new synthesis and grid,
  which remain the two rows of ``signoff/pending``.
