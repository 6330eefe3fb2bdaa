r02: first placement at depth 12
================================

The first pass through floorplan, power grid and placement used the netlist
of r01 before the one-hot selects, on 8 threads. Placement took 13 minutes and
1.7 GB.

.. code-block:: text

   wns max -330.6
   tns max -778941.9
   measure: core 408.132 x 271.350 um, 110746.6 um2
   measure: cells 63922 (9296.7 um2), macros 16 (44688.0 um2), taps and end caps 10706 (312.2 um2)
   measure: utilization 48.75% (cells and macros), 49.03% with taps and end caps
   measure: SLVT 6367 of 63922 cells, 9.96%

About 7,000 of the violating endpoints started at ``scan_en`` and
``scan_mode``. The implementation constraints leave both free, so that shift
paths get hold repair, and they were given the functional 1.111 ns period.
``scan_en`` reaches every scan flop's SE pin, about 8,400, through a buffer
tree, and setup repair spent its effort there. Both controls are held at 0
in functional operation, and sign-off times them in the shift mode at 10 ns.
The flow constraints now leave their setup to the shift mode and keep their
hold. The functional paths alone met timing in this run.

A repair buffer left over a back-to-back macro pair stopped the first
detailed placement (DPL-0036). Legalization now may move a cell up to 80 um
by 50 um.

The picture is ``r02_place_depth12.png`` (the run after the one-hot selects,
with the same floorplan).

.. image:: r02_place_depth12.png
