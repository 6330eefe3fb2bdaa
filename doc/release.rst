HLU release notes
=================

Each release of the HLU block is a tagged commit whose ``make signoff`` builds
the layout from a clean checkout and signs it off. Release 2.0 is a
full-layer respin of the block; release 1.1 is built on release 1.0 by
functional ECO 1. The notes of the earlier releases follow as they were at
their release, with one open item added to release 1.0 by its review (the
window's unused last place).

Release 2.1 (not yet released)
------------------------------

Release 2.1 is release 2.0 with metal-only ECO 2, made on the spare cells of
the final layout. It is not signed off and has no tag. ``make signoff`` runs
its lane on the layout that it builds, release 2.0's on the present build
machine, and there it ends ``signoff: OPEN``: ``SIGNOFF PASS hlu``,
``SIGNOFF OPEN hlu_eco2``, and every step that fails listed in
``signoff/pending`` with its figure (run r20, on the lane of run r19). The
figures below are r19's.

What changes against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function: ``OCCUPANCY_PEAK`` at ``0x03C`` holds the largest ``OCCUPANCY``
  since the latest core reset, table clear or write to ``0x03C``, and ``ID``
  reads ``0x484C5502`` (HLU interface, Registers). The RTL, model and
  testbench changes are patches in ``eco/2``. The bench has six new tests,
  run in twelve runs with the old ones (HLU verification,
  OCCUPANCY_PEAK).
- Layout (run r19): 310 spare cells are taken, 16 flops and 283 gates for
  the new logic and 11 that give constants, and 418 nets change pins. Of the
  40 that only lose pins, 36 keep their wiring less what lands on those
  pins. No cell is added, removed, moved or resized, and the clock tree,
  pins and outline are 2.0's (sign-off's ``frozen`` and ``goals``).
- Masks: the plan allows V1 to V3 and M2 to M4. The lane also changes V4
  and M5, opened for the route after M2 to M4 alone left violations in the
  spare strip (run m1), and M1, for the enclosures of the new V1 vias.

Open items
~~~~~~~~~~

Each is a row of ``signoff/pending`` with r19's figure (run records r19 and
r20).

- The route does not close: 485 router violations, 430 of them in the spare
  window beside the counters, which stands 73.5% full of cells. Sign-off
  finds 115 DRC markers of the flow's deck, each within 0.5 um of a router
  violation, 29 gaps under 18 nm of the own spacing deck on M2 and M3 in
  that window, and 43 shorts. The route's second round left more
  violations than its first (1,041), and a trial with M6 open did no better
  on r16's layout (run records r19 and m2).
- Setup at SS misses by 86.9 ps once routed, at 16 endpoints, the worst
  from ``u_regport.command_address[2]_reg`` to
  ``u_regport.counter_low_read[3]_reg`` through x1 spares on long wires; 38
  pins exceed the slew limit at SS and 4 at TT.
- The floorplan check's rule for used spares rejects the 11 spares that
  give constants, so ``eco-floorplan`` and ``eco-check-fails`` fail.
- Release 2.1's views are built and checked by ``make signoff`` but not
  committed, so sign-off's ``rebuilt`` check has nothing to compare.
