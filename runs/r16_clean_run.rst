r16: clean run of release 2.0
=============================

r16 is the release run of release 2.0: one ``make signoff`` from a clean
checkout of commit 4c5d733, with ``build/`` a link to an empty folder
(``/var/cache/hlu2-r16`` on the build machine), started at 21:08 with

::

   make signoff RUN=r16 THREADS=7 SIGNOFF_FLAGS=--record

It ran every stage from synthesis once, without a stop or a restart. Its
sign-off ended ``SIGNOFF FAIL`` on ``rebuilt`` alone, because the committed
views were still release 1.0's; every other check passed. Its views and its
record were then committed (``make views``, ``runs/signoff.csv``), and the
release commit's own ``make signoff`` with ``--release`` on r16's build is
given under Release run below.

.. image:: r16_final.png

The picture is r16's final layout, drawn by ``flow/picture.tcl`` and
``flow/picture.py`` from its final database, with the 1,460 spare cells in
green, each drawn one micron larger on every side. The largest mark, south
of the strip's middle, is the six groups beside the counters, and the mark
at the south edge is the front end's group.

Stages
------

``flow/stage_table.py`` on r16's build:

=================== ========= ==========================================================
Stage               Minutes   Result
=================== ========= ==========================================================
Synthesis           1         52,364 cells, SLVT 15.3%
Floorplan and grid  2         utilization 48.05%
Placement           5         setup +9.6 ps, 60,011 cells with the 1,460 spares, SLVT
                              10.67%
Clock tree          4         setup +3.0 ps, hold +15.0 ps after repair, 62,932 cells
Global route        4         no overflow; setup +4.6 ps, hold +15.0 ps
Detailed route      50        0 violations
ECO stage           19        routed: setup -33.1 ps, hold +6.5 ps, 20 slew misses; 66
                              cells to SLVT, 9 slew buffers, hold repair; then +17.3 ps
                              and +12.1 ps, 41 nets routed again, 0 violations
