r13: clean run to SIGNOFF PASS
==============================

r13 is one uninterrupted ``make signoff`` from a clean checkout, with every
stage from synthesis to the sign-off run and the project's own checks run in
it. It was started at 16:25 with

::

   make signoff RUN=r13 THREADS=7 SIGNOFF_FLAGS=--record

from a clean checkout of commit e4e7fe6, with ``build/`` a link to an empty
folder. A second clean checkout of the same commit, r13r, was started three
minutes later beside it at the same thread count with
``SIGNOFF_FLAGS=--release``, so that its sign-off run applied the release
bars and compared its figures with the committed record. No file of either
checkout was changed while they ran.

.. image:: r13_final.png

The picture is r13's final layout (``flow/picture.py``): the M7 band in the
middle, the four subtables' macros in the corners (banks 0 to 3 of each), and
the logic strip between the macro rows. It is byte-identical to r12s's.

Outcome
-------

- r13: ``SIGNOFF PASS hlu: 30 passed; not applicable: frozen, antenna,
  levels, record``. ``record`` is not applicable because this run wrote the
  record; the file it wrote is byte-identical to the committed
  ``runs/signoff.csv`` of r12s.
- r13r: ``SIGNOFF PASS hlu: 31 passed; not applicable: frozen, antenna,
  levels``, with ``--release``. Its ``record`` check passed 20 of 20 items
  against r12s's record, and its ``faults`` check planted all eight faults.
- ``signoff/pending`` is empty, so nothing was open in either run.
- Release commit 8b74f39 adds this record and the release notes to
  e4e7fe6. ``signoff run signoff/hlu.toml --release --out
  build/signoff/release`` at 8b74f39 on r13r's build, with nothing rebuilt,
  ended ``SIGNOFF PASS hlu: 31 passed; not applicable: frozen, antenna,
  levels`` (``record`` 20 of 20, ``faults`` 8 of 8).

Stage table
-----------

Slack in ps at SS from the flow's own timing (placement estimates, then
global-route parasitics, then OpenRCX from the ECO on), as
``flow/stage_table.py`` read it from r13's logs. Minutes are from
``build/stamps/times.tsv``.

========= ======= ========== ======== ========= ====== ========== ====== ==========================================
Stage     Minutes Setup (ps) TNS (ps) Hold (ps) Cells  Area (um2) SLVT   Other
========= ======= ========== ======== ========= ====== ========== ====== ==========================================
synth     1       ..         ..       ..        52,375 6,986.3    16.0%
floorplan 0       ..         ..       ..        ..     ..         ..     utilization 48.04%
pdn       2       ..         ..       ..        ..     ..         ..
place     6       +10.0      0        ..        58,475 8,655.9    11.42%
cts       3       +32.9      0        +15.0     62,437 9,244.3    10.71%
groute    4       +0.7       ..       +15.0     ..     ..         ..
route     67      ..         ..       ..        ..     ..         ..     0 violations
eco       44      +16.0      ..       +6.2      ..     ..         ..     10 cells changed
skew      34      +22.1      ..       +6.4      ..     ..         ..     6 registers moved, 4 clock buffers removed
final     6       +21.3      0        +6.2      62,603 9,266.0    10.74%
========= ======= ========== ======== ========= ====== ========== ====== ==========================================

The flow took 169 minutes, the hand-off views 11, the sign-off run 65 and the
project's own checks 31; the whole ``make signoff`` took 4 hours 36 minutes
(16:25 to 21:02), with r13r beside it throughout.

Detailed route reached 0 violations at its ninth iteration, with the same
count after every iteration as r12 (39,844, 13,243, 12,507, 1,807, 406, 112,
22, 11, 11, 0). The ECO printed the same lines as r12's
(``runs/r12_clean_run.rst``): 32 cells to SLVT on 6 endpoints within 5 ps,
10 slew buffers on ``net9814`` and ``net13917``, 0 port buffers, 10 cells
added or resized and 12 nets routed again, with 0 violations in the first
route attempt. The ECO changes tens of cells, not hundreds.

