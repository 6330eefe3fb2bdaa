r19: clean make signoff, and M2 and M3 spacing at every edge
============================================================

r19 is a clean-checkout ``make signoff`` on a newly set-up build machine,
run to measure the own spacing deck ``flow/spacing.drc`` on the layouts that
``make signoff`` builds there. On this machine the flow rebuilt release
2.0's layout (r16's), not r18's. The deck finds no M2 or M3 gap under 18 nm
in that layout, and 30 in ECO 2's layout over it, each at a violation that
ECO 2's route left.

.. image:: r19_eco2.png

The picture is ECO 2's layout of r19, used spares in red and free ones in
green (``make meco-picture ECO=eco/2``).

What ran
--------

- A clean clone of commit a7ffdbb, with ``build/`` a link to an empty
  folder, started at 14:34 with::

     make signoff RUN=r19 THREADS=7

  At 14:44, during synthesis of the flow, the clone was moved to commit
  e1f58ea, which adds the spacing deck to both sign-off configurations,
  ``mk/spacing.mk``, a failing case and the hand-off manifest's default run
  name; no stage of the flow, of the hand-off or of ECO 2's lane reads the
  files it changes.
- ``make check-spacing`` ran by hand on the final GDS of each level, with
  ``THREADS=4`` on ``hlu`` and ``THREADS=2`` on ``hlu_eco2``.
- ``make check-spacing-fails`` and ``make own-check-fails
  OWN_CHECK_FAILS="check-spacing-fails check-manifest-fails"`` ran in the
  main checkout at e1f58ea.
- As a check of the deck on a clean-routed layout of the kit's own flow,
  the flow scripts' ``gcd`` design for ``asap7`` was built with its stock
  configuration (4 cores, about 8 minutes) and the deck run on its
  ``6_final.gds``.

Flow
----

From ``build/stamps/times.tsv`` and the stage logs.

=================== ======== ==========================================================
Stage               Time (s) Result
=================== ======== ==========================================================
Synthesis           58
Floorplan and grid  151
Placement           409
Clock tree          225
Global route        308      setup +4.6 ps, hold +15.0 ps, r16's figures (r18: +6.8 ps,
                             +14.8 ps)
Detailed route      3,690    0 violations after 14 iterations
ECO stage           1,433    routed clean in the first of six attempts, as in r16
Final and GDS       482      setup +17.5 ps, hold +12.3 ps (flow's extraction), 63,180
                             cells, SLVT 10.56%, r16's figures
=================== ======== ==========================================================

The hand-off views that r19 built (step ``handoff``, passed) equal release
2.0's, committed at b3b3973, byte for byte but for ``hlu_shift.sdc``, whose
constraints changed after that release; the netlist equals r16's, and the
GDS and SPEF have r16's sizes. They are not r18's, which ``views/`` holds.

ECO 2's lane on this layout mapped the change onto 299 spares and changed
the pins of 418 nets, as on r16's layout. The route's first round left 451
violations and its second 1,041, so the second was dropped. Step
``eco-flow`` failed at ``meco-frozen-goal``::

   frozen_goal: FAIL signoff/hlu_eco2.toml has nets_rerouted max 419, the mapping changed 418 nets

The goal was written from r18's mapping, which changes 419 nets.

Spacing at every edge
---------------------

``make check-spacing`` on ``build/hlu/final.gds`` (62 s)::

   spacing: M2.S.1 no marker
   spacing: M3.S.1 no marker
   spacing: PASS 2 rules, no marker

On ECO 2's ``build/feco/2/layout/hlu/final.gds`` (66 s)::

   spacing: FAIL M2.S.1 10 markers, at (175.995, 103.725); (178.623, 105.417); (179.307, 106.569); (180.243, 106.965); (180.315, 108.315); (180.783, 109.539) um and 4 more
   spacing: FAIL M3.S.1 20 markers, at (174.233, 107.730); (174.233, 107.730); (174.418, 103.680); (174.418, 103.680); (179.001, 105.165); (179.632, 106.650) um and 14 more
   spacing: FAIL 30 markers in 2 of 2 rules

The 30 markers lie at x 174 to 189 um and y 103 to 111 um, in the spare
window beside the counters. Each lies within 0.1 um of a violation on the
same layer in the report of the route's first round
(``reports/meco_route_drc_1.rpt``, 451 violations: shorts, end-of-line
keep-outs and corner and metal spacing on M2 to M4), the round that the lane
keeps. Where a marker is listed twice, the deck gave two edge pairs with the
same centre.

On the flow scripts' ``gcd`` (4,362 shapes on M2 and 2,979 on M3, routed
with no violation) the deck found no marker.

Hand-off manifest
-----------------