- Static IR drop is 19.6 mV on VDD and 19.3 mV on VSS after the change,
  against 19.5 and 19.2 before (``make signoff``'s ``eco-ir`` step). Hold,
  scan shift, the clock report, ``equiv``, ``rtl`` and gate simulation
  pass.

Release 2.0
-----------

Release 2.0 is the HLU block at commit b3b3973, tagged v2.0. It is a full-layer
respin of release 1.0 on the same outline, pins, supply straps, macro places
and M7 band, with ``OCCUPANCY`` in the RTL, every place of the probe window
in use, a ``clk`` tree built to a plan, spare cells, and 10 ps of hold at FF
in both modes. Its layout was built by one ``make signoff`` from a clean
checkout (r16), and ``signoff run signoff/hlu.toml --release`` judged it at
the release commit.

What changed against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function: ``OCCUPANCY`` at ``0x038`` is part of ``hlu_regport`` and
  ``hlu_update`` (HLU interface, Registers), with release 1.1's function.
  Synthesis gives one core reset gating, where release 1.1 had the ECO's
  copy beside the original. The model and testbench carry ECO 1's tests,
  ``+test=occupancy`` among them.
- Window: the readies take room for ``WINDOW_DEPTH`` + 1 keys, so all eight
  places of the window can hold a key (HLU interface, Issue and ready
  timing). The window fills its last place only after a cycle in which the
  grant issued nothing; the bench checks that bound at every edge, and
  ``+test=window_fill`` fills the window while every key waits on the bank
  that an update writes. The workload run holds 1.735 keys per cycle
  (1.654 in releases 1.0 and 1.1), with a latency of 8 cycles.
- Clock tree: ``flow/clock_tree.tcl`` builds the ``clk`` tree to the HLU
  design plan (Clock tree): a trunk north through the band, a spine of half
  and quarter buffers to eight taps at equal wire length, sub-taps over
  gate and leaf groups, clock gates split by place and fed from their
  sub-taps, leaf buffers for plain registers, and the macros from buffers of
  their own. The skew stage after routing and the ECO stage's clock-pin
  repair have left the flow: no stage after the tree changes it. On the
  final layout at SS the flops' mean insertion is 292.0 ps (410.9 ps in
  release 1.0), their spread 58.9 ps (93.0 ps), the macros
  41.1 to 51.7 ps ahead of their mean, and the worst sink slew at TT 56.9
  ps. ``make clock-report`` judges these targets at SS, TT and FF in
  ``make signoff``.
- Spare cells: 1,460 cells in 41 groups, placed after global placement and
  tie repair by ``flow/spares.tcl`` (HLU design plan, Spare cells), sized
  from ECO 1 beside the counters, with a lighter grid elsewhere. The spare
  flops are on ``clk`` leaves (two on ``reg_clk``) and in the scan chains.
  ``make spares`` lists them, and the floorplan check holds them to their
  coverage rule.
