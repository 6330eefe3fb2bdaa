r20: make signoff with the present machine's views
==================================================

r20 is ``make signoff`` at commit 3e40e3f on the present build machine. That
commit puts the hand-off views of release 2.0's layout in ``views/``, the
layout that a clean-checkout ``make signoff`` rebuilds on this machine (run
r19), and rewrites ECO 2's ``nets_rerouted`` goal from that layout's
mapping (418 nets). ``signoff/pending`` gives ECO 2's misses with r19's
figures. r20 ran on a copy of r19's build: every stage of the flow, the
hand-off and ECO 2's lane found its stamp up to date, since none of their
inputs changed content, and every sign-off and own-check step ran in full.

.. image:: r16_final.png

The picture is the final layout, drawn by ``flow/picture.tcl`` and
``flow/picture.py`` from r19's ``final.odb`` (the spare cells in green). It
is the same file, byte for byte, as r16's picture.

What ran
--------

- A clone of commit 3e40e3f, with ``build/`` a link to
  ``/var/cache/hlu-r20``, a copy of r19's build folder (``cp -a``) without
  its ``signoff`` folder, started at 22:02 with::

     make signoff RUN=r20 THREADS=7 SIGNOFF_FLAGS=--record

  ``--record`` writes each level's figures to the clone's
  ``runs/signoff.csv``, which is committed with this record.
- Beside it: CI (``.ci/run`` with an empty ``HOME``) in a clean clone of
  3e40e3f, and ``make scan-enable-paths`` on r19's build.

Result
------

