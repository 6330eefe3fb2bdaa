r15: first full run of release 2.0
==================================

r15 is the first ``make signoff`` of release 2.0, from a clean checkout, run
to find what the clean release run would meet. It was started at 16:34 with

::

   make signoff RUN=r15 THREADS=7 SIGNOFF_FLAGS=--record

on commit 0ce699a. At the tree stage its clock report at SS named the core
reset synchronizer 35.5 ps after the flops' mean and a spread of 64.5 ps,
because the front end's sub-tap hung on a strip tap 125 um away. The run was
stopped, the checkout was brought to commit 24aecba, which gives the front
end tap buffers of its own, and ``make signoff`` was started again in the
same build folder at 17:03. The stamps of synthesis, floorplan, grid and
placement matched, so the run went on from the clock tree. Everything after
the tree is therefore from 24aecba. The build is
``/var/cache/hlu2-r15`` on the build machine.

.. image:: r15_final.png

The picture is r15's final layout, drawn by ``flow/picture.py`` from its
final DEF, with the 1,460 spare cells in green, each drawn one micron larger
on every side. The largest mark, south of the strip's middle, is the six
groups beside the counters, and the mark at the south edge is the front
end's group.

Stages
------

=================== ========= ==========================================================
Stage               Seconds   Result
=================== ========= ==========================================================
Synthesis           44        52,325 cells
Floorplan and grid  130
Placement           406       functional paths +9.6 ps, 60,011 cells, 1,460 spare cells
                              in 41 groups, SLVT 10.67%
Clock tree          224       setup -99 ps before repair, +2.3 ps after; hold +14.9 ps,
                              2,064 hold buffers
Global route        269       no overflow; setup +2.9 ps, hold +14.9 ps, 97 hold buffers
Detailed route      4,760     7 iterations, 0 violations, 1,169,025 um of wire
ECO stage           1,074     routed: setup -31.3 ps, hold +6.4 ps; 44 cells to SLVT,
                              22 slew buffers, 18 hold buffers; then +5.6 ps and
                              +12.1 ps; one route attempt, 0 violations
Final and GDS       357       setup +5.2 ps, hold +12.1 ps (flow's extraction),
                              63,201 cells, SLVT 10.51%
=================== ========= ==========================================================

The flow took 1 hour 51 minutes from the tree to the GDS, against 2 hours
42 minutes for the same stages in r14, which had the skew stage and an ECO
stage of 43 minutes.

Clock tree
----------

``make clock-report`` on the final layout with its extracted parasitics:

::

   clock_report: slow clk 8026 flops, insertion mean 293.3 ps, earliest 260.5 ps, latest 324.8 ps,
     spread 64.3 ps, 16 macros -52.1 to -40.1 ps from the mean, 8809 sinks, worst sink slew 82.7 ps
   clock_report: FAIL slow clk spread 64.3 ps, over 60.0 ps,
     earliest g_subtable[3].u_subtable.g_lane[1].captured_key[29]_reg/CLK 260.5 ps,
     latest g_subtable[3].u_subtable.g_lane[1].captured[59]_reg/CLK 324.8 ps
   clock_report: slow clk 202 port registers, furthest 23.9 ps from the mean at entry_key[64]_reg/CLK
   clock_report: typical clk 8026 flops, insertion mean 235.0 ps, spread 58.6 ps, worst sink slew 54.8 ps
   clock_report: typical passes
   clock_report: fast clk 8026 flops, insertion mean 205.5 ps, spread 56.6 ps, macros -30.8 to -18.3 ps
   clock_report: fast passes

========================================= ============== ============== ===========
Figure (clk flops, SS unless named)       r14 (1.0)      r15            Target
========================================= ============== ============== ===========
Mean insertion                            410.9 ps       293.3 ps       330 ps
Spread of the flops                       93.0 ps        64.3 ps        60 ps
Macros ahead of the flops' mean           -6.7 to 71.1   40.1 to 52.1   20 to 80 ps
Port registers, furthest from the mean    41.3 ps        23.9 ps        55.6 ps
Worst sink slew at TT                     41.5 ps        54.8 ps        60 ps
Mean insertion at TT, FF                  312.7, 257.4   235.0, 205.5   ..
Hold buffers in the final layout          2,455          2,179          ..
Clock group power at TT                   8.89 mW        6.49 mW        ..
========================================= ============== ============== ===========

The r14 clock figures are those of the report on r14's final layout. The
clock power is OpenSTA's ``report_power`` clock group at TT on each final
layout with its parasitics, with the tool's default activity on data nets,
so only the clock row is comparable.

The mean insertion is well inside its target, and the spread misses it by
4.3 ps. On placement estimates the same tree had a spread of 53.6 ps. The
two extremes at the end are gate groups of the same capture unit. Their
gates' clock pins arrived 228 and 286 ps, so the miss is at the sub-tap
outputs, which routing moved apart. Against the routed arrivals, each gate
group's arrival on placement estimates was off by 7.0 ps (rms, after the mean
shift of -14.6 ps) and by up to 19.5 ps, while on global-route parasitics it
was off by 3.5 ps (rms) and up to 14.5 ps. The sizing rounds judge a sub-tap
by the mean of all its registers, which mixes the gates' own delays into the
sub-tap's, and sub-taps stop at BUFx6f, so an early sub-tap with strong
gates stays early. A trial that added sizing rounds on global-route
parasitics to the tree step gave 58.5 ps on global-route parasitics against
55.3 ps without them, and was not kept. Sizing each sub-tap by the arrival at
its own gates' and leaf buffers' clock pins gave 46.0 ps there, and is in
the tree step from commit f2739fe (``runs/t1_clock_tree.rst``, t1n). It has
not been routed.

