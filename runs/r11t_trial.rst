r11t: trial of the closure flow, routed and signed off
======================================================

r11t is a full trial of the closure changes before the clean run r11. It was
built by make from synthesis to detailed route at 8 threads, with the flop
mapping of commit f3eb87c and the flow of commit da143cc, on the r10 power
grid. Two commits landed while it routed: synthesis without FSM recoding
(57ded76) and the new grid and feed points (0c7f238). Since either would have
made make start again from synthesis, the ECO, final, GDS and sign-off steps
of this trial were started by hand with the stage scripts (``flow/eco.sh``,
``flow/final.tcl``, ``flow/gds.py``), at 8 threads, and sign-off ran with the
r10 feed points, which belong to this grid. r11 is the run that counts.

.. image:: r11t_final.png

Stage table
-----------

Slack in ps at SS from the flow's own timing (placement estimates, then
global-route parasitics, then OpenRCX after the ECO). Run times are from the
shell, since the stamp started to record them after this build began.

========= ======= ========== ======== ========= ====== ========== ====== =================
Stage     Minutes Setup (ps) TNS (ps) Hold (ps) Cells  Area (um2) SLVT   Other
========= ======= ========== ======== ========= ====== ========== ====== =================
synth     1       ..         ..       ..        52,229 6,995.1    15.0%
floorplan 2       ..         ..       ..        ..     ..         ..     utilization 48.05%
place     7       +2.5       0        ..        58,678 8,653.6    10.74% 275 port buffers
cts       4       -0.7       -1.0     +14.9     62,304 9,223.8    10.19% 2,001 hold buffers
groute    7       +0.3       ..       +15.0     ..     ..         ..     no overflow
route     104     ..         ..       ..        ..     ..         ..     0 violations
eco       68      +10.0      ..       +5.0      ..     ..         ..     40 swaps, 1 buffer
final     1       +10.3      0        +4.8      62,560 9,257.4    10.25%
========= ======= ========== ======== ========= ====== ========== ====== =================

The ECO's 68 minutes are almost all its route. Two attempts stopped with
DRT-1231 on registers that the ECO had not touched
(``u_regport.g_seed[148].row_value[1]_reg/SE``, then
``g_subtable[2].u_subtable.g_bank[0].u_sram.write_data[148]_reg/SE``), and
the third routed to 0 violations after their nets were cleared.

What the ECO still had to do
----------------------------

The main flow now buffers every port at placement, repairs slew with a
margin and a wire-length limit at placement and again on global-route
parasitics, times the write data into the macros with shift mode's hold in
the repair after the tree, and splits far clock pins at the tree. The ECO on
the routed database found:

::

   eco: routed worst slack setup -4.3 ps, hold -0.6 ps, 0 slew violations
   eco: setup round 1, 14 endpoints under 5.0 ps, 40 cells to SLVT
   eco: 0 port buffers
   eco: 0 slew buffers on 0 nets
   eco: 0 clock slew buffers
   eco: after the changes worst slack setup 10.0 ps, hold 5.0 ps, 0 slew violations (changed nets without parasitics)
   eco: 1 cells added or resized

================================ ========== ===========
ECO change                       r10        r11t
================================ ========== ===========
LVT to SLVT swaps                101        40
Port buffers                     49         0
Slew buffers                     41         0
Clock-pin buffers                2          0
Hold buffers                     109        1
Nets routed again                353        2
================================ ========== ===========

Worst paths
-----------

The worst setup path at SS on the final database runs from the window's
position 0 through the shift logic to position 2
(``u_window.g_position[0].stored[56]_reg`` to
``u_window.g_position[2].stored[51]_reg``), +10.3 ps in the flow's timing.
The one-cycle grant that was r09's worst path (``inject_active_reg`` to
``u_window.conflict[22]_reg`` here) has +31.2 ps. Its structure is the one
of r09: 26 cells, 15 of them SLVT, chosen by synthesis and by the repair
after placement and the tree, none by the ECO. It therefore meets by cell
choice, not by a change of structure.

Timing exceptions
-----------------

``flow/exception_report.tcl`` (step ``exceptions`` of ``make signoff``)
takes each exception off again in the timer and counts the endpoints of its
own paths on the final database at SS.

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

In functional mode 16 exceptions cover 4,171 of 20,546 endpoints that the
timer reaches. The 4,096 write-data endpoints are the 16 macros' 256
``wd_in`` pins each, and the crossing counts are the widths of the held
address, data and write flag (21) and of the read data (32). In shift mode
the eight crossing exceptions apply and cover 2 endpoints, since the
command and read-data captures take SI there. Sign-off counts exceptions and
endpoints its own way over both modes (r10: 19 and 8,440 of 41,074).

