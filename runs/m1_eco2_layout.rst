Run m1: metal-only ECO 2 on release 2.0
=======================================

Run m1 is the first layout of metal-only ECO 2 (``OCCUPANCY_PEAK``, patches
in ``eco/2``) on r16's final database of release 2.0. It ran in a checkout
whose ``build/hlu`` was r16's build folder: ``make meco ECO=eco/2
THREADS=8`` at commit 7a605b9 up to the mapping, then the route of commit
43c3652 with 16 iterations a round at 8 threads, the splice, the read-back,
``flow/meco/final.tcl`` and the GDS, each as ``mk/meco.mk`` runs them, by
hand. Sign-off of ``hlu_eco2`` ran on the result at commit 335b17f. The
layout is not signed off: setup at SS misses by 271 ps and the router left
15 violations (below).

.. image:: m1_eco2.png

Used spares are marked red, free ones green.

Mapping
-------

The patched synthesis has 52,518 cells against r16's 52,364. Against r16's
final netlist it changes 18 registers (``counter_low_read[15:0]``,
``misc_read[1:0]``) and adds 16 (``occupancy_peak[15:0]``), with no new
clock gate. Their cones hold 124 nets of the patched netlist. They were cut
at 75 boundaries: 23 register outputs and 52 nets of the frozen layout of the
same function, the 16 outputs of the 2.0 read mux at ``counter_low_read``'s D
pins among them. ABC mapped the cones onto 216 gates of the spare masters,
and the mapping added 22 buffers for fanout. Three frozen gates of the old
``misc_read`` logic lost their function and had their inputs tied, except
one input on ``net10935``, which is wired on M6 and stays on its net.

========================== ====== ===== ==============
Master                     Demand Taken Free in reach
========================== ====== ===== ==============
SDFHx1                         16    16             33
NOR2x1                        117    64             64
INVx1                          57    56             68
NAND2x1                        24    25             67
BUFx4 (fanout)                 22     8             11
AOI22x1                         9    35             60
OAI22x1                         9    36             60
XNOR2x1                         0     8             62
XOR2x1                          0     6             89
Total                         254   254            514
========================== ====== ===== ==============

Reach is 40 um from the changed and new registers. 68 of the 238 gates took a
larger master with inputs tied (an AOI22 as a NOR2, an XOR2 as a buffer). The
gates stand a median 11.8 um and at most 48.6 um from the centre of their
connections. ``make meco-spares`` lists 254 of 1,460 spares as used. Beside
the counters 12 flops and 206 gates stay free, against ECO 1's 19 flops and
332 gates, so a change of ECO 1's size no longer fits there. 343 nets had
pins connected or disconnected: 238 new ones and 105 of the frozen layout.

Route
-----

The changed nets lose their wires and are routed in a scratch session from
DEF in which every other net is special wiring, so that the router can move
nothing else. On M2 to M4 alone each attempt left violations in the spare
strip (y = 100 to 110 um, where six counter groups of 68 spares stand side by
side among the counter logic):

============================================ ========== ======================
Attempt (M2 to M4)                           Iterations Violations
============================================ ========== ======================
Nearest spares                               31         104, still 100 or more
Spares spread, at most half of a group, a    24         162
spare abutting a used one costing 4 um
Guides widened by 1.5 um on M2 to M4         7          771, against 694 for
                                                        the first at the same
                                                        iteration
Spares whose pins lack a free M2 track       3          1,727, stopped
avoided
With fanout buffers                          9          985, stopped
============================================ ========== ======================

With V4 and M5 open as well, the first attempt's mapping came down to 16
violations after 24 iterations. Most of what remained were shorts on M2
between a changed net and a held net over a spare's pin. These attempts
held the nets' DRT patches (RECT) out of the scratch session by mistake,
since the wire shape API does not give them. Commit 43c3652 reads the
101,862 patches from the DEF and holds them too.

