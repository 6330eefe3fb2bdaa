r18: release 2.0's flow with scan_en timed in shift mode
========================================================

r18 is the clean-checkout ``make signoff`` that rebuilds release 2.0's
layout and signs it off with the shift-mode constraints that time
``scan_en``. Its sign-off, ``signoff run signoff/hlu.toml
--record`` on the final layout at commit 1f3fbbb, ended ``SIGNOFF PASS
hlu``, with ``scan_en`` timed at SS and FF and needing no mending.

Until commit 2c98451 the case analysis held ``scan_en`` at 1 in ``shift``
and at 0 in ``func``, and the flow constraints remove setup from the scan
controls, so no sign-off mode timed a path from ``scan_en``. Its tree, to
the SE pin of every scan flop and the test enable of every clock gate, had
a hold check in the flow's own view only and a setup check nowhere.
``constraints/shift.sdc`` now holds only ``scan_mode`` and both resets at 1,
times ``scan_en`` against each scan clock within the 4.0 ns port budget, and
bounds its paths from one clock's budget to the other clock's flops by one
scan period without hold.

.. image:: r18_final.png

The picture is r18's final database (``final.odb``), drawn by
``flow/picture.tcl`` and ``flow/picture.py``, with the 1,460 spare cells in
green.

What ran
--------

- ``signoff run signoff/hlu.toml --early`` on the placed database of a CI
  run at commit d3f6dc0, whose shift constraints cut the paths between the
  clocks with ``set_false_path``, failed ``constrained`` on
  ``crossings/shift``::

     clk to reg_clk: no bound on the paths to spare_g07_sdfh_reg_1/SE,
     spare_g07_sdfh_reg_2/SE and 60 more; reg_clk to clk: no bound on the
     paths to _90394_/SE, _90395_/SE and 8268 more

  Commit e53801b bounds those paths instead, and ``--early`` on the same
  database then passed ``constrained`` (19 of 19 items), ``exceptions`` and
  ``sdc``. A first clean run, from a clone of 2c98451, was stopped in its
  clock tree stage for this.
- r18 proper: a clean clone of commit e53801b, with ``build/`` a link to an
  empty folder (``/var/cache/hlu-r18`` on the build machine), started on
  2026-12-27 at 21:42 with::

     make signoff RUN=r18 THREADS=7 SIGNOFF_FLAGS=--record

  The build machine stopped at 02:30, in the fourth attempt of the ECO
  stage's route, and every process with it.
- At 03:20 the clone was moved to commit c9a0c9f, which adds only
  documents, this record's first form and two report scripts
  (``flow/scan_enable_paths.tcl``, ``flow/view_sdc.tcl``), and the same
  ``make signoff`` was started again. Every stage stamp up to detailed
  route matched, so the ECO stage was the first to run. At 04:18, during
  that stage, the clone was moved to commit cbf8d83, which changes only
  the bench's test dispatch and ECO 2's bench patch; no stage reads either.
- The run was stopped at 05:13, as its hand-off step began, and ``make
  handoff RUN=r18 THREADS=7`` ran alone (05:15 to 05:47). Its views differed
  from the committed ones (r16's), as the layout does, so ``make views``
  copied them into the tree, and commit 1f3fbbb holds them. The clone was
  moved to 1f3fbbb, and the same ``make signoff`` started again at 05:48:
  every stage stamp and every hand-off stamp matched, so nothing was
  rebuilt, and the hand-off manifest was written again with commit
  1f3fbbb.
- ``flow/scan_enable_paths.tcl`` (``make scan-enable-paths``) was run by
  hand on r18's clock tree, detailed-route and final databases, with the
  shift constraints of e53801b and with those of 5bce98a, the commit before
  the change, and on the final database with sign-off's extraction.

Stages
------

From r18's stage logs (``build/stamps/times.tsv`` and the logs' times).
The build machine takes about twice r16's time for each stage.