- Hold: the repair after routing keeps a 12 ps margin, for +11.4 ps of
  hold at FF in both modes at sign-off (7.0 ps in release 1.0), with
  2,164 hold buffers (2,455 in release 1.0's final layout).
- Layout: every cell and wire is placed and routed again. The abstract
  ``hlu.lef`` is release 1.0's file byte for byte; the GDS, netlist,
  parasitics, timing models and constraint views are new, and the chip must
  take all of them.
- Views: every arc of the timing models moved by more than 2 ps against
  release 1.0, and the chip must balance its clock again to the block's
  shorter insertion (HLU integration notes, Release 2.0).
- Flow: the ECO lane of release 1.1 and its sign-off level ``hlu_eco1``
  have left main, and the scripts that fit any functional ECO stay under
  ``flow/feco/`` (``make feco ECO=...``). ``make compare-models``,
  ``make port-arcs`` and ``make release-views`` compare a build's timing
  with a release's.

The release run
~~~~~~~~~~~~~~~

r16 built the release: ``make signoff RUN=r16 THREADS=7
SIGNOFF_FLAGS=--record`` from a clean checkout of commit 4c5d733, with
``build/`` a link to an empty folder (``runs/r16_clean_run.rst``). It ran
from synthesis to sign-off and the project's own checks in one pass. Its
sign-off ended ``SIGNOFF FAIL hlu: 29 passed; failed: rebuilt``, because
the committed views were still release 1.0's; every check of the design
and the layout passed, ``faults`` 8 of 8 among them. Its views (``make
views``, with the manifest naming r16 and 4c5d733) and its record
(``runs/signoff.csv``) were committed in the release commit, which differs
from 4c5d733 in those, in documents, run records and generated tables, and
in report and comparison scripts that neither the flow nor sign-off reads
(``flow/port_arcs.*``, ``flow/clock_table.py``, the ``views``,
``release-views`` and ``port-arcs`` targets, and ``port-arcs-fails`` with
its cases in the own checks' failing cases). Of the 40 inputs that r16's
sign-off report lists, only the committed views differ. At the release
commit, ``make signoff RUN=r16 THREADS=7 SIGNOFF_FLAGS=--release`` ran on a
copy of r16's build folder, where every stage stamp matched and nothing was
rebuilt:

- ``signoff run signoff/hlu.toml --release`` ended ``SIGNOFF PASS hlu: 31
  passed; not applicable: frozen, antenna, levels``, with ``rebuilt`` 7 of
  7, ``record`` 22 of 22 and ``faults`` 8 of 8.
- All 13 steps of that ``make signoff`` passed, the project's own checks
  among them, with all 16 failing cases rejected (``runs/r16_clean_run.rst``,
  Release run).

The commit after the release commit changes only documents: it adds this
outcome and r16's own checks to the notes and the run record.

Figures
~~~~~~~

From r16's sign-off and clock report, against release 1.0's (r14's
sign-off of the 1.0 layout; release 1.1's figures differ from 1.0's by a few
picoseconds, see Release 1.1).

============================== ========================= ============================ ============================
Target                         Specification             Release 1.0 (r14)            Release 2.0 (r16)
============================== ========================= ============================ ============================
Core clock                     900 MHz at SS             setup +40.9 ps at SS, hold   setup +43.6 ps at SS, hold
                                                         +7.0 ps at FF                +11.4 ps at FF
Scan shift                     100 MHz                   setup +890.4 ps at SS, hold  setup +823.3 ps at SS, hold
                                                         +7.0 ps at FF                +11.4 ps at FF
Port register skew, ``clk``    5% of the period          33.3 ps at SS (limit 55.6)   16.0 ps at SS (limit 55.6)
Clock insertion, SS            330 ps (2.0)              410.9 ps                     292.0 ps
Clock spread of the flops, SS  60 ps (2.0)               93.0 ps                      58.9 ps
Macro clock pins, SS           20 to 80 ps ahead (2.0)   71.1 ahead to 6.7 after      41.1 to 51.7 ps ahead
Sink slew at TT                60 ps (2.0)               41.5 ps                      56.9 ps
Hold buffers                   ..                        2,455                        2,164
Throughput                     1.4 keys per cycle        1.654                        1.735
Latency without conflicts      10 cycles at most         8                            8
Cells                          about 50,000              62,603                       63,180, of them 1,460 spares
Cell area                      ..                        9,266.0 um2                  9,358.6 um2
SLVT share                     32% at most               10.74%                       10.56%
Static IR drop                 3% per rail (21 mV)       VDD 17.0 mV (2.43%), VSS     VDD 19.5 mV (2.78%), VSS
                                                         16.9 mV (2.41%)              19.2 mV (2.75%)
Power on the workload          no limit                  137.0 mW at TT               138.4 mW at TT
Clock group power at TT        ..                        8.89 mW                      6.45 mW
Wire length                    ..                        1,152,419 um                 1,169,386 um
Router violations, DRC         0                         0, pass                      0, pass
DRC and LVS                    clean                     pass                         pass
============================== ========================= ============================ ============================

The clock figures and hold buffers are those of ``make clock-report`` and
of the final layouts (r14's report on its 1.0 layout). The clock group
power is OpenSTA's ``report_power`` at TT with default data activity, so
only that row of power is comparable between the two.

Review findings of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Clock-to-output arcs. With ECO 1 in the RTL there is one core reset
   gating, and the reset synchronizer's output loads one gate, as in release
   1.0. ``make compare-models`` against release 1.0's views (``make
   release-views``) found every one of the 902 arcs moved by more than 2 ps
   at each corner, and ``make port-arcs`` traces each port path to its clock
   and data parts (``runs/r16_port_arcs.txt``). The late clock-to-output of
   ``lk0_ready``, ``lk1_ready``, ``res0_valid``, ``res1_valid``,
   ``upd_ready``, ``upd_done`` and ``upd_status`` still starts at the core
   reset synchronizer. Its clock arrives 123.0 ps earlier at SS with the new
   tree (57.5 ps at FF). The data parts, the same gating cells in the same
   order, moved by -57.6 to +30.2 ps at SS with placement and buffering: in
   ``res0_valid`` the gating's NOR2 now drives a buffer beside it (1.2 fF)
   where it drove a long wire (17.5 fF, 110.9 ps), and in ``upd_done`` the
   NOR2 and the five buffers after it are LVT where they were SLVT, since
   the path keeps about 120 ps of slack under the model constraints. The arcs are 92.8 to 180.6 ps earlier at SS
   (36.9 to 90.2 ps at FF) than in release 1.0.
2. Integration tables. The pin map, the clock trees and the Vt mix of the
   HLU integration notes are generated from r16, and the notes' Release 2.0
   section gives the insertion that the chip must balance to at SS, TT and
   FF against release 1.0's (``clk`` budget reference 382.2 to 269.7 ps at
   SS, 291.2 to 215.9 ps at TT, 239.9 to 188.6 ps at FF).
3. ``signoff run --release`` ran at the release commit itself, as part of
   its ``make signoff`` on r16's build (The release run above).

Open items
~~~~~~~~~~

- The clock spread at SS is 1.1 ps inside its target on the final layout,
  after 12.1 ps of growth from its global-route estimate.
- The static IR drop is 2.5 mV over release 1.0's, at the four tap buffers
  of tap 3, placed in neighbouring rows in the M7 band; spreading them is
  left to a later release.
- Mutant 100 (the room rule for taking an update key) survives, argued
  equivalent in the HLU verification, not proved; mutant 12 is covered by
  ``make bench-counter-top`` outside the sign-off bench.
- ``+test=occupancy_clear`` runs ``reg_clk`` at 4 GHz, outside the
  specified clocks (see Release 1.1).
- The pipeline's protocol model offers only key 0 on lane 1.
- The functional-ECO lane has not yet run on the 2.0 layout, and mapping a
  change onto the spare cells is not written.
- The block has not been timed flat with the chip.

The known limits of release 1.0 below hold for release 2.0 too.

Release 1.1
-----------

Release 1.1 is the HLU block at the commit tagged v1.1. It is
release 1.0 with one new read-only register, ``OCCUPANCY`` at ``0x038``
(HLU interface, Registers), added by functional ECO 1 (HLU functional ECO 1)
on the final layout of release 1.0. ``rtl/`` and the flow scripts and
constraints of release 1.0 are unchanged, so ``make signoff`` builds the 1.0
layout exactly as before and the ECO starts from that database.

What changed against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function: ``OCCUPANCY`` counts the updates that finish ``INSERTED`` less
  those that finish ``DELETED``, modulo 2^16, and is 0 after the core reset
  and from the start of every table clear. Every other register, port and
  timing of the interface is as in release 1.0. The RTL change is
  ``eco/rtl.patch`` on ``hlu_update``, ``hlu_regport`` and ``hlu``; the
  reference model and testbench change by the other patches in ``eco/``.
- Layout: the ECO swept 88 cells of release 1.0 (the old read multiplexer
  of the counter read registers) and added 360 cells: 19 scan flops,
  332 gates of the patched cones and 9 repair and hold buffers. No
  cell of release 1.0 moved or changed size, and the ports, pins, outline,
  supply straps and macro places are those of release 1.0. The layout of
  release 1.0 has no spare cells, so the new cells stand in free sites and
  the ECO changes the base layers as well as the metal: the chip takes the
  whole GDS of release 1.1, not a metal mask set. The detailed router
  rewired 1,425 nets, the ECO's own and neighbours that it moved.
- Clock and scan: each new flop hangs on the ungated ``clk`` leaf of the
  nearest 1.0 flop, and all 19 joined scan chain 4, which grew from 1,130 to
  1,149 flops. The mean ``clk`` insertion at SS rose from 410.9 to
  412.0 ps, with 19 more sinks and clock wires that the router moved.
- Views: the abstract ``hlu.lef`` is the same file as in release 1.0. The
  timing models and constraint views of release 1.1 are in ``views/1.1/``.
  In the SS model the clock-to-output arcs of ``upd_done``,
  ``upd_status``, ``upd_ready``, ``lk0_ready``, ``lk1_ready``,
  ``res0_valid`` and ``res1_valid`` are 11.1 to 13.7 ps later than in
  release 1.0 (5.7 to 6.8 ps at FF), and every other arc moves by 2 ps at
  most. Those outputs' latest paths start at the core reset
  synchronizer, whose output the ECO's copy of the reset gating also loads
  (HLU integration notes, Release 1.1). The chip must time the block with
  the views of release 1.1.
- Views of both releases: the constraint views now stand alone. Release
  1.0's views as first handed over named the sign-off machine's ``sdc.tcl``,
  which pipe integration cannot read. They now give the clock propagation
  and each port budget's reference pin directly, and ``make
  check-handoff-sdc`` reads every view in a plain OpenSTA session. The
  abstract and timing models of release 1.0 are unchanged by this.

The release run
~~~~~~~~~~~~~~~

r14 built the release: ``make signoff RUN=r14 THREADS=7
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 4ee2df2, with
``build/`` a link to an empty folder (``runs/r14_clean_run.rst``). In one
run it built release 1.0 from synthesis, then the ECO on the 1.0 final
database and the hand-off views of both releases. It then ran both sign-off
runs with the release bars, and the project's own checks on both layouts.

- ``signoff run signoff/hlu.toml --release`` ended ``SIGNOFF PASS hlu: 31
  passed; not applicable: frozen, antenna, levels``, with ``record`` 20 of
  20 and ``faults`` 8 of 8.
- ``signoff run signoff/hlu_eco1.toml --release`` ended ``SIGNOFF PASS hlu_eco1:
  31 passed; not applicable: antenna, levels, faults``, with ``record`` 20
  of 20 against e2's record, ``frozen`` 7 of 7 and ``goals`` 9 of 9.
- All 26 steps of ``make signoff`` passed, the project's own checks on both
  layouts among them, in 5 hours 14 minutes.
- The 1.0 final database is byte-identical to r13's, and the ECO's final
  database to that of e2, the run that the ECO's record was taken from. The
  hand-off views of both releases equal the committed ones in ``views/``
  and ``views/1.1/`` byte for byte. Each ``MANIFEST`` names run r14 and
  commit 4ee2df2.

The release commit differs from 4ee2df2 only in documents, run records and
the picture, and in two report targets, ``make eco1-picture`` and ``make
eco1-paths`` (``flow/eco1_marked.py``, ``flow/eco1_paths.tcl``). Neither the
flow nor sign-off reads any of these. The 26
project files that r14's ``hlu`` report lists as inputs, and the 10 of its
``hlu_eco1`` report, have the same SHA-256 at the release commit. The other
inputs are built files, among them the patched copy that ``make eco1-src``
writes from ``eco/``. ``signoff run --release`` was not run again at the
release commit itself.

Hand-off
~~~~~~~~

``make eco1-handoff`` writes the views of release 1.1 from the ECO's final
database to ``build/eco1/handoff/``, with the same files as release 1.0 (see
below) and a ``MANIFEST`` that gives each file's size and SHA-256 with the
run and commit that made it. The small views are committed in
``views/1.1/``, and the ``[[rebuilt]]`` entries of ``signoff/hlu_eco1.toml``
compare them with the views that the current build writes. The pin map,
the Vt mix and the clock-tree tables of the HLU integration notes are those
of release 1.0 (r13); the ECO's clock comparison is in the run record.

Figures
~~~~~~~

From r14's two sign-off runs. The 1.0 column equals release 1.0's figures
above.

============================== ========================= ============================ ============================
Target                         Specification             Release 1.0 (r14)            Release 1.1 (r14)
============================== ========================= ============================ ============================
Core clock                     900 MHz at SS             setup +40.9 ps at SS, hold   setup +40.3 ps at SS, hold
                                                         +7.0 ps at FF                +7.0 ps at FF
Scan shift                     100 MHz                   setup +890.4 ps at SS, hold  setup +890.4 ps at SS, hold
                                                         +7.0 ps at FF                +7.0 ps at FF
Port register skew, ``clk``    5% of the period          33.3 ps at SS (limit 55.6)   34.1 ps at SS (limit 55.6)
Throughput                     1.4 keys per cycle        1.654                        1.654
Latency without conflicts      10 cycles at most         8                            8
Cells                          about 50,000              62,603                       62,875
Cell area                      ..                        9,266.0 um2                  9,292.0 um2
SLVT share                     32% at most               10.74%                       10.75%
Static IR drop                 3% per rail (21 mV)       VDD 17.0 mV (2.43%), VSS     VDD 17.1 mV (2.44%), VSS
                                                         16.9 mV (2.41%)              17.0 mV (2.43%)
Power on the workload          no limit                  137.0 mW at TT               137.0 mW at TT
Wire length                    ..                        1,152,419 um                 1,154,656 um
ECO cells added, removed       at most 360, 88           ..                           360, 88
ECO cells moved, resized       0, 0                      ..                           0, 0
ECO nets routed again          at most 1,425             ..                           1,425
DRC and LVS                    clean                     pass                         pass
============================== ========================= ============================ ============================

Open items
~~~~~~~~~~

- ``signoff/pending`` has one row, for CI's early check of the ECO's
  synthesized netlist: that netlist has no scan chains yet, so the false
  paths from ``scan_in`` and to ``scan_out`` match no path there, and
  ``signoff run --early`` reports ``PARTIAL``. The full sign-off run of the
  ECO layout, which has the chains, matches them. Both release runs of r14
  passed with this row in place.
- The case of a ``CLEAR`` or seed write that lands while an update is in
  progress is simulated only with ``reg_clk`` at 4 GHz (``+test=occupancy_clear``),
  outside the specified clocks, because at 250 MHz the two writes that a
  clear needs always come after the update has finished.
- The ECO copied the cone of the patched netlist's core reset gating in
  place of reusing the 1.0 net of the same function, because gate names do
  not match between the netlists. The block has two copies of the reset
  bypass, at a cost of at least five cells (``runs/r14_clean_run.rst``).
  The copy also loads the reset synchronizer's output and the ``rst_n``
  port buffer, which made the clock-to-output arcs of the readies, the
  result valids and the update outputs 11.1 to 13.7 ps later at SS.
- ``make bench-counter-top``, which reaches the survivor of the mutation
  check that needs 16.8 million cycles, runs on the 1.0 bench only. On the
  patched design that mutant rests on the argument in the HLU verification
  notes (Mutation check).
- The open items of release 1.0 below stand in release 1.1 unchanged: the
  ECO leaves the RTL and scripts of release 1.0 as they are, and the
  window's unused last place, the ``clk`` tree's insertion and spread, and
  the tree step's repeater chains are all in the 1.0 layout that the ECO
  starts from.

The known limits of release 1.0 below hold for release 1.1 too.

Release 1.0
-----------

Release 1.0 is the HLU block at commit 8b74f39, the d-left
exact-match lookup engine of one packet pipe, built flat in ASAP7 on metal M1
to M7 with the middle third of M7 left to the chip, at 900 MHz at the SS
corner. Its layout was built by one ``make signoff`` from a clean checkout,
and ``signoff run signoff/hlu.toml --release`` judged it.

The release run
~~~~~~~~~~~~~~~

Two clean checkouts of commit e4e7fe6 were built side by side at 7 threads,
each with ``build/`` a link to an empty folder:

- r13: ``make signoff RUN=r13 THREADS=7 SIGNOFF_FLAGS=--record`` ended
  ``SIGNOFF PASS hlu: 30 passed; not applicable: frozen, antenna, levels,
  record``. The record that it wrote, ``runs/signoff.csv``, is
  byte-identical to the committed one.
- r13r: ``make signoff RUN=r13r THREADS=7 SIGNOFF_FLAGS=--release`` ran
  ``signoff run signoff/hlu.toml --release`` and ended ``SIGNOFF PASS hlu:
  31 passed; not applicable: frozen, antenna, levels``. Its ``record`` check
  passed 20 of 20 items: the clean build's figures equal the committed
  record, and so the README's targets, within sign-off's 2%.

The release commit differs from e4e7fe6 only in documents, run records and
pictures, the generated integration tables and ``flow/stage_table.py``,
which prints a run record's stage table; none of them is read by the flow
or by sign-off. The 26 project files that r13r's sign-off report lists as
its inputs have the same SHA-256 at the release commit.

At the release commit itself, ``signoff run signoff/hlu.toml --release
--out build/signoff/release`` on r13r's build (its checkout brought up to
8b74f39, nothing rebuilt) ended ``SIGNOFF PASS hlu: 31 passed; not
applicable: frozen, antenna, levels``, with ``record`` 20 of 20 and
``faults`` 8 of 8. The full run record is ``runs/r13_clean_run.rst``.

