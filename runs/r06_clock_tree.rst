r06: clock tree at depth 8
==========================

The depth 8 design was rebuilt from a clean checkout through placement with
scan stitching and the clock tree (``make cts``, 6 threads). Placement
stitched 7,976 flops into eight chains and met the functional paths with
+5.9 ps. The tree uses LVT buffers, hangs the macro clock pins on the
register tree, and is followed by setup and hold repair with the SS and FF
corners loaded and the implementation constraints read again.

.. code-block:: text

   worst slack max -20.0
   worst slack min 14.9
   tns max -242.0
   measure: cells 60532 (9131.6 um2), macros 16 (44688.0 um2), taps and end caps 10616 (309.6 um2)
   measure: SLVT 5164 of 60532 cells, 8.53%
   clock_report: slow clk insertion 411.9 to 507.5 ps, mean 454.3 ps, 7936 sinks, spread 95.6 ps
   clock_report: fast clk insertion 264.8 to 338.7 ps, mean 290.8 ps, 7936 sinks, spread 74.0 ps
   clock_report: slow slew at 13615 clock-tree pins, worst 147.1 ps at clkbuf_macro_mouth_7/A, 0 over 320 ps

Setup is 20 ps short after repair, inside the 55 ps that placement was
allowed, and hold is met with a 15 ps margin at both corners. The paths from
the reset pins, which lost the whole insertion delay in the first tree at
depth 12 (+168 ps at placement to -262 ps), now have +84 ps, because their
delay is given against the ideal clock edge.

Hold repair inserted 8,256 buffers, which took the cell count from 50,639 to
60,532. Sorted by what they drive:

=================================== ==========
Sink of the hold buffer             Buffers
=================================== ==========
Scan flop SI                        4,050
Another hold buffer (chained)       3,061
Other cells                         1,031
Flop D                              299
Macro write data (wd_in)            207
Scan enable                         13
=================================== ==========

Most of them serve the shift paths from one flop's QN to the next flop's SI,
which see the skew between clock-gate branches because each chain was ordered
by location alone. The write data got buffers because its hold was checked at
the launch edge. The write-data hold is now checked one edge before launch,
as the assertion in ``hlu_subtable`` allows, and the chains are to be ordered
by clock leaf. Neither fix has been run yet.

Not checked here: the clock-pin slew at the typical corner against the
sign-off limit of 60 ps, and the port registers' arrivals against their mean.