``make handoff`` wrote no manifest when ``RUN`` was not given, since
``flow/manifest.py`` refuses an empty run name. On a copy of the project
whose ``build/handoff/MANIFEST`` was removed, ``make signoff
SIGNOFF_PHASES=signoff SIGNOFF_FLAGS="--only faults"`` at a7ffdbb gave::

   error handoff_view_changed: the command fails without the fault: make[3]: *** [mk/handoff.mk:159: check-manifest] Error 1

With e1f58ea, ``make handoff-manifest`` without ``RUN`` on the same copy
wrote a manifest with the run ``unnamed``, and ``make check-manifest``
passed. r19 itself gave ``RUN``. After its sign-off of ``hlu``, ``make
handoff-manifest`` ran again in r19's clone without ``RUN`` (``run
unnamed``, 10 files matching), and ``signoff run signoff/hlu.toml --only
faults`` on that build passed 8 of 8 faults in 542 s,
``handoff_view_changed`` among them.

Sign-off of hlu
---------------

Step ``signoff`` (``signoff run signoff/hlu.toml``, with the own deck in
``[decks] own``) ran from 18:08 to 19:08 beside ECO 2's hand-off and the
own checks, and ended::

   SIGNOFF FAIL hlu (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
   PASS  drc          4 of 4 items passed, 984 s
   PASS  faults       8 of 8 items passed, 429 s
   PASS  record       22 of 22 items passed, 0 s

``drc`` passed ``own/spacing`` (2 rules ran), and noted that the deck ran
on 230 of the die's 1,148 windows and that nothing fails under the row
``hlu*:drc:deck``. ``faults`` passed all 8, ``handoff_view_changed`` among
them. ``rebuilt`` failed on 6 of its 7 items, the three timing models and
the three SDC views, which are r18's in ``views/`` and r16's in the build
(the SS model: 681 entries differ, the first a clock-to-output rise arc of
213.95 ps committed against 217.04 ps built). Every other check passed, with setup +43.6 ps and hold +11.4 ps,
r16's figures. ``record`` compares within 2% of ``runs/signoff.csv`` and was
not written.

Sign-off of hlu_eco2
--------------------

Step ``eco-signoff`` (``signoff run signoff/hlu_eco2.toml``) started at
19:09. Its ``drc`` was open on 9 of 13 items, each under the row
``hlu_eco2:drc``: the own deck's ``own/spacing/M2.S.1`` (10 markers) and
``own/spacing/M3.S.1`` (19 markers; ``make check-spacing`` lists 20), and
115 markers of the flow's deck in the sampled windows (M2.S.6 20, M3.S.6
51, M4.AUX.3 14, M4.S.1 12, M4.S.2 14, V1.S.3 3, V4.S.1-2-3 1). By 20:06
``rebuilt``, ``lvs``, ``electrical`` and ``slack`` were open as well, and
every other check that had ended had passed. It ended at 20:16 (4,189 s),
after this record was first written::

   SIGNOFF FAIL hlu_eco2 (not signed off): 24 passed; failed: record; open: routing, drc, lvs, slack, electrical, rebuilt; not applicable: antenna, levels, faults
   OPEN  routing      5 of 27 items passed, 4175 s
   OPEN  lvs          6 of 7 items passed, 1510 s
   OPEN  electrical   9 of 13 items passed, 2703 s
   OPEN  slack        38 of 39 items passed, 2707 s
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: -0.086875, recorded as -0.42756 (within 0.0222)

- ``routing``: 485 router violations in its count, 430 of them at x 165 to
  192 um and y 100 to 115 um, the rest from x 121 to 225 um and y 89 to
  170 um; 200 of them of the rule ``Short`` (M2 143, M3 15, M4 41, M5 1).
- ``lvs``: 43 shorts.
- ``slack``: setup at SS in ``func`` -86.9 ps, 16 of 21,111 endpoints
  missing by 0.553 ns in all, the worst from
  ``u_regport.command_address[2]_reg`` to
  ``u_regport.counter_low_read[3]_reg`` through ``spare_g01_buf_1``,
  ``spare_g01_inv_5``, ``spare_g06_nand2_5`` (an x1 NAND driving 38.8 fF,
  with 521 ps of slew), ``spare_g27_nor2_4``, ``spare_g19_nor2_1`` and
  ``spare_g06_inv_7``. Hold passed.
- ``electrical``: 38 pins over the 320 ps slew limit at SS and 4 at TT in
  each mode, the worst ``spare_g27_nor2_4/B`` at 544.2 ps.
- ``record``: the recorded slack was r18e's; r18e's ECO layout and r19's
  differ.

Every other check passed, ``ir`` with 19.6 mV on VDD and 19.3 mV on VSS.
In the last phase of ``make signoff``, ``eco-ir`` passed and
``eco-check-fails`` failed at its floorplan case, as listed; ``check-fails``
had not ended when the build machine stopped, so r19's ``make signoff`` has
no end table.