=================== ============ =======================================================
Stage               Time         Result (r16's where it differs)
=================== ============ =======================================================
Synthesis           21:42-21:44  52,364 cells, SLVT 15.3%
Floorplan and grid  21:44-21:48  utilization 48.05%
Placement           21:48-22:00  setup +9.6 ps, 60,011 cells, SLVT 10.67%
Clock tree          22:00-22:08  setup +3.0 ps, hold +15.0 ps after repair, 62,932 cells
Global route        22:08-22:17  no overflow; setup +6.8 ps, hold +14.8 ps, 63,143 cells
                                 (r16: +4.6 ps, +15.0 ps)
Detailed route      22:17-00:57  0 violations after 14 iterations, 2 h 40 min (r16:
                                 50 min)
ECO stage           03:20-05:01  routed: setup -16.7 ps, hold +5.1 ps, 1 slew miss
                                 (r16: -33.1 ps, +6.5 ps, 20); 67 cells to SLVT, 2 slew
                                 buffers, 11 hold buffers, then +12.7 ps and +12.1 ps
                                 before routing; 25 nets to route again; the route's
                                 fourth attempt left 0 violations and 0 antenna
                                 violations after 3 iterations (20 min 53 s)
Final and GDS       05:01-05:11  setup +12.7 ps, hold +12.1 ps (flow's extraction),
                                 63,156 cells, 9,354.4 um2, SLVT 10.58%, utilization
                                 49.69% (r16: +17.5 ps, +12.3 ps, 63,180 cells, 10.56%)
Hand-off views      05:15-05:47  timing models within 1 ps of the block on 886 arcs at
                                 each corner; the three SDC views read clean
=================== ============ =======================================================

Up to the clock tree every figure equals r16's. From global route on they
differ, so on this build machine ``make`` does not rebuild release 2.0's
layout byte for byte, as r17 did on r16's machine. The cause was not
found. The ECO stage's route stopped three times with ``DRT-1231``, a pin
without an access point, in both starts of the stage alike: the SE pins of
``u_regport.g_seed[34].row_value[7]_reg`` (attempt 1) and
``g_subtable[3].u_subtable.g_lane[0].captured[198]_reg`` (attempt 2), and
the clock pin of ``u_window.g_position[7].u_position_gate.u_icg`` (attempt
3). Each time ``flow/eco.sh`` cleared the four or five nets at the pin, its
clock net among them, and started the next of its six attempts; each
failed attempt cost 17 to 26 minutes, most of it the router's pin access
over the whole block. r16's ECO stage routed in its first attempt.

Sign-off
--------

``signoff run signoff/hlu.toml --record`` ran from 05:54 to 07:45 (6,646 s),
beside the own checks of the same phase, and ended::

   SIGNOFF PASS hlu: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        39 of 39 items passed, 4228 s
   PASS  faults       8 of 8 items passed, 696 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared

``rebuilt`` compared the views of commit 1f3fbbb, r18's own, with those
that the run's hand-off step built, and found them equal. Every check
passed, ``slack`` 39 of 39, ``clocks`` 16 of 16, ``constrained`` 19 of 19,
``exceptions``, ``sdc`` 21 of 21, ``ir``, ``drc``, ``lvs``, ``equiv``,
``gatesim`` 24 of 24, ``structure``, ``crossings``, ``bench`` 16 of 16,
``coverage``, ``mutants`` and ``faults`` 8 of 8. ``record`` wrote r18's
figures to the checkout's ``runs/signoff.csv``, which is committed
unchanged; its ``hlu_eco1`` rows are release 1.1's and were not rewritten.

============================== ================== ================== ==========
Figure                         r16 (2.0)          r18                Target
============================== ================== ================== ==========
Setup, func, SS                +43.6 ps           +39.0 ps           > 0
Hold, func and shift, FF       +11.4 ps           +11.6 ps           10 ps
Shift setup, SS                +823.3 ps          +822.3 ps          > 0
Scan enable, setup SS, hold FF no path            +3,879.4 ps,       > 0
                                                  +34.3 ps
Clock insertion and spread, SS 292.0, 58.9 ps     286.7, 59.0 ps     330, 60 ps
Macro clock window, SS         41.1 to 51.7 ps    37.8 to 49.6 ps    20 to 80
                               ahead              ahead              ps ahead
Clock sink slew, TT            56.9 ps            56.0 ps            60 ps
Port registers from the mean   16.0 ps            14.1 ps            55.6 ps
Cells (finished block)         63,180             63,156 with the    about
                                                  1,460 spares       50,000
Cell area                      9,358.6 um2        9,354.4 um2        ..
SLVT share                     10.56%             10.58%             32%
Power on the workload, TT      138.4 mW           138.3 mW           ..
Static IR drop                 19.5 mV VDD,       19.5 mV VDD        21 mV
                               19.2 mV VSS        (2.78%), 19.2 mV
                                                  VSS (2.74%)
Wire length                    1,169,386 um       1,168,933 um       ..
Router violations, DRC         0, 0               0, 0               0
Throughput (bench)             1.735              1.735              1.4
Latency (bench)                8 cycles           8 cycles           10
============================== ================== ================== ==========

Slack, hold, port registers, power and IR drop are sign-off's figures; the
clock figures are ``make clock-report``'s on the flow's extraction. The 23
timing exceptions cover 26,150 of 51,215 timed endpoints: the shift mode
now times ``scan_en`` and so has 30,040 endpoints where r16's had 2,762.

Worst paths, from sign-off's timing facts and reports
(``build/signoff/hlu/timing``):

- Setup, func, SS, +39.0 ps: ``inject_active_reg`` to
  ``u_window.conflict[15]_reg``, the window's conflict logic.
- Hold, func and shift, FF, +11.6 ps:
  ``g_subtable[3].u_subtable.g_lane[0].captured[171]_reg`` to
  ``captured[65]_reg`` of the same lane, a scan link, then
  ``g_subtable[0].u_subtable.g_bank[0].u_sram.write_data[219]_reg`` to
  ``write_data[100]_reg`` (+11.8 ps) and the spare flops' link
  ``spare_g33_sdfh_1`` to ``spare_g24_sdfh_1`` (+12.1 ps).
- Shift setup, SS, +822.3 ps: ``u_regport.held_address[0]_reg`` to
  ``u_regport.command_address[0]_reg`` on ``reg_clk``, as in r16.


Scan-enable paths
-----------------

Sign-off's own timing of the final layout, on its extraction, reads these
paths from ``scan_en`` in ``shift`` (its timing facts,
``build/signoff/hlu/timing/shift/CORNER/sta.tsv``, and its setup report at
SS). ``make scan-enable-paths`` on the same database with the same
extraction gave the same figures to 0.1 ps. In ``func`` the pin is held at
0 and no path starts at it.

====== ================================================ ================================
Corner Worst setup from ``scan_en``                     Worst hold from ``scan_en``
====== ================================================ ================================
SS     +3,879.4 ps at                                   +62.4 ps at
       ``g_subtable[1].u_subtable.g_lane[0]``           ``spare_g07_sdfh_reg_2/SE``
       ``.captured[216]_reg/SE``
FF     +4,480.8 ps, the same pin                        +34.3 ps, the same pin
====== ================================================ ================================

Both checks cover 8,855 endpoint pins, the SE pin of every scan flop and
the test enable of every clock gate. With the shift constraints of commit
5bce98a, the commit before the change, the same report on the final
database finds no path from ``scan_en`` at either corner, for setup or
hold.

Across the run's databases, with the flow's extraction (or placement
parasitics on the clock tree database) and the present constraints:

================== ====================== ======================
Database           Setup at SS            Hold at FF
================== ====================== ======================
Clock tree         +4,089 ps              +25.0 ps
Detailed route     +3,857.9 ps            +34.7 ps
Final              +3,858.1 ps            +34.7 ps
Final, sign-off's  +3,879.4 ps            +34.3 ps
extraction
================== ====================== ======================

The worst setup path at SS runs from ``scan_en``, against ``clk``, to
``g_subtable[1].u_subtable.g_lane[0].captured[216]_reg/SE``, through 32
buffers in series (the flow's slew repair chains them across the strip),
and arrives 2.0 ns after the pin. From sign-off's setup report
(``timing/shift/SS/setup.rpt``, in ns)::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_subtable[1].u_subtable.g_lane[0].captured[216]_reg
      4.0000    4.2845 v input external delay
      0.0011    4.2856 v scan_en (in)
      0.0237    6.2715 v g_subtable[1].u_subtable.g_lane[0].captured[216]_reg/SE
               10.1509   data required time
                3.8794   slack (MET)

The worst hold path at FF is the shortest branch, to the ``reg_clk`` spare
flop ``spare_g07_sdfh_reg_2`` beside the pins, behind the three hold buffers
that the flow view's hold repair put at the pin. Sign-off's hold report
lists only the ten worst paths of the mode, none from ``scan_en``; its
timing facts give this endpoint +34.3 ps, and ``make scan-enable-paths`` on
sign-off's extraction prints the path (in ps)::

   Startpoint: scan_en (input port clocked by reg_clk)
   Endpoint: spare_g07_sdfh_reg_2
      0.0   34.0 v input external delay
      9.9   44.4 v hold19304/Y (BUFx2_ASAP7_75t_L)
      9.4   53.8 v hold19232/Y (BUFx2_ASAP7_75t_L)
     10.2   64.0 v hold19305/Y (BUFx2_ASAP7_75t_L)
     14.4   78.4 v input14778/Y (BUFx12_ASAP7_75t_L)
      9.7   88.1 v spare_g07_sdfh_reg_2/SE (SDFHx1_ASAP7_75t_L)
           53.8   data required time
           34.3   slack (MET)

The scan-enable tree needs no mending: it leaves 3.9 ns of the 10 ns scan
period at SS and 34 ps of hold at FF, above the block's 10 ps hold margin.
Its 2.0 ns chain would limit a faster shift clock.

Own checks
----------

All 13 steps of the last ``make signoff`` (from 05:48, at commit 1f3fbbb)
passed, ending at 07:52. The summary that it printed:

::

   flow          pass   105 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   handoff       pass   324 s  manifest: 10 files match build/handoff/MANIFEST
   abstract      pass     2 s  check_abstract: PASS
   fourstate     pass     3 s  PASS fourstate
   measure       pass    36 s  check_slvt: SLVT 6679 of 63156 cells, 10.575%, limit 32%
   floorplan     pass    69 s  check_floorplan: 11407 passed, 0 failed (build/hlu/final.odb)
   gds-layers    pass   159 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   scan-shift    pass   340 s  PASS scan-shift: 8 chains in 267 s
   clock-report  pass   375 s  clock_report: fast passes
   exceptions    pass   818 s  # shift: 12 exceptions, 8910 endpoints under one or more of 30040 endpoints
   counter-top   pass  1208 s  - Verilator: cpu 1044.542 s on 1 threads; allocated 10 MB
   signoff       pass  6646 s  SIGNOFF PASS hlu: 30 passed; not applicable: frozen, antenna, levels, record
   check-fails   pass   393 s  own-check-fails: all 16 checks rejected their bad inputs

- Scan shift: chains 0 to 6 hold 1,146 or 1,147 flops each, spare flops
  included, and chain 7 60; every chain shifted with 0 mismatched and 0
  unknown bits.
- Floorplan: the spare rule holds on the final layout, 1,460 cells in 41
  groups, the worst register 26.3 um from a group
  (``g_subtable[2].u_subtable.lane_slot_error[6]_reg``), 28 flops and 418
  gates within 40 um of the counters.
- Abstract: 892 supply pin shapes on the 892 feed points, 0 mismatches.
- Exceptions: in func 16 exceptions cover 4,171 of 21,189 endpoints, in
  shift 12 cover 8,910 of 30,040, the scan-enable pins among them.
- Hand-off, in the step run alone at 05:15: the timing models are within
  1 ps of the block on 886 arcs at each corner, and the three SDC views read
  clean in OpenSTA (func setup +12.7 ps, shift +815.0 ps, hold +28.5 ps on
  the flow's extraction).
