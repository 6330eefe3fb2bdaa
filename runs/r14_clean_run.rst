r14: clean run of release 1.0 and functional ECO 1
==================================================

r14 is one uninterrupted ``make signoff`` from a clean checkout. It built
release 1.0 from synthesis, then functional ECO 1 on the 1.0 final database,
and signed off both. It was started at 09:10 with

::

   make signoff RUN=r14 THREADS=7 SIGNOFF_FLAGS=--release

from a clean checkout of commit 4ee2df2, with ``build/`` a link to an empty
folder. No file of the checkout was changed while it ran. With ``--release``
both sign-off runs applied the release bars and compared their figures with
the committed record, ``runs/signoff.csv``. The ``hlu`` rows were written by
r12s and the ``hlu_eco1`` rows by e2 (``runs/e1_eco1_first_runs.rst``). For
the first two hours, one other sign-off run and one CI run also ran on the
machine.

.. image:: r14_eco1_final.png

The picture is r14's ECO layout, drawn by ``make eco1-picture``. The 360
cells that the 1.0 layout does not have are marked in red, each drawn three
microns larger than it is. Most lie in the register port's part of the logic
strip, beside the counters that they read. Three gates lie at the bottom
edge, beside the ``rst_n`` and ``scan_mode`` port buffers:
``eco1_86826``, ``eco1_86827`` and ``eco1_86828``.

Cone copying made these gates. The new registers take their reset from
the patched netlist's core reset gating: ``scan_mode`` selects ``rst_n``
over the output of ``u_core_reset.second_stage_reg``. Gate names do not
match between the two netlists, so the import copied that cone (the OR2,
NAND2 and AND2 above, then an inverter, ``eco1_78824``, and a buffer,
``eco1_80372``) in place of reusing the 1.0 net of the same function. The
block therefore has two copies of the core reset's bypass gating, and the
copy costs at least these five cells. ``equiv`` proves the netlist equal to
the patched RTL, and ``crossings`` passes the reset.

The copy also costs time at the outputs. It loads the output of
``u_core_reset.second_stage_reg`` and the ``rst_n`` port buffer (fanout 3
to 4), and both start paths to outputs that reset forces low. On the flow
constraints the latest path from ``rst_n`` to ``upd_done`` grew from 352.7
to 359.2 ps at SS. In the hand-off timing models, the clock-to-output arcs
of ``upd_done``, ``upd_status``, ``upd_ready``, ``lk0_ready``,
``lk1_ready``, ``res0_valid`` and ``res1_valid`` are 11.1 to 13.7 ps later
at SS than in release 1.0 (5.7 to 6.8 ps at FF). Every other arc moves by
2 ps at most. Sign-off's output budgets still pass (below). The figures come
from comparing ``views/hlu_SS.lib`` and ``views/1.1/hlu_SS.lib`` (and FF)
number by number, and from ``report_checks`` to ``upd_done`` on both final
databases with their parasitics.

Outcome
-------

``make signoff`` ended after 5 hours 14 minutes (09:10 to 14:25), with all
26 steps passing:

- ``signoff run signoff/hlu.toml --release``: ``SIGNOFF PASS hlu: 31
  passed; not applicable: frozen, antenna, levels``. ``record`` passed 20 of
  20 items against the committed record, ``faults`` planted all 8 faults,
  and ``rebuilt`` found the 7 committed views of release 1.0 equal to the
  built ones.
- ``signoff run signoff/hlu_eco1.toml --release``: ``SIGNOFF PASS hlu_eco1:
  31 passed; not applicable: antenna, levels, faults``. ``record`` passed 20
  of 20 items against e2's record, ``frozen`` 7 of 7, ``goals`` 9 of 9,
  ``equiv`` 6 of 6, ``rtl`` 6 of 6, ``bench`` 15 of 15 on the patched
  design, and ``rebuilt`` 7 of 7 on ``views/1.1``. The configuration lists
  no ``[[fault]]``, so ``faults`` is not applicable.
- The one row of ``signoff/pending`` belongs to CI's early check of the ECO
  (``early/hlu_eco1``). Neither release run reported an open item.
- Every own check passed on both layouts (below), among them the scan shift
  through all eight chains at their new lengths and the hand-off checks of
  both releases.

Figures of release 1.1 against release 1.0, both from r14:

============================== ================== ==================
Figure                         Release 1.0        Release 1.1
============================== ================== ==================
Setup, func, SS                +40.9 ps           +40.3 ps
Hold, func and shift, FF       +7.0 ps            +7.0 ps
Setup, shift, SS               +890.4 ps          +890.4 ps
Port register spread, ``clk``  33.3 ps            34.1 ps
IR drop, VDD                   17.0 mV (2.43%)    17.1 mV (2.44%)
Power                          137.0 mW           137.0 mW
Cells (placed)                 62,603             62,875
Cell area                      9,266.0 um2        9,292.0 um2
SLVT share                     10.74%             10.75%
Registers (sign-off count)     7,973              7,992
Wire length                    1,152,419 um       1,154,656 um
Vias                           799,249            803,394
Router violations              0                  0
============================== ================== ==================

Steps
-----

Each step of both lanes of ``make signoff``, as ``build/signoff/steps``
gives it, in the order in which the steps ended:

================== ===== ======= ========
Step               Lane  Outcome Seconds
================== ===== ======= ========
eco1-bench         ECO   pass    557
flow               1.0   pass    10,331
handoff            1.0   pass    891
eco1-flow          ECO   pass    3,361
eco1-handoff       ECO   pass    796
signoff            1.0   pass    3,504
scan-shift         1.0   pass    146
fourstate          1.0   pass    1
gds-layers         1.0   pass    76
measure            1.0   pass    16
clock-report       1.0   pass    101
abstract           1.0   pass    1
floorplan          1.0   pass    23
exceptions         1.0   pass    444
counter-top        1.0   pass    993
check-fails        1.0   pass    176
eco1-signoff       ECO   pass    3,583
eco1-scan-shift    ECO   pass    146
eco1-fourstate     ECO   pass    1
eco1-gds-layers    ECO   pass    76
eco1-measure       ECO   pass    16
eco1-clock-report  ECO   pass    100
eco1-abstract      ECO   pass    1
eco1-floorplan     ECO   pass    23
eco1-exceptions    ECO   pass    415
================== ===== ======= ========

The 1.0 flow took 172 minutes: 16 to global route, 71 in detailed route, 43
in the ECO stage, 35 in the skew stage and 7 for the final database and GDS.
That is 3 minutes more than r13's flow, nearly all of it in detailed route,
which shared the machine with the other runs. r14's detailed-route database
and its final database are byte-identical to r13's. Its hand-off views
(abstract, three timing models, three constraint views) equal those in
``views/`` byte for byte. Only the GDS header differs: it carries the time
at which the file was written.

The ECO's layout steps
----------------------

Times from ``build/stamps/times.tsv``, at 7 threads:

=============== ======== =========================================================
Step            Seconds  Result
=============== ======== =========================================================
eco1-src        0        patches applied to the copy in ``build/eco1/src``
eco1-synth      45       patched netlist, 52,325 cells, its own platform copy
eco1-cones      10       16 changed registers, 19 new, 0 removed, 332 cone gates
eco1-import     20       88 cells swept, 351 cells added, 1,161 fillers
                         taken out where new cells go
eco1-place      5        new cells legalized with every 1.0 cell locked
eco1-clock-scan 4        19 flops on ``clk`` leaves at 0.3 to 2.9 um, all in chain 4
eco1-repair     86       setup +21.3 ps before and after; hold -0.8 ps, mended
                         by 9 hold buffers; 586 nets to route
eco1-route      2,696    first attempt stopped on DRT-1231 at
                         ``u_regport.g_seed[110].row_value[5]_reg/D``, its nets
                         cleared; second attempt 0 violations, 0 antenna
eco1-final      389      fillers restored, extraction; setup +20.6 ps, hold +6.2 ps
eco1-gds        19       GDS and its layer check
=============== ======== =========================================================

The slack in this table is the flow's own, on the flow constraints. Before
routing it uses estimated parasitics, and at the final step OpenRCX. The 19
new flops are ``occupancy[0]`` to ``occupancy[15]``, ``inserted_count``,
``deleted_count`` and ``clear_count``. All 19 went into chain 4, which grew
from 1,130 to 1,149 flops. Chain 7, the ``reg_clk`` chain, is unchanged.
The ECO is not metal-only. The 1.0 layout has no spare cells, so the new
cells stand in free sites and the base layers change with the metal. r14's
ECO final database is byte-identical to e2's.

