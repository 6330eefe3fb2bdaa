r18e: ECO 2 on r18's layout
===========================

r18e is the first run of metal-only ECO 2's lane on r18's final layout, the
layout that ``make signoff`` builds on the present build machine. Its
figures are the ones that ``signoff/pending`` gives for level ``hlu_eco2``
and for ECO 2's own checks. The layout is not signed off: the route leaves
violations in the spare window beside the counters, and setup at SS misses
by 427.6 ps.

.. image:: r18e_eco2.png

The picture is the ECO layout, used spares in red and free ones in green.

What ran
--------

- In a clean clone of commit 436a40b, with ``build/`` a link to r18's build
  folder, ``make signoff-step STEP=eco-prepare`` and ``STEP=eco-flow`` ran
  at 7 threads (both passed). The step's ``meco-frozen-goal`` ran after
  commit 37bc7b7 had written the goal from this mapping (below).
- When the route's first round ended, its DEF was spliced, read back, given
  its final database and parasitics (``flow/meco/final.tcl``) and streamed
  to GDS by hand on a copy of the build, as ``mk/meco.mk`` runs those
  scripts. ECO 2's sign-off (``eco-signoff`` with ``SIGNOFF_FLAGS=--record``),
  hand-off views and own checks then ran there as ``make signoff-step`` at
  commit 975afde. The step's own final DEF and netlist, written after the
  dropped second round, are byte for byte those of the copy (same
  checksums).

Mapping
-------

The cut has 83 boundaries (53 frozen nets, 30 register outputs), as on
r16's layout, and 7 of them are taken from a buffered copy. The
assignment's passes give the following worst slack of the mapped cells at SS
(placement parasitics):

======= ===== ==========
Pass    Share Slack (ps)
======= ===== ==========
1       1.0   -49.3
2       0.5   -422.6
3       0.5   -46.1
4       0.5   -20.8
5       0.5   +32.6
6 to 8  0.5   +46.2
======= ===== ==========

It takes 310 spares (16 flops, 283 gates, 11 constants) and changes the pins
of 419 nets, one more than on r16's layout. 375 nets are routed again; 38 of
the 41 that only lose pins keep their wiring. Within 40 um of the counters,
12 flops and 197 gates stay free, against ECO 1's 19 and 332.

The configuration still held r16's ``nets_rerouted`` goal of 418, so the
lane's ``meco-frozen-goal`` check failed as stale (``frozen_goal: FAIL
signoff/hlu_eco2.toml has nets_rerouted max 418, the mapping changed 419
nets``). ``flow/meco/frozen_goal.py --write`` set it to 419 (commit 37bc7b7).

Route
-----

Violations after each detailed-route iteration, 16 a round, on M2 to M5:

===== ===== ======================================================
Round Nets  Violations by iteration
===== ===== ======================================================
1     377   5,337, 2,448, 2,098, 1,455, 1,260, 1,149, 955, 903, 862,
            820, 730, 639, 564, 522, 401, 395, 377
2     340   5,852, 2,584, 2,188, 1,755, 1,584, 1,486, 1,397, 1,335,
            1,277, 1,199, 1,156, 1,122, 1,077, 1,044, 1,006, 974, 960
===== ===== ======================================================

Round 2 routed afresh the 147 nets that a violation named and 193 within
1.5 um of one. It ended worse than round 1 and was dropped::

   meco_route: round 2, 340 nets routed, 960 violations, 0 nets without wires
   meco_route: round 2 is no better than round 1, and is dropped

Each round took about 50 minutes. The violations lie around x = 175 to 190
um, y = 103 to 110 um, in groups g01 to g05 among the counter logic, as on
r16's layout (run record m2, Route).

Sign-off
--------

``signoff run signoff/hlu_eco2.toml`` on the ECO layout, failing checks only:

::

   FAIL  lvs          6 of 7 items passed, 899 s
           fail shorts: 57 shorts: VDD to eco2_n206 to eco2_n219, ...
   FAIL  drc          3 of 10 items passed, 1891 s
           fail rule/M3.S.6: 41 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   FAIL  electrical   7 of 13 items passed, 3896 s
           fail slew/func/SS: 69 pins over; worst spare_g20_inv_3/A 0.5116 ns (at most 0.32) ...
   FAIL  slack        38 of 39 items passed, 3900 s
           fail setup/func/SS: -0.42756 ns (at least 0), u_regport.occupancy[7]_reg/QN to
           spare_g04_sdfh_1/D; 17 of 21111 endpoints miss, by 5.177 ns in all
   FAIL  routing      5 of 27 items passed, 6046 s
   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 419 (at most 418)
   ERROR rebuilt      0 of 1 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hlu_eco2 (not signed off): 23 passed; failed: routing, drc, lvs, slack,
   electrical, rebuilt, goals; not applicable: antenna, levels, faults, record