Sign-off
--------

``signoff run signoff/hlu.toml --record`` (65 minutes) ended:

::

   SIGNOFF FAIL hlu (not signed off): 28 passed; failed: rebuilt, faults;
     not applicable: frozen, antenna, levels, record
   ERROR faults       6 of 8 items passed, 184 s
   FAIL  rebuilt      1 of 7 items passed, 0 s

Every check of the layout passed: ``slack`` 39 of 39, ``clocks`` 16 of 16,
``electrical``, ``ir``, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``gatesim``
24 of 24, ``crossings``, ``structure`` (with the spare cells), ``bench`` 16
of 16, ``coverage`` and ``mutants``. The two failures are not in the layout:

- ``rebuilt`` compares the committed views, which are still release 1.0's,
  with r15's. It passes once the release run's views are committed.
- ``faults``: the build of ``slvt_over_limit`` stopped on a spare cell,
  which is ``dont_touch`` (``ODB-0368 Attempt to change master of
  dont_touch instance spare_g01_inv_4``). The fault now leaves ``dont_touch``
  cells alone, and on r15's final database its copy makes ``check_slvt``
  fail as it must (commit after r15). ``clock_buffer_weakened`` ran its
  command without the fault first, and that failed, because the clock
  report fails on r15's spread. It needs the spread within its target.

``record`` wrote r15's figures to the checkout's ``runs/signoff.csv``. They
are not committed, since r15 is not the release run.

============================== ================== ================== ==========
Figure                         r14 (1.0)          r15                Target
============================== ================== ================== ==========
Setup, func, SS                +40.9 ps           +23.4 ps           > 0
Hold, func and shift, FF       +7.0 ps            +12.0 ps           10 ps
Shift setup, SS                +890.4 ps          +831.3 ps          > 0
Port registers from the mean   33.3 ps            24.5 ps            55.6 ps
Sign-off clock latency, SS     ..                 268.5 ps           ..
Cells (finished block)         62,603             63,201, of them    about
                                                  1,460 spares       50,000
SLVT share                     10.74%             10.51%             32%
Power on the workload, TT      137.0 mW           138.4 mW           ..
Static IR drop                 17.0 mV            19.7 mV (2.81%)    21 mV
Wire length                    1,152,279 um       1,168,641 um       ..
Router violations, DRC         0, 0               0, 0               0
Throughput (bench)             1.654              1.735              1.4
============================== ================== ================== ==========

The static IR drop rose by 2.7 mV, to 1.3 mV inside the specification's 3%.
Its cause has not been traced.

Own checks
----------

Of the 13 steps of ``make signoff``, 11 passed and two failed, sign-off
and the clock report, for the reasons above. The list of failing cases that
r15 ran had 14 checks. ``compare-models-fails`` was added after r15.

================ ======= ===================================================
Step             Result  Note
================ ======= ===================================================
scan-shift       pass    all eight chains, 146 s
fourstate        pass
gds-layers       pass    nothing on M8, M9, V7, V8 or V9
measure          pass    SLVT 10.51%
clock-report     fail    spread 64.3 ps at SS, as above
abstract         pass
floorplan        pass    spare rule and chains on the final layout
exceptions       pass
counter-top      pass    1,406 s
check-fails      pass    all 14 checks rejected their bad inputs
================ ======= ===================================================