Frozen figures
--------------

From the ``frozen`` and ``goals`` checks of ``signoff run
signoff/hlu_eco1.toml``:

======================= ======= ================ ============================================
Item                    Figure  Bound            Note
======================= ======= ================ ============================================
ports, pins, pin order  0       0 changes        as in release 1.0
outline                 0       0 changes
placement               0       0 changes        the 88 swept cells listed in ``frozen.except``
clock tree              0       0 changes        the 19 new sinks listed in ``frozen.except``
``cells_moved``         0       0
``cells_resized``       0       0
``cells_added``         360     at most 360      19 flops, 332 cone gates, 9 hold buffers
``cells_removed``       88      at most 88       the old counter read multiplexer
``nets_rerouted``       1,425   at most 1,425    586 changed nets, the nets cleared after
                                                 DRT-1231, and nets that the router moved
======================= ======= ================ ============================================

``frozen`` passed 7 of 7 items, ``listed`` among them: no name in
``frozen.except`` matches no change. ``goals`` passed 9 of 9: the five of
the ECO and the limits file's keys per cycle, latency and die area bounds.
The router's bound was set from e2. r14 routed the same nets, because its
ECO database is the same.

Worst paths before and after
----------------------------

Sign-off's worst path of each kind, release 1.0 (``hlu``) against release
1.1 (``hlu_eco1``), both from r14:

=========================== ===================================================== ============ ============
Kind                        Path (worst in both)                                  1.0 (r14)    1.1 (r14)
=========================== ===================================================== ============ ============
Setup, func, SS             ``u_window.g_position[1].stored[57]_reg`` to the      +40.9 ps     +40.3 ps
                            clock gate of window position 7
Hold, func and shift, FF    ``g_subtable[0].u_subtable.key3[12]_reg`` to          +7.0 ps      +7.0 ps
                            ``g_subtable[1].u_subtable.g_lane[0]``
                            ``.captured_key[12]_reg``
Hold, func, SS              the same path                                         +19.5 ps     +19.7 ps
Setup, func, FF             ``u_core_reset.second_stage_reg`` to ``upd_ready``    +221.7 ps    +216.3 ps
Setup, shift, SS            ``u_regport.held_wdata[7]_reg`` to                    +890.4 ps    +890.4 ps
                            ``u_regport.command_wdata[7]_reg``
Hold, shift, SS             ``scan_in[2]`` to ``g_subtable[0].u_subtable``        +18.2 ps     +18.3 ps
                            ``.g_lane[0].captured[115]_reg``
=========================== ===================================================== ============ ============

The ECO changes no worst path. The worst setup path at SS lost 0.6 ps. The
ECO adds no cell on that path, and the 0.6 ps was not traced further. The
setup at FF into ``upd_ready`` lost 5.4 ps. That path starts at
``u_core_reset.second_stage_reg``, whose output the ECO's copy of the reset
gating (``eco1_86826``) now also reads.

On the ECO's own endpoints, the 35 registers that the ECO changed or added,
``make eco1-paths`` reads the final database with its OpenRCX parasitics and
the flow constraints. The worst setup slack is +382.6 ps at SS, from
``u_regport.occupancy[0]_reg`` to ``u_regport.occupancy[15]_reg``. The
worst hold slack is +13.5 ps at FF, from ``u_regport.counter_low[12]_reg``
to ``u_regport.counter_low_read[12]_reg``. Paths from ``rst_n``, which the
flow constraints time by ``set_max_delay``, have at least +750.4 ps.

Clock tree
----------

By the project's clock report on each final layout, with its extracted
parasitics (``make clock-report``):

====================== ================================= =================================
``clk`` insertion      Release 1.0 (r14)                 Release 1.1 (r14)
====================== ================================= =================================
SS                     339.8 to 444.6 ps, mean 410.9     340.3 to 445.8 ps, mean 412.0
                       ps, spread 104.8 ps, 7,929 sinks  ps, spread 105.6 ps, 7,948 sinks
FF                     216.1 to 280.4 ps, mean 257.3     216.4 to 281.4 ps, mean 258.3
                       ps, spread 64.3 ps                ps, spread 64.9 ps
====================== ================================= =================================

