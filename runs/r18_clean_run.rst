r18: release 2.0's flow with scan_en timed in shift mode
========================================================

r18 is the clean-checkout ``make signoff`` that rebuilds release 2.0's
layout and signs it off with the shift-mode constraints that time
``scan_en``. It had not reached its sign-off step when this record was
written; what it had reached, and the scan-enable paths on its routed
database, are given below. It is not a sign-off of the block.

Until commit 2c98451 the case analysis held ``scan_en`` at 1 in ``shift``
and at 0 in ``func``, and the flow constraints remove setup from the scan
controls, so no sign-off mode timed a path from ``scan_en``. Its tree, to
the SE pin of every scan flop and the test enable of every clock gate, had
a hold check in the flow's own view only and a setup check nowhere.
``constraints/shift.sdc`` now holds only ``scan_mode`` and both resets at 1,
times ``scan_en`` against each scan clock within the 4.0 ns port budget, and
bounds its paths from one clock's budget to the other clock's flops by one
scan period without hold.

.. image:: r18_route.png

The picture is r18's detailed-route database (``5_route.odb``, before the
ECO stage), drawn by ``flow/picture.tcl`` and ``flow/picture.py``, with the
1,460 spare cells in green.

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
  empty folder (``/var/cache/hlu-r18`` on the build machine), started at
  21:42 with::

     make signoff RUN=r18 THREADS=7 SIGNOFF_FLAGS=--record

- ``flow/scan_enable_paths.tcl`` (``make scan-enable-paths``) was run by
  hand on r18's clock tree and detailed-route databases, with the shift
  constraints of e53801b and with those of 5bce98a, the commit before the
  change.

Stages
------

From r18's stage logs; the build machine was also running CI for the first
half hour, and it took about twice r16's time for each stage.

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
ECO stage           from 00:58   routed: setup -16.7 ps, hold +5.1 ps, 1 slew miss
                                 (r16: -33.1 ps, +6.5 ps, 20); 67 cells to SLVT, 2 slew
                                 buffers, 11 hold buffers, then +12.7 ps and +12.1 ps
                                 before routing; 25 nets to route again
=================== ============ =======================================================

Up to the clock tree every figure equals r16's. From global route on they
differ, so on this build machine ``make`` does not rebuild release 2.0's
layout byte for byte, as r17 did on r16's machine. The cause was not
found. The ECO stage's route stopped three times with ``DRT-1231``, a pin
without an access point: the SE pins of
``u_regport.g_seed[34].row_value[7]_reg`` (attempt 1, 00:58 to 01:18) and
``g_subtable[3].u_subtable.g_lane[0].captured[198]_reg`` (attempt 2, to
01:35), and the clock pin of ``u_window.g_position[7].u_position_gate.u_icg``
(attempt 3, to 01:57). Each time ``flow/eco.sh`` cleared the four or five
nets at the pin, its clock net among them, and started the next of its six
attempts; the fourth was running when this record was written. r16's ECO
stage routed in its first attempt.

Scan-enable paths
-----------------

``make scan-enable-paths`` on r18's detailed-route database
(``5_route.odb``) with the flow's extraction (``5_route.spef``), before the
ECO stage; the sign-off's own extraction and the final database had not been
reached. "Before" is ``constraints/shift.sdc`` of commit 5bce98a, "now" that
of e53801b:

=========== ====== ============================================ ================
Constraints Corner Setup from ``scan_en``                       Hold
=========== ====== ============================================ ================
now         SS     +3,857.9 ps, 8,855 endpoint pins             +62.3 ps
now         FF     +4,463.1 ps                                  +34.7 ps
before      SS     no path from ``scan_en``                     no path
before      FF     no path from ``scan_en``                     no path
=========== ====== ============================================ ================

On the clock tree database with placement parasitics the same report gave
setup +4,089 ps at SS and hold +25.0 ps at FF with the new constraints, and
no path with the old ones.

The worst setup path at SS runs from ``scan_en``, against ``clk``, to
``g_subtable[1].u_subtable.g_lane[0].captured[216]_reg/SE``, through 32
buffers in series (the flow's slew repair chains them across the strip),
and arrives 2.0 ns after the pin::

   4000.0 4287.5 v input external delay
      1.2 4288.7 v scan_en (in)
     24.5 6296.4 v g_subtable[1].u_subtable.g_lane[0].captured[216]_reg/SE
          10154.3   data required time
           3857.9   slack (MET)

The worst hold path at FF is the shortest branch, to the ``reg_clk`` spare
flop ``spare_g07_sdfh_reg_2`` beside the pins, behind the three hold buffers
that the flow view's hold repair put at the pin::

      0.0   34.3 v input external delay
      9.9   44.7 v hold19304/Y (BUFx2_ASAP7_75t_L)
      9.4   54.1 v hold19232/Y (BUFx2_ASAP7_75t_L)
     10.2   64.3 v hold19305/Y (BUFx2_ASAP7_75t_L)
     14.4   78.7 v input14778/Y (BUFx12_ASAP7_75t_L)
     10.0   88.7 v spare_g07_sdfh_reg_2/SE (SDFHx1_ASAP7_75t_L)
             54.0   data required time
             34.7   slack (MET)

On this database the scan-enable tree needs no mending. Its 2.0 ns chain
would limit a faster shift clock; at 100 MHz it leaves 3.9 ns.

Not reached
-----------

When this record was written (02:15) r18 was in the fourth attempt of its
ECO stage's route, so the
final database, GDS, hand-off views, ``signoff run signoff/hlu.toml`` and
the own checks had not run. Nothing here is a sign-off figure: the slack
above is the flow's extraction before the ECO stage's hold buffers and
reroutes. Because the layout differs from r16's, the committed views (r16's,
with ``hlu_shift.sdc`` written from the new constraints) may not equal the
ones that r18 builds, which sign-off's ``rebuilt`` compares.
