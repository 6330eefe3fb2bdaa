r11: static IR drop at 3% per rail
==================================

The specification's limit takes each macro at 8 mW in all, which sign-off now
reaches by adding 5.45 mW to the macro's own 2.55 mW of Liberty power. r10's
routed layout read 31.4 mV on ``VDD`` and 34.1 mV on ``VSS`` with 10.6 mW per
macro, about 24 mV and 26 mV at the corrected power, against 21 mV. The worst
drop lay in the band over the four inner macros and the macro-free band
centre, fed sideways over up to 67 um of M6 from the M7 pairs at the band
edges, and ``VSS`` was 2 to 3 mV worse than ``VDD`` everywhere.

Three changes were tried, each reasoned from the drop map and the current
paths and each judged with ``flow/ir_estimate.tcl`` on a placed database. The
feed points and the grid were judged on r10's floorplan and placement, with
the grid rebuilt over the placed cells. The floorplan change was judged on
the same placement with the four inner macros moved.

Estimate
--------

``analyze_power_grid`` attaches every source to the nearest node of the top
layer, whatever layer the source names: a trial point at the west end of an
M6 strap was fed through the M7 strap 0.7 um away. The estimate therefore
writes the grid with ``write_pg_spice`` and ``flow/ir_map.py`` solves it again
with ngspice (KLU), with each sign-off feed point on the nearest node of its
own layer and the strap between them added as a resistor. A point that lies on
none of the net's wires stops the run; a trial file with an M7 point in the
band gave::

   ir_map: VDD feed point M7 (203.000, 0.100) is on none of the net's wires

Each macro draws 8 mW in all, the logic 8.5 mW (r10's workload power, 177.9 mW
less 169.4 mW of macros), spread over the cells by area, with TT leakage.

The deck ties each macro's current node to all of its M4 supply bars at 1 mohm,
so that the macro conducts as an ideal strap. On r10's grid and feed points
this tied model gives 24.3 mV ``VDD`` and 26.3 mV ``VSS``, with r10's pattern of
regions, which is r10's sign-off scaled to the corrected power. It is taken as
the estimate. With each macro's current spread evenly over its bars and the
ties removed, the bound for a macro with no internal grid, the same layout
gives 36.6 mV.

Sign-off's own ``ir`` check was tried on the placed database
(``build/hlu/final.odb``, ``--only ir --out build/signoff/ir-trial-base``) and
did not run, because its power needs extracted routed wires::

   OPEN  ir           0 of 1 items passed, 302 s
           error run: extraction found no routed net

No placed-database figure from sign-off exists for these trials.

Why VSS was worse
-----------------

Both nets had the same straps on every layer but M6, where ``VSS`` had 37
straps against 38 and about 4% fewer V5 cuts. The M6 straps of the two nets
were half a pitch (3.584 um) apart. The first ``VDD`` strap lay 1.9 um from the
south edge and the last 4.2 um from the north edge, the ``VSS`` straps 5.5 um
and 7.8 um, and the last ``VSS`` strap did not fit. Most of each macro's current
leaves M7 through the first M6 straps next to the fed edge, so on ``VSS`` it ran
3.6 um further down 160 M7 straps. The solved voltages show the offset at M7
already: 15.6 mV against 17.0 mV over the south-west macros. This is a grid
fault. The M6 straps now stand in ``VDD`` and ``VSS`` pairs 0.072 um apart, which
gives both nets the same count and the same distance to both fed edges.

r11a: feed points
-----------------

The block's boundary is the only place where the chip can reach the grid. A
chip ring around the block can reach:

- the M7 strap ends on the north and south edges outside the band, as before;
- the M5 strap ends on the north and south edges under the band, from an M6
  ring segment outside the block that passes under the chip's M7 buses;
- the M6 strap ends on the west and east edges, from an M7 ring segment
  outside the block, above the M4 signal pins.

``flow/pdn.tcl`` now carries every M5 strap in the band on to the north and
south die edges (100 stubs of 1.1 to 1.3 um) and extends the M6 straps to the
west and east edges, and ``flow/power_sources.tcl`` lists the end of every
strap that reaches the die edge. The M5 ends do nearly all of the work,
because the four inner macros lie against the north and south edges.

========================== ========== ========== =================================
r10 grid and floorplan     VDD (mV)   VSS (mV)   Worst place
========================== ========== ========== =================================
M7 ends (r10)              24.3       26.3       Band, over the inner macros
M7 and M6 ends             24.1       ..         Band, over the inner macros
M7 and M5 ends             16.0       ..         Strip, band centre
M7, M6 and M5 ends         15.6       16.1       Strip, band centre (182, 133)
Same, spread macro model   33.4       ..         Inner macro, strip side
========================== ========== ========== =================================

r11b: grid in and near the band
-------------------------------

With the new feed points the worst drop moved to the strip in the band centre,
which is fed from the north and south over about 130 um of M5 and sideways
over 40 to 60 um of M6. Doubling the M6 conductance everywhere in the solved
network gained 2.9 mV, tripling M5 in the band 1.7 mV, and tripling the three
M7 pairs at each band edge 1.2 mV. M7 outside the band is already 65% metal,
so its pairs were left as they were. The grid was changed as follows:

- M6: ``VDD`` and ``VSS`` pairs 0.072 um apart at 3.584 um (was 7.168 um, with the
  nets half a pitch apart), 30% of M6;
- M5 in the band: 0.408 um straps at 5.4 um (was 0.12 um), the only vertical
  supply layer there;
- M5 over every macro: 0.408 um (was 0.12 um), which multiplies the V4 and V5
  cuts that carry each macro's current.

========================== ========== ========== =================================
r10 floorplan              VDD (mV)   VSS (mV)   Worst place
========================== ========== ========== =================================
r11a                       15.6       16.1       Strip, band centre
r11b                       9.5        8.8        Strip, band centre (172, 130)
r11b, spread macro model   20.2       ..         Inner macro, strip side
========================== ========== ========== =================================

r11c: inner macros against the band edges
-----------------------------------------

The outline is fixed, and each group fills its third from the die edge, so
the inner macros can move only by changing the channels. Two positions were
tried on r11a's grid, with the inner macros moved in the placed database:

========================================= ========== ========== ====================
Inner macros                              VDD (mV)   VSS (mV)   Band, macro rows
========================================= ========== ========== ====================
Now, 5.4 um inside the band (r11a)        15.6       16.1       14.3 to 14.4
Against the band edges, channel 14.6 um   15.5       16.0       13.6
10 um further in, channel 30 um           16.0       16.2       15.9 to 16.0
========================================= ========== ========== ====================

Moving the inner macros against the band edges lowers the macro rows of the
band by 0.7 mV, and by 2.0 mV with the spread macro model (31.4 mV against
33.4 mV), but leaves the worst drop in the strip unchanged, because the strip
is fed through the band centre and not through the macros. It would take
5.4 um from the inner channel, which carries the wiring of two macros.
The floorplan is therefore unchanged.

r11d: r11a and r11b together
----------------------------

``make place THREADS=4`` on this branch (floorplan unchanged) and the estimate
on its database. ``make power-sources`` wrote the feed points from the same
grid: 320 M7, 150 M6 and 50 M5 points on each net.

.. code-block:: text

   ir_map: VDD worst drop in mV by region
                 west      band      east
   north          7.6       8.1       7.1
   strip          8.8       9.5       7.7
   south          7.4       8.1       6.9
   ir: VDD worst drop 9.53 mV (1.36%), tied macro model, limit 21.0 mV (3% of 0.70 V)
   ir: VSS worst drop 8.82 mV (1.26%), tied macro model, limit 21.0 mV (3% of 0.70 V)

=============================== ============== ============== ==============
Estimate                        r10 grid       r11d           Limit
=============================== ============== ============== ==============
VDD, tied macro model           24.3 mV        9.5 mV         21 mV
VSS, tied macro model           26.3 mV        8.8 mV         21 mV
VDD, spread macro model         36.6 mV        20.2 mV        21 mV
=============================== ============== ============== ==============

The worst drop now lies in the strip at the band centre, on both rails, and
``VSS`` is no longer worse than ``VDD``.

.. image:: r11_ir_before_VDD.png

.. image:: r11_ir_final_VDD.png

.. image:: r11_ir_before_VSS.png

.. image:: r11_ir_final_VSS.png

The maps are drawn by ``flow/ir_picture.py`` from the estimate's voltages on
the M1 rails, the cell pins and the macro bars, every one on one scale from
0 mV (dark blue) to 26.3 mV (red). The first pair is r10's grid with M7 feed
only, the second r11d.

The wider M5 and denser M6 take routing tracks. The congestion estimate at
the end of placement (``global_route -allow_congestion``) still ends without
overflow:

============================== ========================= =========================
Global route after placement   r10 grid (same flow)      r11d
============================== ========================= =========================
M5 resources, usage            2,975,314, 7.88%          2,777,152, 8.75%
M6 resources, usage            2,513,587, 8.80%          2,008,552, 10.44%
Extra iterations to 0 overflow 2                         4
Overflow at the end            0                         0
Placer's overflowed tiles      1.50%                     3.48%
Functional worst slack         +3.0 ps                   +2.3 ps
============================== ========================= =========================

The r10-grid column is a placement from the start of this work with the
same flow and RTL. The placer's routability estimate doubled, so the next
detailed route should be watched in the band. On the r11d database the
floorplan check passed (612 items, 0 failed), and ``signoff run --early``
passed placement, constrained, exceptions and sdc. The estimate ran with the
``ir-estimate`` target's own command on that database, because the comment
above the M6 straps in ``flow/pdn.tcl`` was shortened after the placement
started and make would have placed again. The grid commands are the same.

Not checked
-----------

- Sign-off's ``ir`` check has not run on any of these grids, since it needs a
  routed database. The next full run gives the first sign-off figure.
- No trial grid was routed, so the DRC of the new V4 and V5 arrays under the
  0.408 um M5 straps and of the M5 stubs at the die edge is not known.
- The chip's own drop to the feed points is not included.
- The macro power is the specification's estimate and the logic power is
  spread by area, so every figure here is an estimate.
