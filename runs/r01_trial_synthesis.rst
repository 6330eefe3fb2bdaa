r01: first synthesis
====================

The first synthesis of the full RTL at ``WINDOW_DEPTH`` 12 (``make synth``,
SS corner, LVT first with SLVT allowed) took 74 s and 0.79 GB. Its cell report
(``flow/report_cells.py``):

.. code-block:: text

   standard cells                    62947
   buffers                           5149
   logic cells (no buffers or ties)  57796
   flops                             8386
   clock gates                       255
   macros                            16
   standard-cell area (um2)          8082
   SLVT cells                        (16.2%)

OpenSTA on the netlist with ``constraints/func.sdc`` and ideal clocks gave a
worst setup slack of +177.8 ps. The count was 26% above the plan's 50,000 for
the finished block before any repair, clock tree or hold buffers. The window
alone was 11,000 to 14,000 cells against the plan's 6,000.

The read crossbar, the write-data selection, the reorder buffer read and the
window load were rewritten as one-hot AND-OR selects. The same synthesis then
gave 49,937 cells (7,279 um2) with 8,390 flops and 252 clock gates, which is
the netlist that r03 placed at depth 12.

Not checked here: timing with wires, and the scan flops, which are added at
the floorplan.