Contents
~~~~~~~~

The repository holds the RTL (frozen at commit 2f4b6df), the constraints of
both modes, the flow scripts from synthesis to the hand-off views, the
testbench, the sign-off configuration with the locked limits, the committed
small views and the run records. ``make signoff RUN=NAME THREADS=7`` builds
everything else from a clean checkout in about four and a half hours at
7 threads (r13: 4 hours 36 minutes, with a second build beside it).

``make handoff`` writes the views for pipe integration to
``build/handoff/`` and lists each file with its size, SHA-256, run and
commit in ``build/handoff/MANIFEST``:

================== ================================ ===================================
View               Files                            Committed
================== ================================ ===================================
Layout             ``hlu.gds``                      no, built by ``make handoff``
Abstract           ``hlu.lef``                      ``views/hlu.lef``
Timing models      ``hlu_SS.lib``, ``hlu_TT.lib``,  ``views/``
                   ``hlu_FF.lib``
Netlist            ``hlu.v``                        no, built by ``make handoff``
Parasitics         ``hlu.spef``                     no, built by ``make handoff``
Constraints        ``hlu_func.sdc``,                ``views/``
                   ``hlu_shift.sdc``,
                   ``hlu_func_model.sdc``
Seven-layer set-up ``make platform``                 ``views/platform.sha256``
Manifest           ``MANIFEST``                     no, built by ``make handoff``
================== ================================ ===================================

