Run m2: mapping and route trials of metal-only ECO 2
====================================================

Run m2 is a set of trials of the ECO lane's cut, spare assignment and route
on r16's final database of release 2.0, made to find why run m1 missed setup
at SS by 271 ps, and what it takes to meet it and route. Every trial ran the
lane's scripts of the day by hand in a scratch folder, at 4 or 5 threads, on
the patched synthesis of ``eco/2``. r17 later rebuilt r16's final database
from a clean checkout; its final netlist and DEF are byte for byte r16's
(same checksums), so these figures hold for r17's database too.

Slack here, unless a line says it was routed, is an estimate: OpenSTA at SS
with placement parasitics (``estimate_parasitics -placement``, the platform's
wire values) on the whole mapped database, by the script that became
``flow/meco/criticality.tcl``. On r16's own database that estimate gives a
worst slack of +38.9 ps (sign-off's extracted figure is +17.5 ps), +335.0 ps
at ``counter_low_read`` and +114.1 ps at ``seed_read[3][1]``. It is kinder
than extraction to long new wires: m1's mapping estimated -73.7 ps and routed
at -271.0 ps.

Why m1 missed
-------------

m1's worst path ran from ``command_address[2]`` through the frozen address
decode (``_86441_``, ``_86447_`` near x = 112 um) to the spares of the OR term
at ``counter_low_read``'s D pins. Against r16 the path lost 595 ps:

- the cone cutter took, of all frozen nets with the function it needed, the
  first by name. That was a decode net driven by an x1 inverter and an AND3
  50 um from the counters, and each took one more load at the end of a long
  wire (slews of 368 and 350 ps). A buffered copy of the same net, driven by
  a BUFx3 at the counters (``net10937``), was not considered;
- the OR term was mapped last, after the peak's cones had taken half of each
  group beside the counters, so its NOR2 and inverter came from groups g09
  and g27, 40 um away.

Cut
---

================================================ ========== ========== =================
Cut                                              Cone nets  Boundaries Of them frozen nets
================================================ ========== ========== =================
m1: first frozen net of each function            124        75         52
Nearest net of each function, within 30 um       130        76         51
Also arriving by 600 ps at SS                    155        83         52
================================================ ========== ========== =================

The last cut keeps the comparator of the peak off the frozen occupancy
update logic, whose nets arrive at about 820 ps at SS: 28,460 frozen gate
nets arrive later than 600 ps or are not timed and are no boundaries, so the
cone goes back to the occupancy registers. It became the lane's cut.

Assignment
----------

Estimated worst slack at the new peak flops (``spare_g*_sdfh_*``) and at
``counter_low_read``, in ps; share is the part of each spare group that the
assignment may take:

================================================================ ========= ===================
Trial (cut of 30 um and 600 ps unless named)                     Peak      counter_low_read
================================================================ ========= ===================
m1's cut, share 0.5, boundaries from buffered copies             -156.5    +220.6
30 um cut only, share 0.5                                        -494.0    +275.0
Share 1.0, one pass, at most 5 loads a net, 1 on a frozen cell   +108.6    +276.6
Share 1.0, one pass, at most 3 loads, 2 on a frozen cell         +226.5    +290.9
Share 0.75, one pass                                             +33.9     +269.4
Share 0.6, one pass                                              -481.1    +269.1
Share 0.7, ordered by the slack of the share-1.0 pass            +204.0    +292.3
Share 0.6, ordered by the slack of the share-1.0 pass            +102.1    +260.7
Share 0.5, at most 4 loads: passes 2 to 6 of the lane            -467.0,   ..
                                                                 -175.1,
                                                                 -105.3,
                                                                 +90.9,
                                                                 +112.6
================================================================ ========= ===================

The last row gives the worst slack of all mapped cells for each pass of
``make meco-map`` as it now runs, the same in the trial checkout on r16's
database and in r17 (``build/feco/2/layout/hlu/logs``), where a seventh pass
repeated the sixth. A single
greedy pass swings by hundreds of ps with the share, since cells placed after
the near spares run out go to groups 25 to 45 um away, where each hop costs
100 to 250 ps on an x1 spare. Ordering the cells by their slack in a pass
that may take every spare, then by the least slack that each has had in any
pass so far, settles in five or six passes. With boundaries taken from
buffered copies (and a register's own x1 output avoided), ``seed_read``'s
frozen path keeps r16's +114.1 ps in every such trial.

Route
-----

Violations after each detailed-route iteration of the first round (16
iterations, the changed nets only, every other net held):

=========================================== ====== ====== =========================================
Trial                                       Nets   Layers Violations by iteration
=========================================== ====== ====== =========================================
m1                                          343    M2-M5  3,438, 1,113, 964, 476, 271, 133, 72, ...,
                                                          15
Share 0.6, every tie net routed again       440    M2-M5  5,109, 2,015, 1,708, 1,378, 1,234, 1,080,
                                                          908, 819, 759, 739, 612, 419, 399, 335,
                                                          303, 281, 259
Share 0.7, nets that only lose pins         418    M2-M5  5,788, 3,412, 3,091, 2,732 (stopped)
trimmed
Share 0.7, the same, M6 opened too          417    M2-M6  4,340, 1,356, 1,114, 690, 499, 369, 322,
                                                          278, 265, 259, 211, 203, 194, 192, 191,
                                                          190, 179
Share 0.5, at most 4 loads (pass 3)         376    M2-M5  5,362, 2,344, 1,962, 1,502, 1,296, 1,107,
                                                          959, 904, 870 (stopped)
=========================================== ====== ====== =========================================

Of the 259 violations of the share-0.6 trial, 240 lie in the 20 by 10 um
around x = 170 to 190 um, y = 100 to 110 um, where groups g02 to g05 stand
among the counter logic: 93 shorts, 74 end-of-line keep-outs, 38 corner and
28 metal spacings, 136 of them on M2, 58 on M3 and 55 on M4. Tie nets routed
again whole (35 of them, with 21 to 65 pins each) were not the cause: the
trial that kept them, less the cuts onto the pins they lost, converged no
better at a higher share. Opening M6 as well did not clear the spot either.
The spare groups beside the counters hold enough cells for the change
(360 gates, 24 flops), but not the routing room to connect much more than
half of them among the frozen wires: in r16's final database that window
holds 286 spare cells and 839 other cells, 147 of its 200 um2 (73.5%)
against 48% over the core.

What the lane took from the trials
----------------------------------

- ``meco-arrivals`` and the cut of 30 um and 600 ps (above).
- Boundaries taken from the nearest buffered copy of their net.
- A net drives at most four loads; a mapped gate is copied rather than
  buffered, and a frozen gate or register takes at most two new loads.
- The assignment in passes ordered by slack, at half of each group.
- Inputs of the other level and of swept logic take a constant from a free
  spare nearby, so that no tie net gains a pin, and a net that only loses
  pins keeps its wiring less what lands on those pins, after a shape by shape
  check that it still joins its other pins (``make meco-trim-fails`` shows
  the check finding a net cut off from its driver).
- Later route rounds route afresh, with the nets that a violation names,
  every routed net with a pin within 1.5 um of a violation.

The lane after r17
------------------

r17's ECO layout failed sign-off's ``frozen`` check on V5 and M6: the
mapping had loaded ``command_address[3]``'s output, a register boundary
whose net is wired on M6, and the route of that net on M2 to M5 removed a
VIA56 (run record r17). From commit 80e03be no net wired above the ECO's
layers serves as a boundary, the boundary's own net included. Run again in
the trial checkout on r16's database (``make meco-map ECO=eco/2
THREADS=4``), the mapping takes that boundary from a buffered copy 60 um
away (``net13933``), and its passes give -70.2, -50.9, -120.5, +38.7,
+94.4, +109.5 and +109.5 ps after a first pass of +67.3 ps; the eighth pass
is the last allowed. It takes 310 spares (16 flops, 283 gates, 11
constants) and changes the pins of 418 nets, 3 of them removed; of the 40
nets that only lose pins, 36 keep their wiring.

The new mapping was then routed there for one round (``make meco-final
ECO=eco/2 THREADS=8 MECO_ROUTE_ROUNDS=1``): 379 nets, violations by
iteration 5,643, 2,504, 2,035, 1,560, 1,345, 1,195, 1,123, 1,060, 956,
935, 779, 637, 543, 509, 470, 456 and 451 at the end. ``flow/meco/final.tcl``
on the result gives setup at SS of -96.4 ps (TNS -720.7 ps) and hold at FF
of +13.0 ps; the worst path runs from ``command_address[2]`` to
``counter_low_read[3]`` through a NAND2 spare driving 40.6 fF and two hops
to groups g27 and g19. Sign-off on that layout (``--only frozen,goals``):
``frozen`` passes 10 of 10 (base layers, ports, pins, pin order, outline,
clock tree, and no change on V5, V6, M6 or M7), and the goals pass for
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
(0 each) and ``nets_rerouted`` (418, at most 418); the goals on bench and
die figures had no figures in that partial run.

