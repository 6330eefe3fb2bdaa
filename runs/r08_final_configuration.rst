r08: depth 8 from a clean checkout to detailed routing
======================================================

The whole flow was run from a clean checkout (``make gds``, 8 threads) with
every change of this round: window depth 8, the flow constraints that leave
scan-control setup to the shift mode, the write-data hold one edge before
launch, scan chains ordered by clock leaf, dense M7 straps outside the band
(r05), logic kept out of the band gaps in global placement, and the
global-route settings and repair of r07.

=========================== ========= ========== ========== =========== ========
Stage                       WNS (ps)  Hold (ps)  Cells      Area (um2)  SLVT
=========================== ========= ========== ========== =========== ========
Placement                   +2.9      ..         50,741     8,249       10.05%
Clock tree and repair       -18.5     +14.9      54,631     8,841       9.46%
Global route and repair     +0.6      +15.0      54,784     ..          ..
=========================== ========= ========== ========== =========== ========

Placement slack is that of the functional paths. The clock tree added 2,259
hold buffers, against 8,256 in r06, because consecutive scan flops now share
a clock leaf and the write data needs no hold buffers.

Global route needed two extra iterations and ended with no overflow:

.. code-block:: text

   M2             1771297        365170           20.62%             0 /  0 /  0
   M3             2258627        533146           23.60%             0 /  0 /  0
   M4             1740215        404994           23.27%             0 /  0 /  0
   M5             2474915        321413           12.99%             0 /  0 /  0
   M6             2195894        332716           15.15%             0 /  0 /  0
   M7              467838         25147            5.38%             0 /  0 /  0
   Total         10908786       1982586           18.17%             0 /  0 /  0
   route: global-route worst slack setup 0.6 ps (reset ports 82.6 ps), hold 15.0 ps
   route: 0 antenna violations at global route

The dense M7 straps leave 19% of M7's tracks outside the band, of which
routing used 5.4%.

Detailed routing is converging but had not finished when this record was
written:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36709.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 10517.     (iteration 1)

The depth 12 run of r07 had 39,913 and 10,358 after the same iterations.
This run therefore has no DRC count, no final database, no GDS and no
sign-off run yet.

.. image:: r08_place_depth8.png
