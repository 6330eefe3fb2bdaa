r12: clean run to sign-off
==========================

r12 is the clean rebuild that carries every closure fix of r11 (the flop
mapping that stores each register's own value, synthesis without FSM
recoding, port buffers and slew repair at placement, shift-mode write-data
hold in the flow constraints, far clock pins split at the tree, the feed
points at the M5, M6 and M7 strap ends) with the supply metal of r11t on M5
and M6. It was started with

::

   make signoff RUN=r12 THREADS=7 SIGNOFF_FLAGS=--record

from a clean checkout of commit 3ea358f, with ``build/`` a link to an empty
folder, at 08:50. A second clean checkout of the same commit (r12r) was
built beside it at the same thread count. Two commits landed while the two
runs were in their first stages and were pulled into both checkouts before
the stages that read them: 415cf62 (the ECO route also reroutes the nets of
violations left by detailed route; read from the ECO stage on) and be727ca
(the feed points of this grid in ``signoff/hlu_power_sources.toml``, read
by the hand-off views and sign-off). No stage ran before a file that it
reads was changed, and the stage stamps show each stage's inputs.

.. image:: r12s_final.png

The picture is the final layout of r12s, r12 after the skew stage
(``flow/picture.py``): the M7 band in the middle, the four subtables' macros
in the corners (banks 0 to 3 of each), and the logic strip between the macro
rows.

The grid
--------

r11 widened the M5 straps to 0.408 um in the band and over the macros and
set the M6 straps in pairs at 3.584 um, twice r11t's M6 metal. Its detailed
route needed more than five hours and did not finish
(``runs/r11_clean_run.rst``). r12 keeps r11's feed points and the M6 pairs,
which give both nets the same count and distance to the fed edges, but goes
back to r11t's amount of metal: M5 straps of 0.12 um at 5.4 um everywhere,
and M6 pairs at 7.168 um.

The first iteration of detailed route shows what the supply metal cost:

============================== ======== ======== ========
First iteration                r11t     r11      r12
============================== ======== ======== ========
Violations                     41,599   44,836   39,844
M3 shorts                      821      2,373    799
V5 cut spacing                 74       220      85
============================== ======== ======== ========

The estimate of ``flow/ir_estimate.tcl`` on r12's placed database, with
r12's feed points (50 M5, 76 M6 and 320 M7 points a net) and each macro at
8 mW, gave 14.80 mV on ``VDD`` (2.11%) and 14.45 mV on ``VSS`` (2.06%),
against 21 mV:

::

   ir_map: VDD worst drop in mV by region
                 west      band      east
   north         11.9      14.3      11.3
   strip         13.1      14.8      11.7
   south         11.9      14.4      11.3
   ir_map: VSS worst drop in mV by region
                 west      band      east
   north         11.4      13.6      10.8
   strip         12.8      14.4      11.4
   south         11.6      13.6      10.8

This is 5.3 mV above r11's grid (9.5 and 8.8 mV) and 9.9 mV and 11.8 mV
below r11t's (24.7 and 26.2 mV at sign-off), and ``VSS`` is no longer worse
than ``VDD``.

Stage table
-----------

Slack in ps at SS from the flow's own timing (placement estimates, then
global-route parasitics, then OpenRCX after the ECO), as
``flow/stage_table.py`` read it from r12's logs. Minutes are from
``build/stamps/times.tsv``.

========= ======= ========== ======== ========= ====== ========== ====== ==========================
Stage     Minutes Setup (ps) TNS (ps) Hold (ps) Cells  Area (um2) SLVT   Other
========= ======= ========== ======== ========= ====== ========== ====== ==========================
synth     1       ..         ..       ..        52,375 6,986.3    16.0%
floorplan 0       ..         ..       ..        ..     ..         ..     utilization 48.04%
pdn       2       ..         ..       ..        ..     ..         ..
place     8       +10.0      0        ..        58,475 8,655.9    11.42% 277 port buffers
cts       4       +32.9      0        +15.0     62,437 9,244.3    10.71% 2,370 hold buffers
groute    5       +0.7       ..       +15.0     ..     ..         ..     no overflow, 85 hold buffers
route     75      ..         ..       ..        ..     ..         ..     0 violations, 9 iterations
eco       44      +16.0      ..       +6.2      ..     ..         ..     32 swaps, 10 buffers
final     7       +16.0      0        +6.4      62,607 9,266.9    10.74%
========= ======= ========== ======== ========= ====== ========== ====== ==========================

Detailed route reached 0 violations at its ninth iteration (39,844, 13,243,
12,507, 1,807, 406, 112, 22, 11, 11, 0), against r11t's twelve and r11's 53
unfinished ones. r12r, built beside it from its own clean checkout, gave the
same count after every iteration, the same ECO and byte-identical hand-off
views (LEF, Liberty, SDC and netlist; the GDS and SPEF differ only in the
date they carry).

