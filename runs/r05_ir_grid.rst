r05: static IR drop and the size of the grid
============================================

``flow/ir_estimate.tcl`` was run on the depth 8 placement (die 406.62 um by
271.08 um) with the supply fed only at the north and south ends of the M7
straps, 52 sources per net, each macro at 8 mW and the logic at 40 mW spread
by cell area. The r04 set-up gave a drop larger than the supply. Its cause
was found and fixed, and the grid was then sized by hand estimates and a few
runs of the same script on grids rebuilt over the same placement.

Cause of the r04 figure
-----------------------

``analyze_power_grid`` adds the power given by ``set_pdnsim_inst_power`` to
the power that OpenSTA computes for each instance. The r04 session read the
SS libraries without constraints or activity, so OpenSTA used its default
activity and found 2.97 W, of which 136 mW is each macro's internal power
from the ``fakeram7_256x256`` Liberty view and 0.8 W is the logic. The
current sinks that ``write_pg_spice`` lists summed to 4.4 A against the
0.24 A of the budget, with 0.205 A on each macro ((136 + 8) mW at 0.7 V).
The report's total only sums the set powers, which hid the error.

.. code-block:: text

   Total power      : 1.68e-01 W
   Worstcase IR drop: 1.91e+00 V        (r04 set-up, depth 8)

The script now sets every switching density to zero before the analysis, so
that OpenSTA adds only leakage (2.8 mW at SS), and prints the worst drop of
each region through ``flow/ir_map.py``. ``IR_FEED=m6_edges`` adds sources at
the west and east ends of the M6 straps. The r04 script also counted each
source twice, so its 104 sources per net were 52.

The rest of the set-up was checked and is sound. The sheet resistances are
the kit's (M5 0.46, M6 0.38 and M7 0.40 ohm, V4 and V5 11.8 ohm and V6
8.2 ohm per cut). Every one of the 988 M6 and M7 crossings of each net has
its 7 by 7 via array, the M5 and M6 crossings have their arrays, and the
analysis reports every shape of both nets connected (PSM-0040).

Macro model
-----------

The analysis hangs each macro's current on one node that it ties to all 110
M4 supply bars of the macro through 1 mohm each. Each macro therefore
conducts like an ideal strap over its 84 um height, beside the grid. To
measure this, the netlist from ``write_pg_spice`` was solved again outside
OpenROAD. With the tool's macro node it gives 78.3 mV (the tool 79.8 mV,
the difference being leakage). With each macro's current spread evenly over
its own bar nodes and the tie removed, it gives 163 mV. The macro's
abstract shows no internal grid, so the true figure lies between the two,
and the tool's figure is the lower bound.

Hand estimate
-------------

Each half of the block draws 120 mA from its own edge, and the integral of
that current along the path to the middle of the strip is 7.0 mA·mm per net
(HLU design plan, Budget). The present grid gives each net vertical
straps worth 35.4 um/ohm on M7 (26 straps of 0.544 um) and 19.4 um/ohm on
M5 (75 straps of 0.12 um), so the vertical drop is 7.0 mA·mm / 54.8 um/ohm
= 128 mV. The lateral path on M6 from the band edges adds about 28 mV,
because the inner macro (11.4 mA) and the logic in the band's macro-free
middle (5.2 mW north, 5.8 mW south) are fed over up to 67 um of M6 at 7.6%
cover per net. The sum, 156 mV, agrees with the spread macro model. The
lateral part alone was also solved with every M7 node held at the supply,
which gives 23.3 mV with the tool's macro node and 24.6 mV spread.

Current grid
------------

============================================= ============ ============
Analysis of the present grid                  VDD          VSS
============================================= ============ ============
r04 set-up (OpenSTA power added)              1,910 mV     2,100 mV
Corrected, strap-end feed                     79.8 mV      90.1 mV
Corrected, macro current spread               163 mV       not run
Whole M7 straps as sources (separate solve)   23.3 mV      not run
Strap ends and M6 edges (not the plan)        70.1 mV      not run
============================================= ============ ============