The ECO raised the mean ``clk`` insertion by 1.1 ps at SS and 1.0 ps at
FF, and the spread by 0.8 ps at SS. The new flops add 19 sinks, each on a
leaf at most 2.9 um away. The rest is taken to come from clock wires
that the detailed router moved, since no clock cell changed; it was not
traced net by net. Sign-off's port-register skew of ``clk`` at SS is 33.3 ps in
release 1.0 and 34.1 ps in release 1.1, against a limit of 55.6 ps.
``reg_clk`` has 60 sinks in both, at a mean of 126.4 ps at SS.

IR drop
-------

Sign-off's static drop, fed at the 446 strap-end points of
``power.sources``:

======== ========================== ==========================
Rail     Release 1.0 (r14)          Release 1.1 (r14)
======== ========================== ==========================
VDD      17.0 mV (2.43%)            17.1 mV (2.44%), at
                                    ``clkbuf_leaf_64_clk_regs``
VSS      16.9 mV (2.41%)            17.0 mV (2.43%), at
                                    ``clkbuf_3_5_0_clk_regs``
======== ========================== ==========================

Power on the workload is 137.0 mW at TT in both (136.96 and 136.99 mW), of
which the macros take 128.6 mW. The limit is 3% a rail (21 mV).

Own checks
----------

The lines that each step ended with, as ``make signoff`` printed them.

Release 1.0:

- Scan shift: ``PASS scan-shift: 8 chains in 115 s``.
- Four-state simulation: ``PASS fourstate``.
- GDS layers: ``check_gds_layers: pass, 40 layers in use, none of M8 M9 V7
  V8 V9 Pad``.
- SLVT: ``check_slvt: SLVT 6725 of 62603 cells, 10.742%, limit 32%``.
- Clock report: ``clock_report: fast slew at 11661 clock-tree pins, worst
  61.6 ps at clkbuf_macro_3/A, 0 over 320 ps``.
- Abstract: ``check_abstract: PASS``.
- Floorplan: ``check_floorplan: 612 passed, 0 failed``.
- Exceptions: ``func: 16 exceptions, 4171 endpoints under one or more of
  20532 endpoints``; ``shift: 8 exceptions, 2 endpoints under one or more of
  2106 endpoints``.
- Counter top: ``make bench-counter-top`` reached ``PARITY`` past 2^29 and
  read it back (``BENCH PASS`` in 767 s of simulation).
- Own checks on bad inputs: ``own-check-fails: all 13 checks rejected their
  bad inputs``, among them ``eco1_src: FAIL tests/cases/eco1_stale.patch
  does not apply to the frozen files``.
- Hand-off: ``manifest: 10 files match build/handoff/MANIFEST``; the
  timing models within 1 ps of the block (886 arcs a corner) and
  ``check_handoff_sdc: PASS 3 views read in sta without an error or a
  warning``.

Release 1.1:

- Bench of the patched design: ``BENCH PASS``.
- Scan shift: ``PASS scan-shift: 8 chains in 114 s``, with ``chain 4
  length 1149: 256 bits checked, 0 mismatched, 0 unknown``.
- Four-state simulation of the patched RTL: ``PASS fourstate``.
- GDS layers: ``check_gds_layers: pass, 40 layers in use, none of M8 M9 V7
  V8 V9 Pad``.
- SLVT: ``check_slvt: SLVT 6759 of 62875 cells, 10.750%, limit 32%``.
- Clock report: ``clock_report: fast slew at 11680 clock-tree pins, worst
  61.6 ps at clkbuf_macro_3/A, 0 over 320 ps``.
- Abstract: ``check_abstract: PASS``.
- Floorplan: ``check_floorplan: 612 passed, 0 failed``.
- Exceptions: ``func: 16 exceptions, 4171 endpoints under one or more of
  20570 endpoints``; ``shift: 8 exceptions, 2 endpoints under one or more of
  2144 endpoints``.
- Hand-off: ``manifest: 10 files match build/eco1/handoff/MANIFEST``; the
  timing models within 1 ps of the block (886 arcs a corner) and
  ``check_handoff_sdc: PASS 3 views read in sta without an error or a
  warning``.

Not run in r14: ``make bench-counter-top`` on the patched bench (HLU
verification, Release 1.1), and ``make eco1-picture`` and ``make
eco1-paths``, which were run afterwards on r14's build from the release
commit's scripts.