Final and GDS       6         setup +17.5 ps, hold +12.3 ps (flow's extraction),
                              63,180 cells, SLVT 10.56%
=================== ========= ==========================================================

The flow took 93 minutes to the GDS (r15: 1 hour 51 minutes from the tree
alone), the hand-off views 15 minutes and sign-off 68 minutes.

Clock tree
----------

``make clock-report`` on the final layout with its extracted parasitics, one
corner a session (the ``make signoff`` step of the same name):

::

   clock_report: slow clk 8026 flops, insertion mean 292.0 ps, earliest 257.5 ps, latest 316.4 ps,
     spread 58.9 ps, 16 macros -51.7 to -41.1 ps from the mean, 8809 sinks
   clock_report: slow clk 202 port registers, furthest 19.6 ps from the mean at u_reorder.res1_valid_q_reg/CLK
   clock_report: slow passes
   clock_report: typical clk 8026 flops, insertion mean 233.3 ps, spread 52.4 ps, macros -37.0 to -26.1 ps,
     worst sink slew 56.9 ps at u_regport.g_seed[81].row_value[4]_reg/CLK
   clock_report: typical passes
   clock_report: fast clk 8026 flops, insertion mean 203.6 ps, spread 49.8 ps, macros -29.5 to -18.3 ps
   clock_report: fast passes

========================================= ============== ============== ============== ===========
Figure (clk flops, SS unless named)       r14 (1.0)      r15            r16            Target
========================================= ============== ============== ============== ===========
Mean insertion                            410.9 ps       293.3 ps       292.0 ps       330 ps
Spread of the flops                       93.0 ps        64.3 ps        58.9 ps        60 ps
Macros ahead of the flops' mean           -6.7 to 71.1   40.1 to 52.1   41.1 to 51.7   20 to 80 ps
Port registers, furthest from the mean    41.3 ps        23.9 ps        19.6 ps        55.6 ps
Worst sink slew at TT                     41.5 ps        54.8 ps        56.9 ps        60 ps
Mean insertion at TT, FF                  312.7, 257.4   235.0, 205.5   233.3, 203.6   ..
Hold buffers in the final layout          2,455          2,179          2,164          ..
Clock group power at TT                   8.89 mW        6.49 mW        6.45 mW        ..
========================================= ============== ============== ============== ===========

Every target is met. The r14 figures are those of the report on r14's final
layout, the release 1.0 database. Release 1.0's spread of 104.8 ps in its
integration tables (r13) counted the macros; over the flops alone it is
93.0 ps. Hold buffers are the cells named
``hold*`` in each final layout. The clock power is OpenSTA's
``report_power`` clock group at TT on each final layout with its
parasitics, with the tool's default activity on data nets, so only the clock
row is comparable.

The tree is r15's with each sub-tap sized by the arrival at its own gates'
and leaf buffers' clock pins (commit f2739fe). This was the second of the
attempts at the spread that r15 missed; the first was r15's tree. On
global-route parasitics, measured by a separate session on r16's tree
database, the spread was 46.8 ps; routing and extraction added 12.1 ps to
it, against 9.0 ps in r15. The spread stands 1.1 ps inside its target, so a
later change that moves the tree needs its own clock report before routing.

Sign-off
--------

``signoff run signoff/hlu.toml --record`` (68 minutes) ended:

::

   SIGNOFF FAIL hlu (not signed off): 29 passed; failed: rebuilt;
     not applicable: frozen, antenna, levels, record
   FAIL  rebuilt      1 of 7 items passed, 0 s
   PASS  faults       8 of 8 items passed, 390 s

``rebuilt`` compared the committed views, release 1.0's, with r16's: the
abstract ``hlu.lef`` was equal, and the three timing models and three
constraint views differed. Every other check passed, ``slack`` 39 of 39,
``clocks`` 16 of 16, ``ir``, ``drc``, ``lvs``, ``equiv``, ``gatesim`` 24 of
24, ``structure``, ``crossings``, ``bench`` 16 of 16, ``coverage``,
``mutants`` and ``faults`` 8 of 8 (with ``clock_buffer_weakened`` and
``slvt_over_limit`` among them). ``record`` wrote r16's figures to the
checkout's ``runs/signoff.csv``, which is committed unchanged. Its
``hlu_eco1`` rows are release 1.1's, from e2, and main no longer reads them.

============================== ================== ================== ==========
Figure                         r14 (1.0)          r16 (2.0)          Target
============================== ================== ================== ==========
Setup, func, SS                +40.9 ps           +43.6 ps           > 0
Hold, func and shift, FF       +7.0 ps            +11.4 ps           10 ps
Shift setup, SS                +890.4 ps          +823.3 ps          > 0
Clock insertion and spread, SS 410.9, 93.0 ps     292.0, 58.9 ps     330, 60 ps
Macro clock window, SS         -6.7 to 71.1 ps    41.1 to 51.7 ps    20 to 80
                               ahead              ahead              ps ahead
Port registers from the mean   33.3 ps            16.0 ps            55.6 ps
Hold buffers                   2,455              2,164              ..
Cells (finished block)         62,603             63,180: 61,720     about
                                                  and 1,460 spares   50,000
Cell area                      9,266.0 um2        9,358.6 um2        ..
SLVT share                     10.74%             10.56%             32%
Power on the workload, TT      137.0 mW           138.4 mW           ..
Static IR drop                 17.0 mV VDD,       19.5 mV VDD        21 mV
                               16.9 mV VSS        (2.78%), 19.2 mV
                                                  VSS (2.75%)
Wire length                    1,152,279 um       1,169,386 um       ..
Router violations, DRC         0, 0               0, 0               0
Throughput (bench)             1.654              1.735              1.4
Latency (bench)                8 cycles           8 cycles           10
============================== ================== ================== ==========

Port registers and hold are sign-off's figures. The 19 timing exceptions
cover 8,440 of 42,360 timed endpoints.

Worst paths
~~~~~~~~~~~

From sign-off's reports (``build/signoff/hlu/timing``):

- Setup, func, SS, +43.6 ps: ``u_window.g_position[0].stored[67]_reg`` to
  the enable of ``u_window.g_position[1].u_position_gate.u_icg``, the
  window's conflict logic into a position's clock gate. The next are the
  same start into two of that gate's split copies (+44.1, +44.2 ps) and
  ``inject_active_reg`` into ``u_window.conflict[11]_reg`` (+44.9 ps).
- Hold, func and shift, FF, +11.4 ps:
  ``g_subtable[0].u_subtable.key3[43]_reg`` to
  ``g_subtable[1].u_subtable.g_lane[0].captured_key[43]_reg``, then a
  capture register to its neighbour (+11.9 ps) and a spare flop's scan
  link, ``spare_g33_sdfh_1`` to ``spare_g24_sdfh_1`` (+12.0 ps).
- Shift setup, SS, +823.3 ps: ``u_regport.held_address[0]_reg`` to
  ``u_regport.command_address[0]_reg`` on ``reg_clk``.

Static IR drop
~~~~~~~~~~~~~~

The drop is 19.5 mV on VDD and 19.2 mV on VSS, 1.5 mV inside the
specification's 3% and 2.5 mV over release 1.0's. Both worst points lie at
the four tap buffers of tap 3, ``clkbuf_tap_3_0`` to ``clkbuf_tap_3_3``:
BUFx16f SLVT cells placed in four neighbouring rows at x = 177.4 um, in the
M7 band, where the grid has no M7 straps. At TT with the tool's default
activity the four draw 75.3 uW together (``report_power -instances`` on
r16's final layout), with two BUFx12f sub-taps of 13.8 and 13.6 uW beside
them, within 8 um. In
release 1.0 the worst point was a leaf buffer 10 um south of the same
place. The tree step places a tap's buffers beside each other at the tap
point; spreading them along the tap's wire would lower the peak. This is
not changed in release 2.0.

Own checks
----------

All 13 steps of r16's ``make signoff`` ran; 12 passed and sign-off failed
on ``rebuilt`` as above. The run took 3 hours 41 minutes, from 21:08 to
00:49. The summary that ``make signoff`` printed:

::

   flow          pass  5573 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   handoff       pass   878 s  manifest: 10 files match build/handoff/MANIFEST
   signoff       fail  4106 s  SIGNOFF FAIL hlu (not signed off): 29 passed; failed: rebuilt;
                               not applicable: frozen, antenna, levels, record
   scan-shift    pass   153 s  PASS scan-shift: 8 chains in 122 s
   fourstate     pass     1 s  PASS fourstate
   gds-layers    pass    83 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   measure       pass    17 s  check_slvt: SLVT 6674 of 63180 cells, 10.563%, limit 32%
   clock-report  pass   167 s  clock_report: fast passes
   abstract      pass     1 s  check_abstract: PASS
   floorplan     pass    33 s  check_floorplan: 11407 passed, 0 failed (build/hlu/final.odb)
   exceptions    pass   438 s  # shift: 8 exceptions, 2 endpoints under one or more of 2762 endpoints
   counter-top   pass  1501 s  - Verilator: cpu 804.914 s on 1 threads; allocated 11 MB
   check-fails   pass   214 s  own-check-fails: all 15 checks rejected their bad inputs

- Scan shift: chains 0 to 6 hold 1,146 or 1,147 flops each, spare flops
  included, and chain 7 60; every chain shifted with 0 mismatched and 0
  unknown bits.
- Floorplan: the spare rule holds on the final layout, 1,460 cells in 41
  groups, the worst register 26.3 um from a group
  (``g_subtable[2].u_subtable.lane_slot_error[6]_reg``), 28 flops and 418
  gates within 40 um of the counters.
- Abstract: 892 supply pin shapes on the 892 feed points, 0 mismatches.
- Exceptions: in func 16 exceptions cover 4,171 of 21,189 endpoints, in
  shift 8 cover 2 of 2,762.
- The failing cases were the 15 of commit 4c5d733; the release commit adds
  ``port-arcs-fails``, run by the release run below.

Release run
-----------

At the release commit, b3b3973, a clean clone ran

::

   make signoff RUN=r16 THREADS=7 SIGNOFF_FLAGS=--release

at 00:08 on a copy of r16's build folder, without its ``signoff`` and
``tests`` folders (``/var/cache/hlu2-r16r``). Every stage stamp matched,
the hand-off views' and timing models' too, so nothing was rebuilt; the
hand-off manifest was written again with the release commit. The release
commit differs from 4c5d733 in the committed views and record, documents,
run records and generated tables, and report scripts that neither the flow
nor sign-off reads; of the 40 inputs that r16's sign-off report lists, only
the committed views differ. It ended at 02:00 with every step passing:

::

   flow          pass    82 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   handoff       pass   207 s  manifest: 10 files match build/handoff/MANIFEST
   signoff       pass  3809 s  SIGNOFF PASS hlu: 31 passed; not applicable: frozen, antenna, levels
   scan-shift    pass   160 s  PASS scan-shift: 8 chains in 128 s
   fourstate     pass     1 s  PASS fourstate
   gds-layers    pass    76 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   measure       pass    16 s  check_slvt: SLVT 6674 of 63180 cells, 10.563%, limit 32%
   clock-report  pass   162 s  clock_report: fast passes
   abstract      pass     1 s  check_abstract: PASS
   floorplan     pass    34 s  check_floorplan: 11407 passed, 0 failed (build/hlu/final.odb)
   exceptions    pass   427 s  # shift: 8 exceptions, 2 endpoints under one or more of 2762 endpoints
   counter-top   pass  1395 s  - Verilator: cpu 743.331 s on 1 threads; allocated 11 MB
   check-fails   pass   210 s  own-check-fails: all 16 checks rejected their bad inputs

Sign-off passed every check with the release bars: ``rebuilt`` 7 of 7 (the
committed views equal r16's), ``record`` 22 of 22 (the figures equal the
committed record), ``faults`` 8 of 8, ``slack`` 39 of 39, ``clocks`` 16 of
16, ``ir``, ``drc`` and ``lvs``. The clean checkout's working tree was
unchanged after the run.

CI, ``HOME=$(mktemp -d) .ci/run`` in a fresh clone of the release commit,
passed 5 of 5 steps in 690 s.

This section and the own checks above were added by the commit after the
release commit, which changes only this record, the release notes and the
README.