``make signoff`` ended at 00:50, after 2 h 48 min, with ``signoff: OPEN``::

   flow               pass      81 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   eco-prepare        pass       4 s
   handoff            pass     264 s  manifest: 10 files match build/handoff/MANIFEST
   eco-flow           pass     111 s  310 of 1460 spares used, 12 flops and 197 gates free within 40 um of the counters against ECO 1's 19 and 332, so a change of that size no longer fits there
   signoff            pass    4895 s  SIGNOFF PASS hlu: 30 passed; not applicable: frozen, antenna, levels, record
   eco-handoff        pass     506 s  manifest: 10 files match build/feco/2/handoff/MANIFEST
   scan-shift         pass     552 s  PASS scan-shift: 8 chains in 445 s
   fourstate          pass       9 s  PASS fourstate
   gds-layers         pass     224 s
   measure            pass      61 s  check_slvt: SLVT 6674 of 63180 cells, 10.563%, limit 32%
   clock-report       pass     499 s  clock_report: fast passes
   abstract           pass       6 s  check_abstract: PASS
   floorplan          pass     118 s  check_floorplan: 11407 passed, 0 failed (build/hlu/final.odb)
   exceptions         pass     952 s
   eco-scan-shift     pass     569 s  PASS scan-shift: 8 chains in 465 s
   eco-fourstate      pass       7 s  PASS fourstate
   eco-gds-layers     pass     216 s
   eco-clock-report   pass     492 s  clock_report: fast passes
   eco-floorplan      open     132 s  check_floorplan: 12422 passed, 11 failed (build/feco/2/layout/hlu/final.odb)
   eco-signoff        open    4455 s  SIGNOFF OPEN hlu_eco2 (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical, rebuilt; not applicable: antenna, levels, faults, record
   counter-top        pass    1076 s
   eco-ir             pass      28 s
   check-fails        pass     382 s  own-check-fails: all 18 checks rejected their bad inputs
   eco-check-fails    open      94 s  own-check-fails: FAIL check-floorplan-eco-fails
   signoff: OPEN, 24 steps: 21 passed, 3 open, each miss listed in signoff/pending

(The notes of ``eco-prepare``, ``gds-layers``, ``exceptions``,
``eco-gds-layers``, ``counter-top`` and ``eco-ir`` are left out here.)
``eco-flow`` ran only the goal check, which now passes::

   frozen_goal: nets_rerouted max 418, as the mapping changed

Sign-off of hlu
~~~~~~~~~~~~~~~

``signoff run signoff/hlu.toml --record`` passed every check:
``rebuilt`` 7 of 7 against the views of 3e40e3f, ``slack`` 39 of 39,
``drc`` 4 of 4 (the own spacing deck among them), ``lvs`` 7 of 7,
``clocks`` 16 of 16, ``faults`` 8 of 8, ``gatesim`` 24 of 24, ``bench`` 16
of 16. Its figures equal r19's:

============================== ======================== ==========
Figure                         r20                      Target
============================== ======================== ==========
Setup, func, SS                +43.6 ps                 > 0
Hold, func and shift, FF       +11.4 ps                 10 ps
Shift setup, SS                +823.3 ps                > 0
Scan enable, setup SS, hold FF +3,938.4 ps, +34.0 ps    > 0
Clock insertion and spread, SS 292.0, 58.9 ps           330, 60 ps
Macro clock window, SS         41.1 to 51.7 ps ahead    20 to 80
                                                        ps ahead
Clock sink slew, TT            56.9 ps                  60 ps
Port registers from the mean   15.6 ps                  55.6 ps
Cells (finished block)         63,180 with the 1,460    about
                               spares                   50,000
Cell area                      9,358.6 um2              ..
SLVT share                     10.56%                   32%
Power on the workload, TT      138.4 mW                 ..
Static IR drop                 19.5 mV VDD (2.78%),     21 mV
                               19.2 mV VSS (2.75%)
Wire length                    1,169,386 um             ..
Throughput, latency (bench)    1.735, 8 cycles          1.4, 10
============================== ======================== ==========

Slack, hold, port registers, power and IR drop are sign-off's figures, the
scan-enable figures its timing facts at SS and FF
(``build/signoff/hlu/timing/shift/CORNER/sta.tsv``); the clock figures are
``make clock-report``'s on the flow's extraction. On r19's build ``make
scan-enable-paths``, with the flow's extraction, gave setup +3,916.7 ps at
SS and hold +34.3 ps at FF at the same pins, ``bank3[3]_reg/SE`` of
subtable 1 and ``spare_g07_sdfh_reg_2/SE``, over 8,855 endpoint pins.

Sign-off of hlu_eco2
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/hlu_eco2.toml --record`` ended ``SIGNOFF OPEN
hlu_eco2``, each miss under its row of ``signoff/pending``, with r19's
figures: ``routing`` 485 violations, ``drc`` 115 markers of the flow's deck
and 10 and 19 of the own deck, ``lvs`` 43 shorts, ``slack`` -86.9 ps at SS
(16 endpoints), ``electrical`` 38 pins over the slew limit at SS and 4 at TT
in each mode, and ``rebuilt`` with no committed views. ``record`` wrote its
figures and so was not compared; ``ir`` passed with 19.6 mV on VDD and
19.3 mV on VSS.

``--record`` rewrote the ``hlu`` and ``hlu_eco2`` rows of
``runs/signoff.csv`` with r20's figures; its ``hlu_eco1`` rows are release
1.1's and were not rewritten.

CI
--

``.ci/run`` in a clean clone of 3e40e3f with an empty ``HOME``, beside
r20, passed 7 of 7 steps in 1,091 s.

Global route on this machine
----------------------------

On r18's build machine the layout departed from r16's at global route,
every earlier stage equal (run record r18), and r19's machine rebuilt r16's.
To look for a machine property that global route depends on, ``flow/groute.tcl``
ran again four times on this machine from r19's ``4_cts.odb``, each with
``openroad -threads 7`` and its own build folder, two at a time:

=== ================================================================ ======================
Run Condition                                                        Result
=== ================================================================ ======================
a   as in the flow                                                   setup +4.6 ps, hold
                                                                     +15.0 ps
b   ``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX``: the C       the same
    library's AVX, AVX2 and FMA paths off (``ld.so
    --list-diagnostics`` shows the three bits cleared)
c   ``taskset -c 0-7``: 8 CPUs visible                               the same
d   ``taskset -c 8-11``: 4 CPUs visible                              the same
=== ================================================================ ======================

Each wrote ``5_1_global.odb`` with the SHA-256 of r19's own
(``28f6339d...c8524109``), so on this machine global route depends neither
on the math library's CPU paths nor on the number of CPUs. This machine is
an AMD EPYC with AVX2 and FMA and no AVX-512, and runs glibc 2.41. r18's
machine can no longer be reached, so what differed there is not known.