The ECO found 6 endpoints within 5 ps of failing setup and two nets over the
slew limit on the routed parasitics:

::

   eco: routed worst slack setup -12.4 ps, hold 6.2 ps, 31 slew violations
   eco: setup round 1, 6 endpoints under 5.0 ps, 32 cells to SLVT
   eco: 0 port buffers
   eco: 10 slew buffers on 2 nets
   eco: 0 clock slew buffers
   eco: after the changes worst slack setup 16.0 ps, hold 6.2 ps, 0 slew violations (changed nets without parasitics)
   eco: 10 cells added or resized
   eco: 12 nets to route again

The two slew nets are ``net9814`` and ``net13917``, high-fanout nets that the
placement repair had left at the limit. Its route reached 0 violations in the
first attempt. The ECO stage ran twice: the ``make`` process that started the
run held the stage's first list of input files, and the commit that added
``flow/drc_nets.tcl`` to that list landed while the run routed, so the
hand-off step's ``make`` found the list changed and ran the stage again. The
second pass wrote a byte-identical database, so the final stage did not run
again.

Worst paths
-----------

The worst setup path of the final database at SS in the flow's timing runs
from the lane 1 key register ``entry_key[61]_reg`` to the window's
``u_window.conflict[3]_reg``, +16.0 ps. Sign-off gives the same endpoint from
``entry_key[66]_reg``, +29.0 ps. The one-cycle grant that was r09's worst path
(``inject_active_reg`` to ``u_window.conflict[3]_reg``) has +62.9 ps in the
flow's timing. Its path has 26 cells, 14 of them SLVT; synthesis and the
repairs after placement and the tree chose them, and the ECO swapped none of
them. It meets by cell choice, as in r11t, not by a change of structure.

Sign-off of r12
---------------

``signoff run signoff/hlu.toml --record`` (step ``signoff`` of ``make
signoff``, 68 minutes) ended ``SIGNOFF FAIL hlu (not signed off): 26 passed;
failed: rtl, ir, clocks``:

::

   FAIL  rtl          6 of 7 items passed, 370 s
           fail pending/*: nothing fails under the pending row hlu:rtl: remove the row
   FAIL  ir           2 of 3 items passed, 3049 s
           fail pending/*: nothing fails under the pending row hlu:ir: remove the row
   FAIL  clocks       15 of 16 items passed, 3547 s
           fail port_skew/func/SS/clk: 0.063162 ns (at most 0.05555), entry_key[61]_reg/CLK at 0.4414, mean 0.3783; 6 of 202 port registers over

- ``rtl`` passes all its items on the layout. Its only failure is the
  pending row that r11t needed, which is now removed.
- ``ir`` passes on both nets: 17.0 mV on ``VDD`` (2.43%, at
  ``clkbuf_leaf_64_clk_regs``, 176.5, 125.6 um) and 16.9 mV on ``VSS``
  (2.41%), against 21 mV. The estimate on the placed database was 14.8 and
  14.5 mV. Its pending row is removed too.
- ``clocks``: six of the 202 port registers of ``clk``, the lane 1 key
  registers ``entry_key[48, 61, 63, 64, 66, 67]``, are clocked 63.2 ps after
  the mean at SS, against 5% of the period (55.6 ps). They share the leaf
  ``clknet_leaf_7_clk_regs``, whose buffer the tree step's clock slew repair
  had put behind three repeaters (``clkbuf_slew_10``, ``_15`` and ``_16``),
  117 ps from its branch buffer, where the capturing leaf of the worst path
  takes 34 ps. At
  TT and FF the same registers are within the limit (47.8 and 39.1 ps).

Every other check passed: setup +29.0 ps at SS and hold +7.2 ps at FF in
functional mode, shift mode +890 ps and +7.2 ps, DRC on 230 of 1,148
windows, LVS, electrical, crossings, exceptions (19, 8,440 excepted
endpoints), routing, power (137.0 mW on the workload at TT, the macros
128.6 mW) and the 8 faults. ``runs/signoff.csv`` was written in the same
run.

Timing exceptions
-----------------

``flow/exception_report.tcl`` (step ``exceptions`` of ``make signoff``)
takes each exception off again in the timer and counts the endpoints of its
own paths on r12's final database at SS.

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
timer reaches: the 16 macros' 256 ``wd_in`` pins each, the widths of the held
address, data and write flag (21) and of the read data (32), and one
synchronizer input or clear pin each for the rest. In shift mode the eight
crossing exceptions apply and cover 2 endpoints, since the command and
read-data captures take SI there. Sign-off counts exceptions and endpoints
its own way over both modes: 19 exceptions and 8,440 excepted endpoints. The
limits of this count that r11t's record gives (no clock edge through a clock
gate whose SE is held at 1 in shift mode; no timing through the clear arc by
default) hold here too.

Static IR drop
--------------

Sign-off's ``ir`` on r12's routed layout, at the workload's power with each
macro at 8.02 to 8.05 mW, fed at the strap ends of
``signoff/hlu_power_sources.toml``. Each pixel of the maps
(``flow/ir_picture.py`` on ``ir/NET.voltage.csv``) is a 2 um square with the
worst drop of the supply pins in it, dark blue at 0 mV through green and
yellow to red at 21 mV, the limit. White squares hold no supply pin (the
macros, whose supply pins show as dots).

.. image:: r12_ir_VDD.png

.. image:: r12_ir_VSS.png

Worst drop by region (``flow/ir_map.py`` on the same files, mV)::

   VDD         west      band      east       VSS         west      band      east
   north       11.7      14.2      11.0       north       11.3      13.5      10.5
   strip       13.9      17.0      12.3       strip       13.6      16.9      11.9
   south       12.1      15.7      11.1       south       11.7      15.0      10.6

The worst drop lies in the strip at the band centre, which the supply reaches
over about 130 um of M5 from the north and south edges and 40 to 60 um of M6
from the band edges, as the estimate said. Sign-off reads 2.2 mV (``VDD``)
and 2.4 mV (``VSS``) more than the estimate of the placed database, which
had no routed signal wires and spread the logic power by cell area.

The skew stage (r12s)
---------------------

``flow/skew.tcl`` (``make skew``, between the ECO and the final stage) finds
the port registers of ``clk`` as sign-off counts them (202 here), times
their clock pins at SS on freshly extracted parasitics, and moves each one
more than three quarters of the limit off the mean to the nearest leaf of
the same tree whose registers lie within a quarter of the limit of the mean.
A register behind a clock gate stays where it is, unless it is over the limit
itself. Clock buffers left driving nothing are removed, hold is repaired as
in the ECO, and the changed nets are routed again.

r12s is r12 carried on from its ECO database: a clean checkout of commit
e0bf4f2 with r12's build folder copied in (its stamps show every stage to the
ECO up to date), and the skew stage, final database, GDS, hand-off views and
sign-off run there at 7 threads. On r12's database the stage did this:

::

   skew: 202 port registers of clk, mean arrival 402.7 ps, furthest entry_key\[61\]_reg/CLK 70.4 ps off (limit 55.6 ps at SS)
   skew: worst slack setup 16.0 ps, hold 6.4 ps
   skew: entry_key\[61\]_reg/CLK (+70.4 ps) moved from clknet_leaf_7_clk_regs to clknet_leaf_5_clk_regs (389.7 ps, 10.5 um away)
   ... (entry_key[63], [64], [66], [67] and [48] the same way)
   skew: clkbuf_leaf_7_clk_regs (BUFx8_ASAP7_75t_L) drives nothing and is removed
   skew: clkbuf_slew_1619182 (BUFx16f_ASAP7_75t_L) drives nothing and is removed
   skew: clkbuf_slew_1519181 (BUFx12_ASAP7_75t_L) drives nothing and is removed
   skew: clkbuf_slew_1019176 (BUFx12_ASAP7_75t_L) drives nothing and is removed
   skew: after the moves mean arrival 400.3 ps, furthest u_update.result\[12\]_reg/CLK 32.6 ps off (changed nets without parasitics)
   skew: 0 cells added or resized by hold repair
   skew: after the changes worst slack setup 22.1 ps, hold 6.4 ps (changed nets without parasitics)
   skew: 2 nets to route again: clknet_leaf_5_clk_regs, clknet_4_2_0_clk_regs

The flow's arrivals are higher than sign-off's (402.7 ps against 378.3 ps
for the mean), since the flow times with its own derates, but the registers
and their offsets agree. The first try stopped on ``u_update.op[0]_reg``,
which lies behind the update port's clock gate and was more than 27.8 ps off
the mean, while the
stage moved registers from half the limit on; it now moves them from three
quarters, and a gated register stops it only if it is over the limit.

The first route of the two nets ran in the session that had extracted and
edited the database, and its router counted millions of violations; the
stage now extracts, edits and routes in three sessions, as the ECO does, and
the route then reached 0 violations after ten iterations (34 minutes). The
final database of r12s has 62,603 cells (four clock buffers fewer than r12)
and gives setup +21.3 ps and hold +6.2 ps in the flow's timing.

Sign-off of r12s
----------------

r12s ran the steps of ``make signoff`` one at a time with ``make
signoff-step`` (flow and hand-off, then the sign-off run with ``--record``
beside the project's own checks), at 7 threads, from a clean checkout of
commit 9a6def0 with r12's build folder copied in. Its verdict:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 51 s
   PASS  design       14 of 14 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 81 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        13 of 13 items passed, 294 s
   PASS  coverage     3 of 3 items passed, 296 s
   PASS  rtl          6 of 6 items passed, 310 s
   PASS  mutants      2 of 2 items passed, 435 s
   PASS  gatesim      18 of 18 items passed, 498 s
   PASS  crossings    5 of 5 items passed, 598 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  grid         7 of 7 items passed, 1654 s
   PASS  placement    4 of 4 items passed, 1663 s
   PASS  macros       7 of 7 items passed, 1667 s
   PASS  parasitics   3 of 3 items passed, 1816 s
   PASS  electrical   13 of 13 items passed, 1816 s
   PASS  slack        39 of 39 items passed, 1816 s
   PASS  corners      11 of 11 items passed, 1816 s
   PASS  lvs          7 of 7 items passed, 1876 s
   PASS  power        4 of 4 items passed, 1994 s
   PASS  clocks       16 of 16 items passed, 2432 s
   PASS  constrained  19 of 19 items passed, 2432 s
   PASS  exceptions   3 of 3 items passed, 2432 s
   PASS  sdc          21 of 21 items passed, 2432 s
   PASS  ir           2 of 2 items passed, 2952 s
   PASS  routing      7 of 7 items passed, 3235 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   ERROR faults       6 of 8 items passed, 197 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hlu (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

- Every check of the design and the layout passes, ``clocks`` with it: the
  port registers of ``clk`` now lie within 33.3 ps of their mean at SS
  (limit 55.6 ps). Setup is +40.9 ps at SS and hold +7.0 ps at FF in
  functional mode (shift mode +890 ps and +7.0 ps); the worst setup path
  improved from r12's +29.0 ps because its launching registers, the moved
  lane 1 key registers, are now clocked earlier. Static IR drop is 17.0 mV on
  ``VDD`` (2.43%) and 16.9 mV on ``VSS`` (2.41%), power 137.0 mW on the
  workload at TT, with each macro at 8.02 to 8.05 mW in
  ``power/instances.tsv``. ``rtl`` passes 6 of 6 items and ``signoff/pending``
  is empty.
- ``faults`` stopped on two of its eight entries with "the command fails
  without the fault": r12s's project folder is over 3 GB (r12's build copied
  in, with the skew stage's extra parasitics), so sign-off's copies lacked
  the built files of over 1 MB that those two hand-off checks read
  (``build/handoff/checks/arcs_SS.tsv``; ``hlu.gds``, ``hlu.spef`` and
  ``hlu.v`` for the manifest). Both entries now name those files under
  ``needs``. This is the only reason for the verdict FAIL; r12 passed all
  eight faults. With the two entries changed, ``signoff run signoff/hlu.toml
  --only faults --out build/signoff/faults-only`` on r12s's build gave
  ``PASS  faults       8 of 8 items passed, 215 s`` (verdict PARTIAL, as
  for any ``--only`` run).
- ``runs/signoff.csv`` was written by this run: setup +40.9 ps, hold
  +7.0 ps, 9,266 um2 of cells, 137.0 mW.

The project's own checks on r12s's final layout, as ``build/signoff/steps``
and each step's last line give them:

::

   scan-shift    pass  161 s  scan-shift: 8 chains in 127 s
   fourstate     pass    1 s
   gds-layers    pass   84 s  check_gds_layers: pass, 40 layers in use, none of M8 M9 V7 V8 V9 Pad
   measure       pass   18 s  check_slvt: SLVT 6725 of 62603 cells, 10.742%, limit 32%
   clock-report  pass  114 s  clock_report: fast slew at 11661 clock-tree pins, worst 61.6 ps at clkbuf_macro_3/A, 0 over 320 ps
   abstract      pass    2 s  check_abstract: PASS
   floorplan     pass   26 s  check_floorplan: 612 passed, 0 failed (build/hlu/final.odb)
   exceptions    pass  498 s
   counter-top   pass  969 s
   check-fails   pass  166 s  own-check-fails: all 11 checks rejected their bad inputs

The hand-off step wrote the views and checked them: the abstract against the
feed points (892 supply pin shapes, 0 mismatches), the GDS layers, and each
timing model against the block's own timing within 1 ps at SS, TT and FF
(886 arcs each).

What this run did not cover
---------------------------

- r12s is not one uninterrupted ``make signoff`` from one clean checkout:
  its stages up to the ECO ran in r12's checkout of 3ea358f (with the ECO
  scripts of 415cf62), the skew stage and later in a checkout of 9a6def0
  with r12's build copied in. Every stage's inputs are in its stamp, and no
  stage ran before a file that it reads had changed.
- The tree step's slew repair that made the late leaf is unchanged; the next
  full rebuild still builds the leaf behind repeaters and relies on the skew
  stage to undo it.
- r12r, the repeat, was not carried on through the skew stage.