Two limits of this count were found while writing it. OpenSTA passes no
clock edge through a clock gate whose SE is held at 1, so in shift mode only
the 2,121 endpoints behind ungated clocks are reached here (sign-off times
the rest). And OpenSTA does not time through the clear arc of a flop by
default, so the reset bounds reach only the two clear pins of each
synchronizer: the readies and output valids, which the synchronizer's output
clears (design review finding 3), are not timed from the reset pin here.
The reset runs of the testbench cover them functionally.

Sign-off
--------

``signoff run`` on the trial database, with r10's feed points (a copy of the
configuration that names them), in both modes at SS, TT and FF. The lines
as the run printed them, and the worst slacks read from its reports:

::

   PASS  equiv        6 of 6 items passed, 154 s
   PASS  bench        13 of 13 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 446 s
   PASS  mutants      2 of 2 items passed, 628 s
   OPEN  rtl          5 of 6 items passed, 642 s
   PASS  gatesim      18 of 18 items passed, 708 s
   FAIL  crossings    2 of 5 items passed, 1843 s
   PASS  electrical   13 of 13 items passed, 2170 s
   PASS  slack        39 of 39 items passed, 2173 s
   PASS  power        4 of 4 items passed, 2634 s
   PASS  clocks       16 of 16 items passed, 3075 s
   PASS  exceptions   3 of 3 items passed, 3075 s
   PASS  lvs          7 of 7 items passed, 3622 s
   PASS  drc          3 of 3 items passed, 3720 s
   OPEN  ir           0 of 2 items passed, 4042 s
           fail drop/VDD: 3.5244 % (at most 3), 24.7 mV at clkbuf_4_10__f_clk_regs (177.12, 74.25)
           fail drop/VSS: 3.7467 % (at most 3), 26.2 mV at clkbuf_4_10__f_clk_regs (177.12, 73.98)

============ ========== ========== ========== ==========
Mode         Setup SS   Hold SS    Setup FF   Hold FF
============ ========== ========== ========== ==========
func         +18.4 ps   +25.5 ps   +192 ps    +5.3 ps
shift        +907 ps    +25.5 ps   +997 ps    +5.3 ps
============ ========== ========== ========== ==========

- ``rtl``: 6,281 more registers are paired than in r10. What is left is
  ``u_update``, whose state and outcome registers FSM recoding renamed
  (37 registers, ``u_update.outcome_q[0]`` without a partner). Commit
  57ded76 turns the recoding off.
- ``crossings``: the entries named the register port's registers by their
  output nets, which no longer carry the registers' names now that each
  flop's inverter drives the wire. With the flops' instance names (commit
  4c2b0f8) the check passes on this database: ``PASS crossings 5 of 5 items
  passed, 174 s`` (``--only crossings``).
- ``ir``: this is the old grid at the corrected macro power. The estimate of
  ``runs/r11_ir_attempts.rst`` gave 24.3 mV and 26.3 mV for it, within
  0.6 mV of sign-off.
- ``power``: the macros' own Liberty power is 2.574 to 2.588 mW each in
  ``power/instances.tsv``, so with the 5.45 mW that sign-off adds each macro
  is taken at 8.02 to 8.04 mW, at least the specification's 8.0 mW.
- The verdict was ``SIGNOFF FAIL hlu (not signed off): 25 passed; failed:
  crossings, faults, record; open: rtl, ir``, with ``goals`` passing (the
  die-area goal among them) and the total power at 137.17 mW. ``faults``
  could not run its four hand-off faults, since the trial built no hand-off
  views ("the command fails without the fault"), and ``record`` compares
  with r10's figures (power 177.87 mW at the old macro power, cell area
  8,891 um2, 46,607 synthesized cells), which r11 records again.

What this trial did not cover
-----------------------------

- The ``rtl`` check ran on a netlist that still had FSM recoding; 57ded76
  removes it, and the check passes on the synthesized netlist of that commit
  (6 of 6 items, 77 s), not yet on a layout.
- The new grid and feed points are not in this layout, so its ``ir`` figure
  is the old grid's. The new grid was placed, globally routed (setup +0.3 ps,
  hold +15.0 ps, no overflow) and detailed-routed apart in a build folder of
  its own from commit 0c7f238 at 6 threads; its router was at 70 violations
  after nine iterations when this record was written (r11t had 124 after
  six), and it has not been through sign-off.
- The run was not from a clean checkout, and its last steps were started by
  hand.