Sign-off's ``rebuilt`` check compares each committed view with the one that
the run built. The HLU integration notes give the pin map, the clocks and
their measured insertion delay and skew, the port budgets, reset and scan,
the register map, the M7 band, the supply ring and feed points, power and
the Vt mix.

Figures
~~~~~~~

All from r13's sign-off run; r13r gave the same.

============================== ========================= ========================================
Target                         Specification             Release 1.0 (r13)
============================== ========================= ========================================
Core clock                     900 MHz at SS             setup +40.9 ps at SS, hold +7.0 ps at FF
Register port clock            250 MHz, asynchronous     included above
Scan shift                     100 MHz                   setup +890 ps at SS, hold +7.0 ps at FF
Port register skew, ``clk``    5% of the period          33.3 ps at SS (limit 55.6 ps)
Throughput                     1.4 keys per cycle        1.654 at window depth 8
Latency without conflicts      10 cycles at most         8
Cells                          about 50,000              62,603 in the final layout
SLVT share                     32% at most               10.74%
Outline                        1.5:1, 48% utilization    die 406.62 x 271.08 um, 48.04% at the
                                                         floorplan
Static IR drop                 3% per rail (21 mV)       17.0 mV VDD (2.43%), 16.9 mV VSS (2.41%)
Power on the workload          no limit                  137.0 mW at TT, macros 128.6 mW
Timing exceptions              each with a reason        19, covering 8,440 of 41,046 endpoints
DRC and LVS                    clean                     pass (230 of 1,148 windows sampled)
============================== ========================= ========================================

