r07: global route at depth 12
=============================

The routing stage's global route did not converge on the depth 12 clock tree
(58,135 cells, 2,281 hold buffers). With a layer adjustment of 0.25 on M2 to
M7 and clock nets allowed on M2 and up, it was still in its extra iterations
after 15 of them and 16 minutes:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             2289272        655172           28.62%             0 /  1 /  4
   M5             2170955        319092           14.70%             0 /  1 /  3
   M7             1209040         18402            1.52%             0 /  0 /  0
   Total         10940578       2670427           24.41%             0 /  2 /  7
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%

Cause
-----

Before the extra iterations the same settings gave 58,980 overflow, almost
all of it horizontal (M2 21,378, M4 28,179, M6 9,365). The congestion report
puts all of it over the inner macro of each group and over the channel beside
it (``r07_gap_overflow.png``, overflow in red and orange, cell density in grey).
About 7,500 cells had been placed in each band gap, the 60 um between the
west and east groups north and south of the strip, at about 55% density. They
include the capture registers of every subtable and 850 hold buffers. Their
read data comes from the channel pins across the inner macros, where M2 and
M4 are blocked and M6, less the 15% that the grid takes, is the only
horizontal layer. The remaining vertical overflow sat where these wires enter
the strip, inside the band, where M7 is reserved and M5 is the only vertical
layer above M3.

The layer adjustment made it worse. The placement estimate uses none, and
routes the same tree with 11,339 overflow before its extra iterations. At
0.25 on every layer, M5 and M7 lost a quarter of their tracks although they
reach no cell pin and were used to 15% and 1.5%.

Fixes
-----

- Placement keeps global placement out of both band gaps with soft
  blockages, except 20 um at the south edge for the register port front
  end. The blockages are removed after global placement.
- Global route keeps a quarter of the tracks on M2 to M4 and a tenth on M5 to
  M7, and routes clock nets on M4 and above, the layers that the tree was
  timed with.
- Timing is repaired at both corners on global-route parasitics, followed by
  an incremental global route. Without it, the first run stopped at the
  timing floors (setup -60.9 ps, hold -30.1 ps on a macro address pin whose
  clock arrived 121 ps after the launching register's).
- The detailed router is called without ``-bottom_routing_layer`` and
  ``-top_routing_layer``, which this OpenROAD rejects (DRT-0509), and takes
  the layers from ``set_routing_layers``.

The clock nets' non-default rules (525 nets at double spacing) were kept,
since none of the overflow was on a clock net. The grid was not changed: it
takes 4.2% of M5 and 15.1% of M6 in the strip, none of the overflow was in
the strip, and the static IR estimate needs those shares. No channel mouth
overflowed, so the mouths got no blockage.

Results
-------

Run a is the given tree with the new routing settings. Run b was rebuilt
from the depth 12 netlist through floorplan, grid, placement with the gap
blockages and scan stitching, and the clock tree (62,227 cells, 6,881 hold
buffers, most of them on the scan shift paths).

================================ ============= ============ ============
Figure                           Old settings  Run a        Run b
================================ ============= ============ ============
Overflow before extra iterations 58,980        ..           ..
Extra iterations to no overflow  over 15 (7)   13           2
Global-route time                16:46         10:17        0:43
Wire length (mm)                 1,698         1,584        1,268
M6 usage                         29.8%         29.0%        15.1%
Setup before repair (ps)         ..            -60.9        -44.3
Hold before repair (ps)          ..            -30.1        +1.7
Setup after repair (ps)          ..            -14.6        -2.0
Hold after repair (ps)           ..            +11.5        +15.0
================================ ============= ============ ============

Setup figures leave out the reset ports (+138 ps and more). Repair at global
route added 53 buffers and 233 hold buffers in run a, and 25 buffers and 208
hold buffers in run b.

Detailed route of run b (``flow/route.tcl``, 8 threads) found access for
10,277 pins in 3 minutes, and its violations then fell as follows. It peaked
at 15.2 GB.

========= =========== ========
Iteration Violations  Time
========= =========== ========
0         39,913      20:06
1         10,358      23:07
========= =========== ========

After the first pass most markers were on M2 (10,689 end-of-line keep-out,
3,270 shorts) and M3 (4,362 corner spacing). The run continued past
iteration 1, and its end is not recorded here.

Not checked here: run b with the blockages removed after global placement
was not placed again. The detailed placer ignores soft blockages, so the
result should be the same. Run b predates the dense M7 straps outside the
band and the scan chains ordered by clock net.