m1 routed its 343 nets on M2 to M5 with the patches held. The first round
ended with 15 violations (12 shorts, 2 corner spacing, 1 metal spacing), 9 of
them in the spare strip and 6 at two groups near x = 140 um. The second
round, with the clean nets held and the 16 nets of the violations routed
afresh, stood at 70 after four iterations and was stopped, so m1 has the
first round's wiring.

Masks
-----

Sign-off's ``frozen`` check passed 10 of 10: base layers, ports, pins, pin
order, outline and clock tree unchanged, and no change on V5, V6, M6 and M7.
The masks that changed are M1 to M5 and V1 to V4:

- V1 to V3 and M2 to M4, as planned.
- V4 and M5, for the route, after the attempts above.
- M1, because every V1 via carries an M1 enclosure 22 nm tall, which a pin 18
  nm tall does not cover. Sign-off counts each new V1 via as a change on M1.

Timing and clock
----------------

Extracted with OpenRCX by ``flow/meco/final.tcl``, both corners in one
session:

============================= ============ ===========
Figure                        r16 (2.0)    m1
============================= ============ ===========
Setup, SS                     +43.6 ps     -271.0 ps
Hold, FF                      +11.4 ps     +13.0 ps
============================= ============ ===========

All 20 worst setup paths start at ``u_regport.command_address[2]_reg`` and
end at ``counter_low_read``, ``misc_read[1]``, the peak flops and, with no
new logic of their own, ``seed_read[2]``. The mapping took nets of the
address decode as boundaries, and their frozen gates now drive long wires to
the spare strip: ``_86441_`` (INVx1) drives 29.8 fF with a slew of 369 ps.
The term ORed in at ``counter_low_read[9]`` took spares in groups g09 and
g27, 30 to 45 um away, because the larger cones had taken the nearer ones
first. Commit a4b837f orders the changed registers' cones first and lets a
frozen gate or register take one new load only, and ``flow/meco/cut.py
--gate-boundaries d-pins`` keeps the address decode out of the cones.

One trial (m1b) of all three on the same database, routed by hand like m1
(16 iterations, one round), was worse. The cones grew to 317 gates and 36
buffers with 457 changed nets, the spares stood a median 14.4 um and at most
83.3 um from their centres, the route left 64 violations, and setup at SS
was -1,541.8 ps. Its worst path runs from ``occupancy[7]`` through the
comparator to a peak flop over 17 spare gates in ten groups (g01 to g06, g09,
g18, g27 to g29, g36), with single nets of 20 to 43 fF on x1 drivers. The
new logic therefore needs a mapping for delay (ABC with a delay target, and
the comparator's depth) and spares reserved near each cone's registers
before it can meet 900 MHz on x1 spares. A trial with the ordering and the
load limit alone was stopped in its route for lack of time.

The clock report on m1 (``make clock-report`` on its database and SPEF):

============================ ====================== ==================
Figure (SS unless noted)     r16                    m1
============================ ====================== ==================
Flop insertion mean          292.0 ps               282.3 ps
Spread                       58.9 ps                52.2 ps
Macros ahead of the mean     41.1 to 51.7 ps        39.2 to 50.6 ps
Sink slew at TT              56.9 ps                56.6 ps
============================ ====================== ==================

The tree's cells, places and sinks are unchanged (``frozen``). The mean fell
by 9.7 ps. The cause is not found: both come from the same extraction script,
and the tree's wires are held. The r16 figures were taken from r16's own
SPEF, m1's from its read-back database's.

Own checks
----------

- ``make meco-spares``: listing as above.
- ``make check-floorplan`` with the table of used spares: 12,265 passed, 0
  failed, after the read-back database was given the routing layer settings
  that DEF does not carry (``flow/meco/join.py`` now copies them).
- ``make check-floorplan-eco-fails``: the check passes on m1 and fails on a
  copy with a free spare's input moved off its tie (``FAIL: spare
  spare_g01_aoi22_1 input A1 is not tied in its group``).
- Scan shift through the 8 chains of the ECO database at 2.0's lengths: PASS
  in 205 s.
- GDS layers: nothing on V7, M8, V8, M9 or V9.

Static IR drop
--------------