Open items
~~~~~~~~~~

``signoff/pending`` is empty and the release run passed, so no sign-off item
is open. Outside sign-off's bars:

- The clock tree step's slew repair chains repeaters in front of a whole
  leaf. The skew stage mends the port registers that this leaves late; the
  tree step itself is unchanged.
- The block has not been timed flat with the chip. Hold inside it is
  +7.0 ps at FF, and flat timing can read hold a few picoseconds worse than
  the block alone, so that margin is small.
- The window's last place is never used. The room rule of the readies keeps
  the window at ``WINDOW_DEPTH`` - 1 keys at most, 7 at depth 8 (HLU design
  plan, Window depth), so one entry's storage and conflict logic serve no
  function. In r13 the place, ``u_window.g_position[7]``, takes at least 623
  cells of the final layout. These are its 100 scan flops (92 stored bits,
  the valid bit and seven conflict bits), its clock gate, the 9 buffers of
  its gated clock, 419 gates and 94 repair and hold buffers. The registers
  were found by instance name, and the gates and buffers as the cells whose
  loads all lie in those registers' inputs or whose inputs all come from
  their outputs, by a script that reads r13's synthesized and final
  netlists. Logic that the place shares with other places is not counted, so
  the figure is a lower bound. In the synthesized netlist the same count is
  561 (101 registers and gates, 460 gates and buffers). The place is not
  removed in this release.