The worst drop lies in the strip just inside the west band edge
(166.2 um, 126.1 um for VDD), and the band's columns are 10 to 15 mV worse
than the outer thirds in every row. VSS is about 10 mV worse than VDD.

Grid size
---------

The vertical drop is 7.0 mA·mm divided by the vertical conductance per net,
so 21 mV needs 333 um/ohm per net before any lateral drop. M7 over the two
outer thirds can give each net at most 338 um/ohm, and M5 over the whole
width another 438 um/ohm for each half of its area. The band's lateral drop
is about 4.2 mV divided by the M6 cover of both nets together, so it needs
more than 40% of M6 in and near the band to stay under 10 mV. Three grids
were built over the same placement with the plan's pdngen script and its
settings changed as listed.

===== ============================ =========================== ============================ ======== ========
Grid  M7 outside the band          M6                          M5                           VDD      VDD
                                                                                            (tool)   (spread)
===== ============================ =========================== ============================ ======== ========
Now   0.544 at 10.88 um, 10%       0.544 at 7.168 um, 15%      0.12 at 5.4 um, 4.4%         79.8 mV  163 mV
T3    0.544 at 1.664 um, 65%       0.544 at 7.168 um, 15%      0.12 at 5.4 um, 4.4%         44.4 mV  not run
T2    0.544 at 1.664 um, 65%       0.544 at 3.584 um, 30%      0.504 at 5.4 um, 19%         28.1 mV  not run
T1    0.544 at 1.664 um, 65%       0.544 at 1.664 um, 65%      0.504 at 2.7 um, 37%         17.2 mV  27.9 mV
===== ============================ =========================== ============================ ======== ========

Widths and pitches are per net pair, and each share is the metal of both
nets over the layer's area (over the outer thirds for M7). Global route at
depth 8 uses M5 4.8%, M6 24.2% and M7 0.4%. T1 with the M6 edges fed as
well gives 16.3 mV.

.. code-block:: text

   ir: VDD worst drop 17.20 mV from 320 sources (m7_ends), limit 21.0 mV (3% of 0.70 V)
                 west      band      east
   north         11.3      15.7      10.5
   strip         15.6      17.2      12.1
   south         12.0      16.5      10.7

Only T1 meets the limit, and only with the tool's macro node. With the macro
current spread it gives 27.9 mV. It takes two thirds of M6 over the whole
width, where the crossbar already uses a quarter, and 37% of M5, and
pdngen dropped 200 of its M5 to M6 via arrays at the macro edges
(PDN-0195). T1 is not buildable as it stands. No grid that leaves M6 to the
crossbar meets 21 mV with the feed at the strap ends, because the band's
lateral drop alone is 23 to 25 mV with today's M6, and the vertical drop
needs nearly all of M7 and half of M5 at once. The specification also
shares the limit with the chip's own drop to the strap ends, so the block's
part is smaller than 21 mV. The M6 edge feed gains 1 to 10 mV and does not
change this conclusion.

M7 outside the band carries almost no signals, so the dense M7 of T3 costs
no routing. It brings the outer thirds to 24 to 36 mV and leaves the band
at 44 mV, and it is proposed as the first change to the grid. The rest needs a decision on the feed or the
floorplan: the band's middle and its inner macros must get supply from
somewhere other than 67 um of M6.

Not checked
-----------

- VSS was analyzed only for the present grid, and the spread macro model was
  solved only for VDD.
- No trial grid was routed. Their routing cost is the share of tracks
  above, against the global route of r03.
- ``write_pg_spice`` stops with ``map::at`` when an instance has no set
  power, so the separate solve needed a set power (zero for taps) on every
  instance.
- The sign-off ``ir`` check was not run, since no routed database exists.
  The ``[power] sources`` of the sign-off configuration belong to a
  408.24 um by 272.16 um outline and miss the straps of this one (VDD
  straps at x = 2.896 um onwards against sources at 3.408 um onwards).
- The macro power is the specification's estimate, and the logic power is
  spread by area without activity, so every figure here is an estimate.
