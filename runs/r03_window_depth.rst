r03: window depth
=================

The specification sets ``WINDOW_DEPTH`` within 8 to 16 to bring the placed
cell count nearest 50,000, provided the workload holds 1.4 keys per cycle and
the grant meets timing in one cycle. The same RTL was synthesized and placed
at depths 8, 12 and 16 (``WINDOW_DEPTH=N make place``, 4 threads each, run
side by side), with the flow constraints of r02's fix. Each outline was sized
to 48% from its own netlist.

======= ============ ============ =========== =============== ======== ===============
Depth   Synthesized  Placed cells Functional  Core (um)       SLVT     Keys per cycle
        cells                     WNS (ps)                             (workload)
======= ============ ============ =========== =============== ======== ===============
8       46,607       50,622       +5.9        404.5 x 268.9   10.07%   1.650
12      49,937       53,817       +4.2        406.1 x 270.0   10.87%   1.879
16      54,510       58,239       +1.5        408.1 x 271.4   7.66%    1.951
======= ============ ============ =========== =============== ======== ===============

The placed counts include repair buffers but not the clock tree or hold
buffers, so the finished block will be larger at every depth. All three met
the functional paths at placement with no violating endpoint, and global
route ended with no overflow at each depth (layer use at depth 8: M2 20.1%,
M3 16.8%, M4 17.5%, M5 4.8%, M6 24.2%, M7 0.4%; 1.37 m of wire).

Depth 8 gives the count nearest 50,000 and still holds 1.65 keys per cycle,
so ``WINDOW_DEPTH`` is now 8. Its grant has the most slack of the three.

The placement run's final congestion report stopped with a Tcl error after
the databases were written, because the placement script was edited while
OpenROAD was still reading it. The figures above come from the log lines
printed before that point.

.. image:: r03_place_depth8.png