Known limits
~~~~~~~~~~~~

- The macro ``fakeram7_256x256`` has a typical-only timing view and no
  layout. Every arc through a macro is an estimate at SS and FF, DRC and LVS
  take the macros as black boxes from their LEF pins, and the chip's GDS
  merge must supply their layout.
- Each macro's power is its Liberty figure plus the specification's 5.45 mW,
  so about 8 mW, with its clock running every cycle. Power and static IR drop
  rest on that figure. The workload's activity comes from a simulation
  without cell delays, so glitch power is left out.
- The static IR drop is the block's own, from the strap ends that a chip
  supply ring can reach. The chip's drop up to those points comes on top of
  the block's 3% (HLU integration notes, Supply). Dynamic drop and
  electromigration were not analysed; the kit gives no current limits.
- The DRC deck ran on a random sample of the die's windows, and the rules
  that stock blocks of the kit also break were not judged. The kit has no
  LVS deck, so LVS traced metal and vias to the cells' pins and extracted no
  devices, and it has no antenna rules.
- The timing models carry no on-chip variation derates and leave out paths
  inside the block, the crossings between ``clk`` and ``reg_clk``, the
  earliest clock-to-output and the output slew (HLU integration notes,
  Hand-off views). The chip must keep the margins given there, above all for
  hold at its capturing registers.
- The crossings between ``clk`` and ``reg_clk`` were checked for structure,
  not for mean time between failures. Scan was checked by shifting through
  every chain in simulation; no test patterns or fault coverage were made.
- Four mutants survive the mutation check: three change no output, and one
  needs 16.8 million cycles, which ``make bench-counter-top`` runs outside
  the sign-off bench (HLU verification, Mutation check).
