r10: ECO on the routed layout and a full sign-off run
=====================================================

The r09 routed database (commit b8c438e flow, depth 8, 8 threads, 0 router
violations) went through the new ECO stage (``make eco``: ``flow/eco.sh``),
then ``make final gds`` and ``signoff run signoff/hlu.toml --record`` in both
modes at SS, TT and FF. The ECO's edit step (``flow/eco.tcl``) ran at 6
threads and its route (``flow/eco_route.tcl``) at 8. The parasitics it read
were extracted from the same routed database by a trial of the stage in
another work folder; apart from the date line they equal the extraction of
an earlier trial, so ``flow/eco_extract.tcl`` was not run again here.

.. image:: r10_final.png

Why an ECO, and what it found
-----------------------------

r09's sign-off left setup at -17.9 ps (func SS), hold at -4.4 ps (func FF)
and -14.0 ps (shift FF, write data into the macros), 38 to 67 pins over the
320 ps slew limit, 37 ports without a buffer, and one clock pin at 79 ps
(limit 60 ps at TT). Read on the routed parasitics:

- The worst slews were wire slews. A scan-enable branch driven by a BUFx24
  reached its far SE pins over 50 um of M2 and M3: 18 ps at the driver,
  336 ps at the pin, 101 ps of wire delay (FF). A flop (``valid3[1]``,
  SDFHx1) drove the clock-gate enables of two subtables, 84 x 72 um apart.
  ``repair_design`` on the routed database found 60 such nets but sized them
  by wire-load models (EST-0027), and a trial left the same pins over the
  limit, so the stage mends them directly.
- The hold misses in shift mode were on the write-data paths, which the
  functional constraints time as two-cycle paths (hold a cycle before
  launch). Shift mode times them in one cycle. The flow had never seen that
  requirement.
- The clock-pin miss was a ``reg_clk`` gated leaf net (``held_clock``) whose
  ten registers span 97 um: 85.7 ps at SS on the routed wires.
- A first trial of the stage extracted and edited in one session. Its
  database lost the detailed router's patches, and sign-off's drc then found
  42,893 V1.M2.EN.2 markers and 9 missing shapes. Extraction now runs in a
  session of its own.

The stage's own lines
---------------------

