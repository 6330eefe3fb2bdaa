t1: the release 2.0 clock tree
==============================

The ``clk`` tree of release 1.0 came from the flow's tree builder, with
the macro clock pins hung on it afterwards and its slew mended by repeaters.
At SS on r14's final layout its flops had a mean insertion of 410.9 ps and a
spread of 93.0 ps (104.8 ps with the macros), over 11 to 15 stages from the
pin:

::

   levels 11: 604    levels 12: 2768    levels 13: 2017    levels 14: 2131    levels 15: 393

Most flops (7,103 of 7,913) sit behind one of 246 clock gates, which the
builder balanced as sinks, so a gated flop arrived a gate delay and a
sub-tree later than the gate itself. The median gate drove 10 flops, and 53
gates drove flops more than 40 um apart, up to 302 flops over 100 um for
the capture gates.

t1 is the series of tree-stage runs that built ``flow/clock_tree.tcl`` in
its place. Each ran ``flow/cts.tcl`` to the tree database
(``CTS_TREE_ONLY=1``) and measured the arrivals at SS on placement
estimates. The first five used r14's placed database (release 1.0 netlist),
the rest the placement of main at commit 0643171 (t1f to t1i), at 5f04192
with the spare cells (t1j, t1k), or r15's placement (t1l to t1n). Figures are over the clock pins of
the ``clk`` flops unless a row says otherwise.

===== ============================================== ======== ============= =============
Run   Change                                         Mean     Earliest to   Macros from
                                                     (ps)     latest (ps)   the mean (ps)
===== ============================================== ======== ============= =============
t1a   Trunk, spine and four sub-taps per tap region  413.2    318 to 489    (counted)
      by place, LVT, plain registers behind a
      branch and a leaf buffer
t1b   Sub-taps over groups of at most 12 gates and   399.8    326 to 436    (counted)
      leaf buffers; macros from the half nets
t1c   SLVT trunk, spine and sub-taps                 335.3    270 to 373    (counted)
t1d   Tap buffers by load, at most six sub-taps      311.5    261 to 335    ..
      each
t1e   Sizing rounds against the mean, groups of      317.0    282 to 352    ..
      fewer than four joined to a neighbour
t1f   2.0 placement; legalized before sizing         315.3    282 to 334    -6 to +28
t1g   Macros from the half nets                      327.4    297 to 351    -64 to -48
t1h   A macro buffer beside each half buffer         308.7    281 to 331    -45 to -28
t1i   Slew first in the sizing rounds, groups of     303.4    281 to 322    -40 to -23
      at most 16
t1j   Spare cells placed (94 more clk flops)         303.7    260 to 333    -40 to -23
t1k   A delay buffer in front of the weakest         304.3    278 to 333    -41 to -24
      early drivers; gates up to ICGx8DC
t1l   r15's placement; the front end's own taps      307.9    275 to 329    -44 to -27
t1m   Two delay buffers at most; a sub-tap's own     308.0    277 to 329    -44 to -27
      output slew bounds its weakening
t1n   Sub-taps judged at their own output            307.8    277 to 329    -44 to -27
===== ============================================== ======== ============= =============

In t1a the sub-taps of the middle of the strip drove up to 30 gates each and
took 30 to 100 ps, and the branch buffers of the plain registers spanned
whole sub-regions. Grouping the gates and leaf buffers by place (t1b) fixed
the loads, but every stage still cost 35 to 45 ps at SS, and the trunk alone
took 111 ps to the middle of the strip. SLVT buffers for the trunk, spine
and sub-taps (about 170 cells) took 65 ps off the mean (t1c). The logic is
not spread evenly along the strip: the tap regions held 0 to 32 sub-taps,
and the taps' outputs ranged from 208 to 251 ps. Several tap buffers at one
tap point, each with at most six sub-taps (t1d), brought them within 27 ps.

The sizing rounds of t1e to t1h weakened early drivers without regard to
slew. On t1h's tree the clock report at TT failed on 937 sink pins, where
60 ps is allowed (the worst of twelve sampled read 90.6 ps). At SS those pins read about 1.5 times their TT
slew, so the rounds now strengthen any driver whose pins see more than
75 ps at SS, never weaken one over 55 ps, and end with a round that mends
slew alone (t1i). The macros first hung on the quarter nets (t1f) and
arrived after the registers. Fed from a buffer of their own beside each half
buffer (t1h), they arrive 23 to 45 ps ahead of the mean, inside the window of
20 to 80 ps, without loading the registers' half nets as in t1g.

With the spare cells (t1j) the spare flops formed groups of one or two with
a BUFx2 leaf, 44 ps ahead of the mean, and the spread rose to 73.1 ps. A
BUFx2 in front of a driver that is early at its weakest size (t1k) brought
it back to 54.4 ps. The latest flop in t1k is the core reset synchronizer's
second stage at the south edge (28.2 ps after the mean), whose sub-tap is
fed over 125 um from its tap.

Clock report on the tree stage
------------------------------

``make clock-report`` on t1k's tree database, placement estimates:

::

   clock_report: slow clk 8026 flops, insertion mean 304.3 ps, earliest 278.2 ps, latest 332.6 ps,
     spread 54.4 ps, 16 macros -40.7 to -23.6 ps from the mean, 8842 sinks, worst sink slew 75.0 ps
   clock_report: slow clk 202 port registers, furthest 28.2 ps from the mean at u_core_reset.second_stage_reg/CLK
   clock_report: slow passes
   clock_report: typical clk 8026 flops, insertion mean 244.9 ps, earliest 222.7 ps, latest 275.4 ps,
     spread 52.7 ps, 16 macros -28.9 to -12.3 ps from the mean, 8842 sinks, worst sink slew 50.5 ps
   clock_report: typical passes

Repair after the tree
---------------------

``make cts`` and ``make groute`` ran in full on the tree of t1i (placement
of 0643171, no spares) and of t1j (with spares, commit 5f04192). Both
global routes ended without overflow.

=============================== =========== =========== ==============
Figure                          r14 (1.0)   t1i         t1j (spares)
=============================== =========== =========== ==============
Setup after the tree, before    ..          -99.1 ps    -100.1 ps
repair
Setup after repair              +32.9 ps    +2.9 ps     +6.3 ps
Hold after repair               +15.0 ps    +15.0 ps    +14.9 ps
Hold buffers at the tree        2,370       1,753       1,867
Cells after the tree            62,437      61,073      62,713
Setup after global route        +0.7 ps     +2.1 ps     ..
Hold buffers at global route    85          50          ..
=============================== =========== =========== ==============

The tree costs setup before repair because the split gates move their
clocks away from the enables that reach them, and the spread of the leaves
lies between registers that talk to each other. Repair mends it, but the
margin after the tree is smaller than release 1.0's. A route of t1i's
database was started and stopped after the spare cells landed, so the tree
has not yet been measured on routed parasitics here.

After r15
---------

r15 routed t1l's tree and read a spread of 64.3 ps on its final layout
(``runs/r15_trial.rst``). Against r15's routed arrivals, global-route
parasitics place each gate group within 3.5 ps (rms), and placement
estimates within 7.0 ps, so the later trees were also measured on
global-route parasitics of their tree database. t1l's own tree read
55.3 ps there. t1n, which sizes each sub-tap by the arrival at its gates'
and leaf buffers' clock pins instead of by its registers' mean, read
46.0 ps, with the same 52.1 ps as t1m on placement estimates. t1n has not
been routed.