The skew stage printed the same lines as r12s's: of the 202 port registers
of ``clk``, the six lane 1 key registers on ``clknet_leaf_7_clk_regs``
(70.1 to 70.4 ps after the mean in the flow's timing, against 55.6 ps) moved
to ``clknet_leaf_5_clk_regs`` 10.5 to 18.8 um away, four clock buffers left
driving nothing were removed, hold repair added nothing, and the two changed
clock nets routed to 0 violations with the same count after every iteration
as r12s (895, 863, 862, 21, 9, 9, 0).

r13r gave the same count after every router iteration in all three routes,
the same final cell count and slack, and hand-off views (abstract, Liberty,
SDC and netlist) byte-identical to r13's. r13's abstract, Liberty and SDC
files are byte-identical to the committed r12s views, which sign-off's
``rebuilt`` check confirmed (7 of 7 items).

Worst paths
-----------

Sign-off's worst paths at each corner in functional mode:

=========== ========= ====================================================================================================
Check       Slack     Path
=========== ========= ====================================================================================================
setup, SS   +40.9 ps  ``u_window.g_position[1].stored[57]_reg/QN`` to ``u_window.g_position[7].u_position_gate.u_icg/ENA``
hold, FF    +7.0 ps   ``g_subtable[0].u_subtable.key3[12]_reg/QN`` to
                      ``g_subtable[1].u_subtable.g_lane[0].captured_key[12]_reg/D``
hold, SS    +19.5 ps  the same path
=========== ========= ====================================================================================================

The one-cycle grant (``inject_active_reg`` to ``u_window.conflict[3]_reg``,
r09's worst path) was not reported on its own in r13. r13's synthesis,
placement, tree, route and ECO logs print the same figures as r12's, where
the path had 26 cells, 14 of them SLVT, chosen by synthesis and the repairs
after placement and the tree, none by the ECO, and +62.9 ps in the flow's
timing (``runs/r12_clean_run.rst``): it meets by cell choice, not by a change
of structure.

Sign-off of r13
---------------

``signoff run signoff/hlu.toml --record`` (step ``signoff`` of ``make
signoff``, 65 minutes):

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      7 of 7 items passed, 0 s
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  design       14 of 14 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 72 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        13 of 13 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  rtl          6 of 6 items passed, 319 s
   PASS  gatesim      18 of 18 items passed, 670 s
   PASS  grid         7 of 7 items passed, 721 s
   PASS  placement    4 of 4 items passed, 767 s
   PASS  macros       7 of 7 items passed, 812 s
   PASS  lvs          7 of 7 items passed, 943 s
   PASS  mutants      2 of 2 items passed, 955 s
   PASS  drc          3 of 3 items passed, 1422 s
   PASS  crossings    5 of 5 items passed, 1484 s
   PASS  parasitics   3 of 3 items passed, 2448 s
   PASS  electrical   13 of 13 items passed, 2448 s
   PASS  slack        39 of 39 items passed, 2449 s
   PASS  corners      11 of 11 items passed, 2449 s
   PASS  power        4 of 4 items passed, 2860 s
   PASS  clocks       16 of 16 items passed, 3276 s
   PASS  constrained  19 of 19 items passed, 3277 s
   PASS  exceptions   3 of 3 items passed, 3277 s
   PASS  sdc          21 of 21 items passed, 3277 s
   PASS  ir           2 of 2 items passed, 3562 s
   PASS  routing      7 of 7 items passed, 3653 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       8 of 8 items passed, 210 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hlu: 30 passed; not applicable: frozen, antenna, levels, record

- Timing: setup +40.9 ps at SS and hold +7.0 ps at FF in functional mode;
  shift mode +890 ps and +7.0 ps. 41,046 endpoints are timed, 19 exceptions
  cover 8,440 of them.
- Clocks: the port registers of ``clk`` lie within 33.3 ps of their mean at
  SS (limit 55.6 ps), 24.7 ps at TT and 20.2 ps at FF; those of ``reg_clk``
  within 3.9 ps.
- Static IR drop: 17.0 mV on ``VDD`` (2.43%, at
  ``clkbuf_leaf_64_clk_regs``) and 16.9 mV on ``VSS`` (2.41%, at
  ``clkbuf_3_5_0_clk_regs``), against 21 mV, from the 446 feed points a net
  of ``signoff/hlu_power_sources.toml``.
- Power on the workload at TT: 137.0 mW, of which the macros 128.6 mW. Each
  of the 16 macros is 2.57 to 2.60 mW in ``power/instances.tsv`` and
  8.02 to 8.05 mW with the 5.45 mW that sign-off adds, so each is at least
  8.0 mW. The macros' clocks run every cycle.
- DRC on 230 of the die's 1,148 windows (258 rules), LVS with the macros as
  black boxes, routing, electrical, crossings, ``rtl`` and ``equiv`` pass.

Static IR drop
--------------

Sign-off's ``ir`` on r13's routed layout. Each pixel of the maps
(``flow/ir_picture.py`` on ``ir/NET.voltage.csv``) is a 2 um square with the
worst drop of the supply pins in it, dark blue at 0 mV through green and
yellow to red at 21 mV, the limit. White squares hold no supply pin (the
macros, whose supply pins show as dots).

.. image:: r13_ir_VDD.png

.. image:: r13_ir_VSS.png

Worst drop by region (``flow/ir_map.py`` on the same files, mV)::

   VDD         west      band      east       VSS         west      band      east
   north       11.7      14.2      11.0       north       11.3      13.5      10.5
   strip       13.9      17.0      12.3       strip       13.6      16.9      11.9
   south       12.1      15.7      11.1       south       11.7      15.0      10.6

The worst drop lies in the strip at the band centre, which the supply reaches
over about 130 um of M5 from the north and south edges and 40 to 60 um of M6
from the band edges (``runs/r12_clean_run.rst``).

Timing exceptions
-----------------

``flow/exception_report.tcl`` (step ``exceptions`` of ``make signoff``)
takes each exception off again in the timer and counts the endpoints of its
own paths on r13's final database at SS. Its two tables,
``exceptions_func.tsv`` and ``exceptions_shift.tsv``, are byte-identical to
r12s's:

============================== =============================== ========= ================================================
Exception                      Kind                            Endpoints Reason
============================== =============================== ========= ================================================
func.sdc:12                    false path from ``scan_in``     8         With ``scan_en`` held at 0 no flop takes SI
func.sdc:15                    false path to ``scan_out``      8         The last flop's functional data leaves
                                                                         through the design's own outputs
crossings.sdc:10, 12           max delay, no hold              1         Request into its two-flop synchronizer
crossings.sdc:17, 19           max delay, no hold              1         Acknowledge into its two-flop synchronizer
crossings.sdc:26, 28           max delay, no hold              21        Held command, stable whenever the command
                                                                         registers load
crossings.sdc:35, 37           max delay, no hold              32        Core read data, stable whenever the port read
                                                                         data loads
resets.sdc:7, 9                max delay, no removal           2         ``rst_n`` at the clear pins of its synchronizer
resets.sdc:11, 13              max delay, no removal           2         ``reg_rst_n`` at the clear pins of its
                                                                         synchronizer
write_data.sdc:12, 17          multicycle, setup 2, hold 2     4,096     Write data registers into the macros' ``wd_in``,
                                                                         held two cycles by the assertion in
                                                                         ``hlu_subtable``
============================== =============================== ========= ================================================

In functional mode 16 exceptions cover 4,171 of 20,532 endpoints that the
timer reaches: the 16 macros' 256 ``wd_in`` pins each (the multicycle path,
whose assertion in ``hlu_subtable`` runs in every testbench run), the widths
of the held address, data and write flag (21) and of the read data (32), and
one synchronizer input or clear pin each for the rest. In shift mode the
eight crossing exceptions apply and cover 2 endpoints, since the command and
read-data captures take SI there. Sign-off counts exceptions and endpoints
its own way over both modes: 19 exceptions and 8,440 excepted of 41,046
timed endpoints, and its ``exceptions`` check found a reason for each and a
path for each.

The project's own checks
------------------------

The project's own checks on r13's final layout, as ``build/signoff/steps``
and each step's last line give them:

::

   scan-shift    pass     142 s  PASS scan-shift: 8 chains in 111 s
   fourstate     pass       2 s  PASS fourstate
   gds-layers    pass      76 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   measure       pass      17 s  check_slvt: SLVT 6725 of 62603 cells, 10.742%, limit 32%
   clock-report  pass      98 s  clock_report: fast slew at 11661 clock-tree pins, worst 61.6 ps at clkbuf_macro_3/A, 0 over 320 ps
   abstract      pass       1 s  check_abstract: PASS
   floorplan     pass      22 s  check_floorplan: 612 passed, 0 failed (build/hlu/final.odb)
   exceptions    pass     424 s  # shift: 8 exceptions, 2 endpoints under one or more of 2106 endpoints
   counter-top   pass     935 s  - Verilator: cpu 731.625 s on 1 threads; allocated 9 MB
   check-fails   pass     170 s  own-check-fails: all 11 checks rejected their bad inputs

r13r's own checks passed the same ten steps.

The hand-off step wrote the views and checked them: the abstract against the
feed points, the GDS layers, and each timing model against the block's own
timing within 1 ps at SS, TT and FF. Its check reports equal r12s's byte for
byte.

What this run did not cover
---------------------------

- The tree step's slew repair that puts a leaf behind repeaters is
  unchanged; r13, like r12, built that leaf and the skew stage undid it on
  the routed database.
- What the sign-off run itself leaves out is listed in the HLU integration
  notes, What was not checked, and in the release notes' Known limits.