::

   eco: routed worst slack setup -31.6 ps, hold -13.3 ps, 102 slew violations
   eco: after 101 swaps worst slack setup 7.6 ps, hold -13.3 ps
   eco: 49 port buffers
   eco: 41 slew buffers on 11 nets
   eco: clock pin u_regport.held_address[3]_reg/CLK at 64.7 ps
   eco: clock pin u_regport.held_address[0]_reg/CLK at 85.7 ps
   eco: 2 clock slew buffers
   [INFO RSZ-0046] Found 88 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   eco: after the changes worst slack setup 7.6 ps, hold 5.0 ps
   eco: 201 cells added or resized
   eco: 353 nets to route again
   [ERROR DRT-1231] Pin g_subtable\[2\].u_subtable.g_lane\[0\].captured\[211\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin u_window.g_position\[1\].stored\[38\]_reg/SI does not have access point
   eco_route: 0 violations after the ECO route
   eco_route: 0 antenna violations

The hold figure after the changes counts the new nets without wires. The
route needed three attempts: the first two stopped in the first iteration on
registers that the ECO had not touched, and each time the stage cleared that
cell's nets (five nets each). The third went from 3,751 violations after
iteration 0 to 0 after iteration 8, in 57 minutes.

Flow figures
------------

=========================== =============================================
Stage                       Result
=========================== =============================================
ECO (extracted parasitics)  setup -31.6 to +7.6 ps, hold -13.3 to +5.0 ps
                            (shift-mode write-data hold included)
ECO route                   0 violations, 0 antenna violations
Final (flow SDC, OpenRCX)   +7.2 ps setup, +1.0 ps hold, TNS 0, 55,139
                            cells, cell area 8,891.0 um2, SLVT 9.57%,
                            utilization 49.26% (cells and macros)
GDS layer check             pass, nothing on M8, M9, V7, V8, V9
=========================== =============================================

The final stage's hold figure uses the flow constraints, whose write-data
paths are two-cycle paths; sign-off's shift mode times them in one cycle.

Sign-off
--------

``signoff run signoff/hlu.toml --record`` from the project's root on this
layout, both modes at SS, TT and FF, 70 minutes.

=========================== =============================================
Check                       r10 (r09 before the ECO)
=========================== =============================================
setup, func SS              +21.5 ps (-17.9 ps)
hold, func FF               +6.6 ps (-4.4 ps)
hold, shift FF              +3.5 ps (-14.0 ps)
setup, shift SS             +873.3 ps
electrical                  pass (38 to 67 pins over 320 ps, 37 ports
                            without a buffer)
clocks                      pass (79 ps at TT on one reg_clk pin)
drc, lvs, routing           pass
ir                          31.4 mV VDD (4.48%), 34.1 mV VSS (4.87%);
                            unchanged
rtl                         not proved: 76 of 76 outputs and 7,578 of
                            7,849 registers differ, as in r09
power                       177.9 mW on the workload (169.4 mW the
                            macros), as in r09
placement                   55,139 cells, 8,891.0 um2, 49.54%
=========================== =============================================

The verdict line::

   SIGNOFF FAIL hlu (not signed off): 23 passed; failed: slack, clocks, electrical, record; open: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, faults

slack, clocks, electrical and record failed only on their pending rows,
which r09's misses had put there and under which nothing failed any more
(``pending/*: nothing fails under the pending row``). Those rows are now
removed, and signoff/pending holds only ir and rtl. The run wrote
runs/signoff.csv (18 figures).

A second full run on the same layout, with the corrected pending rows and
without ``--record`` (71 minutes), ended::

   SIGNOFF OPEN hlu (not signed off): 27 passed; open: rtl, ir; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check passed (20 of 20 items within 2% of runs/signoff.csv).

Drop maps
---------

``flow/ir_picture.py`` drew these from sign-off's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` of this run: each pixel is a 2 um square with the
worst drop of the supply pins in it, dark blue at 0 mV through green and
yellow to red at the worst drop (31.4 mV for VDD, 34.1 mV for VSS). White
squares hold no supply pin (the macros, whose supply pins show as dots).

.. image:: r10_ir_VDD.png

.. image:: r10_ir_VSS.png

Worst drop by region (``flow/ir_map.py``, mV)::

   VDD         west      band      east       VSS         west      band      east
   north       22.3      31.4      21.4       north       24.3      34.1      22.9
   strip       21.4      27.1      20.2       strip       23.3      29.8      21.7
   south       21.8      31.0      20.7       south       23.4      32.7      22.0

The drop is worst in the band, under the middle third of M7 that belongs to
the chip, where the grid has no M7 strap, and least over the outer macro
columns. The supply enters only at the M7 strap ends on the north and south
edges (``signoff/hlu_power_sources.toml``). Meeting the limit needs another
way in for the supply (r05); the ECO changes nothing here.

RTL freeze
----------

r10 is the layout of the frozen RTL: ``rtl/`` is unchanged since commit
2f4b6df, with ``WINDOW_DEPTH`` 8. Standard-cell area 8,891.0 um2 (55,139
cells) in this layout, 8,870.0 um2 before the ECO; die 406.62 x 271.08 um and
core 404.46 x 268.92 um, the outline that the 48% target gave, at 49.54%
measured by sign-off.

Still open
----------

- ir: 4.48% VDD and 4.87% VSS against 3%.
- rtl: not proved, cause not found. What is known: the set of differing
  registers takes in plain registers with small next-state functions (for
  example ``u_regport.port_ack``), while registers that only copy their input
  (the synchronizers, the reorder sequence pipeline) are proved; ``equiv``
  proves the final netlist equal to the synthesized one, and ``gatesim``
  passes the bench on both.
- The flow before the ECO still leaves the misses that the ECO mends (port
  buffers, wire slews, shift-mode hold on the write data). A next full run
  should buffer the ports at placement and take the shift-mode write-data
  hold into the repair after the tree.