Sign-off's drop maps of r16 and m1, read by ``flow/meco/ir_points.py`` at
tap 3's point (its four tap buffers) and at the used spares:

===== ============ ========== ==========
Net   Point        r16 (mV)   m1 (mV)
===== ============ ========== ==========
VDD   worst        19.5       19.5
VDD   tap 3        19.5       19.5
VDD   used spares  18.2       18.3
VSS   worst        19.2       19.3
VSS   tap 3        19.2       19.3
VSS   used spares  17.7       17.8
===== ============ ========== ==========

The new logic's activity adds 0.1 mV at most. The limit is 21 mV. The script
stops with ``ir_points: FAIL`` when a drop map is missing (seen on a folder
that does not exist).

Sign-off
--------

``signoff run signoff/hlu_eco2.toml`` on m1, in the order printed:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       10 of 10 items passed
   PASS  coverage     3 of 3 items passed
   PASS  bench        16 of 16 items passed
   FAIL  lvs          6 of 7 items passed
           fail shorts: 12 shorts: _01770_ to eco2_n105, _01664_ to eco2_n57, ...
   FAIL  rtl          5 of 6 items passed
           fail registers: 3349 of 8253 registers' next states differ from the RTL
   N/A   antenna      the kit has no antenna rules
   FAIL  drc          3 of 5 items passed
           fail rule/M2.S.6: 2 ... fail rule/M3.S.6: 24 (corner-to-corner spacing)
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  crossings    5 of 5 items passed
   PASS  power        4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 39 pins over; worst spare_g19_inv_2/A 0.3986 ns (at most 0.32)
   FAIL  slack        38 of 39 items passed
           fail setup/func/SS: -0.26767 ns, u_regport.command_address[2]_reg/QN to
           u_regport.counter_low_read[3]_reg/D; 44 of 21111 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  ir           2 of 2 items passed
   PASS  macros       7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          21 of 21 items passed
   FAIL  routing      5 of 12 items passed
           fail rules/Corner_Spacing/M3: 25 ... fail rules/Short/M3: 4 ...
           fail rules/Short/M5: 1 ... fail shorts: 12 shorts
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        8 of 9 items passed
           fail nets_rerouted: 346 (at most 343)
   N/A   faults       no [[fault]] is listed for this run
   ERROR rebuilt      there is no file views/eco2/hlu.lef
   ERROR record       runs/signoff.csv has no row for hlu_eco2
   SIGNOFF FAIL hlu_eco2 (not signed off): 22 passed; failed: rtl, routing,
   drc, lvs, slack, electrical, rebuilt, goals, record; not applicable:
   antenna, levels, faults

``equiv`` passed against the patched netlist, with the spare flops that hold
the peak matched to ``occupancy_peak``, and ``gatesim`` ran the twelve bench
runs on the ECO netlist. The shorts and the spacing errors are the router's
violations. The slew misses are on long nets driven by x1 spares. The
``rtl`` check reports 3,349 registers of the ECO netlist whose next state
differs from the patched RTL, most of them far from the change
(``u_reorder.valid5``, the SRAM write data), and 307 RTL registers without a
partner. Since ``equiv`` matched the same netlist to the patched synthesis,
the cause lies in how the check pairs registers on this netlist, and is not
found yet. ``nets_rerouted`` counts 346 nets: the 343 whose pins changed and
the three that the mapping removed with the dead logic's outputs. The goal
now takes both lists (``flow/meco/frozen_goal.py --removed``) and stands at
346. ``rebuilt`` and ``record`` have nothing to read until the 2.1 views and
a run with ``--record`` exist.

Not run or open
---------------

- Setup at SS and the 15 router violations, above.
- The hand-off views of release 2.1 were not built from m1, and
  ``views/eco2`` does not exist, so ``rebuilt`` cannot pass yet.
- CI at commit 1fbd564 passed 7 of 7 steps in 1,868 s, on a machine loaded by
  this sign-off run and a route, against the 20 minutes that CI aims at.
- The route was run by hand, not by ``make meco``, and no clean-checkout
  ``make signoff`` of both levels has run.
