r09: first routed layout and full sign-off run
==============================================

Commit b8c438e flow (the clock-slew repair in the tree stage), depth 8, 8
threads, through ``make gds``. Then ``signoff run signoff/hlu.toml`` on that
layout in both modes at SS, TT and FF (80 minutes). The run was made in a
clone without the lock folder, so ``lock`` printed N/A.

.. image:: r09_final.png

=========================== =============================================
Stage                       Result
=========================== =============================================
Placement                   +2.9 ps, 50,741 cells, 48.67%
Clock tree                  26 slew buffers, 2,330 hold buffers, -36.9 ps
                            setup, +14.9 ps hold, 54,728 cells, SLVT 9.45%
Global route                no overflow, -1.3 ps setup, +14.8 ps hold
Detailed route              36,686 violations after iteration 0, 0 after
                            iteration 11 (1 h 50 min)
Final (flow SDC, OpenRCX)   -31.6 ps setup, -4.3 ps hold, 54,938 cells,
                            cell area 8,870 um2
GDS layer check             pass, nothing on M8, M9, V7, V8, V9
=========================== =============================================

Sign-off passed size, design, bench (1.654 keys per cycle, latency 8),
coverage, mutants (27 of 30, 19 of 20), structure, equiv, crossings, gatesim,
placement, macros, grid, routing, antenna, drc, lvs, power (177.9 mW),
corners, parasitics, constrained, exceptions, sdc and goals. Open, each in
signoff/pending:

::

   fail setup/func/SS: -0.017862 ns, inject_active_reg/QN to u_window.conflict[25]_reg/D; 26 of 20452 endpoints
   fail hold/func/FF: -0.004366 ns, u_window.issue_second[68]_reg/QN to ...u_sram.u_macro/addr_in[0]
   fail hold/shift/FF: -0.013979 ns, ...write_data[53]_reg/QN to ...u_macro/wd_in[53]; 35 endpoints
   fail slew/func/TT: 79.128 ps (at most 60), u_regport.held_address[0]_reg/CLK; 1 of 7980 pins
   fail drop/VDD: 4.484 % (at most 3), 31.4 mV; drop/VSS: 4.8663 %, 34.1 mV
   fail slew/func/SS: 38 pins over; worst ...u_capture_gate.u_icg/ENA 0.3883 ns (at most 0.32)
   fail port_buffers: 37 ports meet logic with no buffer or pad between
   fail outputs: 76 of 76 outputs differ from the RTL (rtl check)

The ECO stage (``flow/eco.tcl``, commit 20fd113) swaps LVT cells on failing
paths to SLVT, which changes no wire. On this layout's flow figures it
took setup from -31.6 ps to +7.6 ps with 101 swaps. Its database has not
been through sign-off. Hold buffers need an incremental route, which
stopped with DRT-1231 in a trial, so hold is not mended after routing.
The ``rtl`` failure has not been diagnosed; ``equiv`` proves the final
netlist equal to the synthesized one.