``frozen`` passed 10 of 10, and ``equiv``, ``rtl``, ``gatesim`` (the peak
runs among them), ``crossings``, ``clocks``, ``ir`` and ``power`` passed.
Sign-off counts 408 router violations and 88 DRC markers. The goal failure
is the stale 418; the goal is now 419, which the measured figure meets.
``rebuilt`` has no committed views of release 2.1 to compare.

The worst setup path runs from ``u_regport.occupancy[7]_reg`` through ten
spares to the peak flop ``spare_g04_sdfh_1``. Its first five stages lie in
groups g19 and g28, away from the counters, each 126 to 272 ps on an x1
spare driving 8 to 24 fF. The estimate before the route was +46.2 ps.

================= =========== ============
Figure            r18 (hlu)   r18e
================= =========== ============
Setup, SS         +39.0 ps    -427.6 ps
Hold, FF          +11.6 ps    +11.6 ps
Router violations 0           408
DRC markers       0           88
Cells             63,156      63,156
Wire length       1,168,933   1,183,483 um
IR drop, VDD      19.5 mV     19.5 mV
Power at TT       138.3 mW    138.4 mW
================= =========== ============

Own checks
----------

================ ======= ========================================================
Step             Outcome Result
================ ======= ========================================================
eco-handoff      pass    views built, abstract, GDS layers, timing models and SDC
                         views checked, manifest written
eco-scan-shift   pass    8 chains at release 2.0's lengths, 217 s
eco-fourstate    pass
eco-gds-layers   pass    nothing on V7, M8, V8, M9 or V9
eco-clock-report pass    clk at SS on the ECO's parasitics: mean 277.0 ps, spread
                         51.7 ps, macros 35.5 to 48.6 ps ahead; TT sink slew
                         55.7 ps
eco-floorplan    fail    12,422 passed, 11 failed
eco-ir           pass    VDD 19.5 mV worst and at tap 3 before and after; VSS
                         19.2 mV before, 19.3 mV after
eco-check-fails  fail    ``check-floorplan-eco-fails`` stops on its good case;
                         ``meco-trim-fails`` rejects its bad input
================ ======= ========================================================

The 11 floorplan failures are the spares that the mapping takes to give
constants (``constant high for inputs of other levels`` in
``spares_used.tsv``). Their inputs are all tied in their group, and the
check's rule for used spares requires an input that is not tied::

   FAIL: used spare spare_g01_xnor2_1 has every input tied in its group

The same rule stops ``check-floorplan-eco-fails`` on the ECO layout itself,
before its bad copy is built. Layout m1 took no constant spares and passed
the check; the constants came with the mapping of commit 80e03be, and no
layout of that mapping had been given the floorplan check until this run.
Neither the check nor the mapping is changed here.

What follows
------------

Each failure stands in ``signoff/pending`` with its figure: the sign-off
items under ``hlu_eco2``, and ``eco-floorplan`` and ``eco-check-fails`` under
their step names. ``runs/signoff.csv`` holds ``hlu_eco2``'s figures from this
sign-off run.

make signoff-eco2 with the rows
--------------------------------

With those rows and the goal at 419 (commit 37bc7b7), ``make signoff-eco2
RUN=r18e THREADS=7`` ran on r18's build, every ECO step of ``make signoff``
in its phases. Its lane stages were up to date, and it ended::

   eco-floorplan      open      67 s  check_floorplan: 12422 passed, 11 failed
   eco-signoff        open    6997 s  SIGNOFF OPEN hlu_eco2 (not signed off): 25 passed; open:
                                      routing, drc, lvs, slack, electrical, rebuilt; not
                                      applicable: antenna, levels, faults
   eco-check-fails    open     150 s  own-check-fails: FAIL check-floorplan-eco-fails
   signoff: OPEN, 11 steps: 8 passed, 3 open, each miss listed in signoff/pending

``goals`` and ``record`` passed there, the second against this run's figures
in ``runs/signoff.csv``.

Not run
-------

No single ``make signoff`` of both levels ran: hlu's own steps were not run
again for this record (r18's stand). Release 2.1's views were
built but are not committed.
