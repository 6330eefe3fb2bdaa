HLU integration notes
=====================

The HLU is delivered as a hard block for each packet pipe. Its die is
406.62 um by 271.08 um, fixed at RTL freeze. It holds sixteen
``fakeram7_256x256`` macros, and uses metal M1 to M7 for its signals and
supply. The middle third of its width is left free on M7 for the chip's
cross-pipe buses. Its ports, registers and behaviour are defined in the HLU
interface, and its design in the HLU design plan.

Release 2.0
-----------

Release 2.0 is a full-layer respin on the outline, pins, supply straps,
macro places and M7 band of release 1.0. The abstract ``hlu.lef`` is the
same file as release 1.0's, byte for byte, but every cell and wire is placed
and routed again: the chip takes the whole GDS and every view of release
2.0, and times the block with its timing models and constraint views
(``views/``, run r16, commit 4c5d733). The function is that of release 1.1,
``OCCUPANCY`` included. The figures and tables below are r16's unless a run
is named.

Views on main (run r19)
~~~~~~~~~~~~~~~~~~~~~~~

The ``views/`` of main were written by run r19 from release 2.0's layout,
which ``make signoff`` rebuilds on the present build machine, and run r20
signed them off there (run record r20). The timing models, ``hlu.lef``,
``hlu_func.sdc`` and ``hlu_func_model.sdc`` are release 2.0's byte for
byte. ``hlu_shift.sdc`` differs from release 2.0's in two ways: it carries
the shift constraints that time ``scan_en`` (since commit e53801b), and it
counts its port budgets from the same reference registers as the func
views, ``u_regport.g_seed[96].row_value[2]_reg`` for ``clk`` (mean arrival
269.7, 215.9 and 188.6 ps at SS, TT and FF) and
``u_regport.port_rdata[28]_reg`` for ``reg_clk`` (65.7, 47.9 and 37.6 ps),
where release 2.0's shift view used ``u_regport.counter_high[3][7]_reg`` and
``spare_g07_sdfh_reg_2``.

Clock re-balance
~~~~~~~~~~~~~~~~

The ``clk`` tree of release 2.0 is built to a plan (HLU design plan, Clock
tree), and its insertion is much shorter than release 1.0's. The chip must
balance its clock again to the new insertion. A chip tree left balanced to
release 1.0 would clock the chip's registers at the block's ports about
112 ps late against the block at SS (51 ps at FF): each block output would
gain that much setup and lose it from hold at the chip's capturing register,
and each block input would lose it from setup, which is more than any port
budget's margin.

The timing models carry the insertion as the clock pins' clock-tree arcs,
and the constraint views count each port budget from the register nearest
the mean arrival at the registers (Hand-off views). Both, rising edge,
release 1.0 (r13's views, committed at commit 8b74f39) against release 2.0
(r16):

=========== ====== ======================= ======================= =======================
Clock       Corner Model arc, min (ps)     Model arc, max (ps)     Budget reference (ps)
=========== ====== ======================= ======================= =======================
``clk``     SS     309.4 to 217.0 (-92.4)  417.8 to 296.3 (-121.6) 382.2 to 269.7 (-112.5)
``clk``     TT     237.7 to 177.6 (-60.1)  317.6 to 243.3 (-74.3)  291.2 to 215.9 (-75.3)
``clk``     FF     197.1 to 157.7 (-39.4)  264.3 to 216.9 (-47.4)  239.9 to 188.6 (-51.3)
``reg_clk`` SS     100.9 to 54.8 (-46.1)   113.5 to 69.0 (-44.5)   115.9 to 65.7 (-50.2)
``reg_clk`` TT     75.2 to 40.1 (-35.1)    85.3 to 49.9 (-35.4)    85.7 to 47.9 (-37.8)
``reg_clk`` FF     60.8 to 31.6 (-29.2)    69.6 to 38.8 (-30.8)    69.2 to 37.6 (-31.6)
=========== ====== ======================= ======================= =======================

The chip balances the registers that face the block's ports to the budget
reference of each clock, at each corner. The reference registers are
``u_regport.g_seed[96].row_value[2]_reg`` for ``clk`` and
``u_regport.port_rdata[28]_reg`` for ``reg_clk``; the constraint views name
them, with the mean at each corner in a comment.

Timing arcs
~~~~~~~~~~~

Every arc of the timing models moved by more than 2 ps against release 1.0
(902 of 902 at each corner, ``make compare-models``). ``make port-arcs``
splits each port path into the clock arrival at its register and the data
part; the run record of r16 gives the comparison for every port group at SS
and FF. The clock part moved by the insertion above, -123.0 ps at the core
reset synchronizer at SS. The data parts moved by -124.8 to +120.6 ps at SS with
the new placement and repair, 919 of the 1,028 port paths by 50 ps or
less. The readies, the result
valids and the update outputs still launch their latest clock-to-output
from the core reset synchronizer through one reset gating, as in release
1.0: the synchronizer's output loads one gate, as in 1.0, where release
1.1's copy of the gating added a second. Their arcs are 92.8 to 180.6 ps
earlier at SS than in release 1.0 (36.9 to 90.2 ps at FF).

Spare cells
~~~~~~~~~~~

The layout holds 1,460 spare cells in 41 groups for a later metal-only
change (HLU design plan, Spare cells): scan flops, NAND2, NOR2, XOR2,
XNOR2, AOI22, OAI22, inverters and a BUFx4 with its own tie cells in each
group. ``make spares`` lists each with its group, master and place. The
spare flops are on ``clk`` leaves (two on ``reg_clk``) and in the scan
chains, with D tied and SE on ``scan_en``, so they shift with their chain.
A metal-only change on release 2.0 needs only new metal and via masks.

Release 1.1
-----------

Release 1.1 adds the read-only register ``OCCUPANCY`` at ``0x038`` (HLU
interface, Registers) by functional ECO 1 on the layout of release 1.0 (HLU
functional ECO 1). The ports, pins, outline, supply straps and macro places
are those of release 1.0, and the abstract is the same file. The layout of
release 1.0 has no spare cells, so the ECO adds cells in free sites and
changes the base layers as well as the metal: it is not a metal-only ECO,
and the chip takes the whole GDS of release 1.1. The timing models and the reference pins of the constraint views change. In the SS
timing model of release 1.1, the clock-to-output arcs of ``upd_done``,
``upd_status``, ``upd_ready``, ``lk0_ready``, ``lk1_ready``, ``res0_valid``
and ``res1_valid`` are 11.1 to 13.7 ps later than in release 1.0 (5.7 to
6.8 ps at FF). The other arcs move by 2 ps at most: ``scan_out`` and the
clock insertion up to 2.0 ps, and the ``upd_key``, ``upd_op`` and
``upd_result`` constraints by 1.2 ps. The latest clocked path to
``upd_done`` starts at the core reset synchronizer's second stage,
``u_core_reset.second_stage_reg``. So does sign-off's worst setup path at
FF, into ``upd_ready``, which lost 5.4 ps. The ECO's copy of the core reset
gating now also loads that register's output, and the ``rst_n`` port
buffer. The other outputs' paths were not traced. The chip must time the
block with the views of release 1.1, which the ECO lane of commit f8d9633
writes (``make eco1-handoff``); the small ones are committed in
``views/1.1/`` of that commit.

Hand-off views
--------------

``make handoff RUN=NAME`` builds every view from a clean checkout, writes
them to build/handoff/ and checks them.

================= ======================= ===================================
View              File                    Contents
================= ======================= ===================================
Layout            ``hlu.gds``             Routed block on M1 to M7, with no
                                          shape on V7, M8, V8, M9 or V9
Abstract          ``hlu.lef``             Outline, pins, supply straps and
                                          obstructions
Timing model      ``hlu_SS.lib``,         One Liberty model for each corner
                  ``hlu_TT.lib``,
                  ``hlu_FF.lib``
Netlist           ``hlu.v``               Final netlist with scan
Parasitics        ``hlu.spef``            Extracted from the routed block
Constraints       ``hlu_func.sdc``,       Block constraints for each mode
                  ``hlu_shift.sdc``
Model constraints ``hlu_func_model.sdc``  Functional constraints without
                                          ``set_driving_cell``, as read for
                                          the timing models
Manifest          ``MANIFEST``            Size and SHA-256 of each view, with
                                          the run and commit that made it
================= ======================= ===================================

There is one SPEF, because the kit has one set of extraction rules for every
corner.

The constraint views hold every command that the block's constraints give
their mode, and read no other file. The block's own constraints count each
port budget from the mean clock arrival at the registers, which the sign-off
tools find once the clock tree is built. In the views the clocks are
propagated, and each budget is set against the clock pin of one register,
the one nearest that mean at SS, TT and FF together. A comment above it
gives the mean at each corner. On the r13 layout of release 1.0 that
register lay within 0.3 ps of the mean at every corner, in both modes. ``make handoff`` reads
each SDC view in a plain OpenSTA session, with the netlist, the SS Liberty
and the SPEF, and fails on any error or warning.

The pin map, the clock trees and the Vt mix below are generated from a
finished run's build and name that run in their captions. They are written
again from the abstract, the final database and its parasitics with

::

   make integration-tables RUN=name

which starts no flow stage and stops when one of those files is missing.

The abstract obstructs M1 to M6 over the whole block with one rectangle per
layer, inside which the pins are drawn, and M7 outside the band. It has no M7
obstruction in the band. The supply pins are the strap ends listed under
Supply, each drawn as wide as its strap and reaching 0.2 um in from the die
edge. The abstract check compares them one to one with the feed points of
the sign-off configuration.

Each timing model is written by OpenSTA in a session of its own, with one
corner's cell libraries and parasitics, because a session that holds several
corners can mix them. The constraints read for the model leave out
``set_driving_cell``, so that the chip's own drivers set the input slews and
no block-side driver is folded into the arcs. ``write_timing_model`` lumps
each output's wire into its load and missed the block's own clock-to-output
by up to 14.8 ps at SS, so every clock-to-output arc is shifted to the arrival
that the block's timing gives at the 5 fF port load.

``make handoff`` compares every boundary arc of each model with the block's
own timing on its parasitics, at each corner, and fails on a difference over
1 ps. The models leave out:

- paths inside the block and the crossings between ``clk`` and ``reg_clk``;
- the block's on-chip variation derates, which the model's arcs do not carry.
  With them the block's own timing was worse than the model by up to 26.9 ps
  for input setup, 25.9 ps for input hold and 37.7 ps for clock to output at
  SS (16.7, 16.4 and 23.7 ps at FF, run r16; 29.2, 28.7 and 43.3 ps at SS in
  release 1.0, r13), and the chip must hold that margin, above all for hold;
- the earliest clock-to-output, which lies up to 232.4 ps before the modelled
  arc at SS (135.2 ps at FF, r16; 257 ps at SS in r13), so hold at the chip's
  capturing registers must not rest on the model's arc;
- the output slew at the pin, 135 ps at SS on ``res0_hit`` against the
  model's 30 ps (r10);
- the asserting edge of the resets, and the scan ports.

The macro has a typical-only Liberty view, so every arc through a macro is an
estimate.

The kit has no layout for ``fakeram7_256x256``. The block's GDS places the
macros as references to that cell, which the chip's GDS merge must supply.

Seven-layer platform
--------------------

The block is built on a seven-layer platform derived from the installed
ASAP7 platform, which is read in place from ``$FLOW_HOME/platforms/asap7``.
The chip must use the same derivation.

::

   make platform

The target writes the derived views to build/platform/. The technology LEF,
the track definitions, the RC settings and the extraction rules lose V7,
M8, V8, M9 and V9, and nothing is added. The Pad layer is removed as well,
because no via can reach it once V9 is gone. The kit's rule decks are used
unchanged.

The target then compares the derived files with the checksums committed in
``views/platform.sha256`` and fails on any difference, so that the chip
derives the same set-up from the installed kit. After a deliberate change to
the derivation the list is written again with ``make platform-sums-write``.

M7 band
-------

M7 is vertical, so the band runs north to south over the middle third of the
block's width, from x = W/3 to x = 2W/3 for a block of width W (135.54 um
to 271.08 um from the block's lower left corner). The block has no shape on
M7 in the band.

The chip may route its cross-pipe signals on M7 in the band, along M7's
preferred direction. Nothing else of the chip may lie over the block: no
wire below M7 and no V6 in the band. The block's parasitics do not include
the chip's wires in the band. Under the band the block's M6 is mostly wide
supply straps, which screen most of the block's signals from them.

Pin map
-------

Every signal pin lies on the die edge, on one layer. The span of a group is
taken along its edge, as x on the north and south edges and as y on the west
and east edges, from the block's lower left corner. The supply pins are the
strap ends described under Supply and are summarized per net, edge and layer.

.. include:: generated/pin_map.rst

Supply
------

``VDD`` and ``VSS`` are at 0.7 V typical. On the testbench workload at TT
the block draws 138.4 mW, about 198 mA per rail (run r16, an estimate). Of
this the logic takes 9.8 mW and the sixteen macros 128.6 mW. Each macro's
own Liberty power is 2.57 to 2.60 mW, and sign-off adds the specification's
5.45 mW to each, so every macro is taken at 8.02 to 8.05 mW. The design
clocks every macro on every core cycle, so these figures hold for any
traffic.

Because nothing lies above M7, the chip can reach the block's grid only at its
edges, where the supply straps end. The chip must hold every one of the
following strap ends at its supply, with a wire of its own on the same layer
that meets the end at the die edge:

============ ====== =============== ========== ===================================
Edges        Layer  Ends per net    Width      Position
============ ====== =============== ========== ===================================
North, south M7     160 on each     0.544 um   Every M7 strap, outside the band
West, east   M6     38 on each      0.544 um   Every M6 strap, over the full height
North, south M5     25 on each      0.12 um    Every M5 strap under the band
============ ====== =============== ========== ===================================

The centre of every end is listed, 0.1 um inside the die edge, as the feed
points (``sources``) of the block's sign-off configuration. The abstract's
supply pins must be drawn at exactly these ends and nowhere else.

A supply ring around the block reaches them. On the north and south edges the
ring runs on M6 just outside the block, for the full width. Outside the band
it joins the chip's M7 straps that meet the block's M7 ends, and under the
band it carries short M5 stubs up to the block's M5 ends, while the chip's
cross-pipe buses pass over it on M7. On the west and east edges the ring runs
on M7 outside the block and carries M6 stubs up to the block's M6 ends. The
block's signal pins on those edges are on M4 and pass beneath the stubs.

The block's static IR drop is counted from these strap ends against the
specification's limit of 3% per rail (21 mV). The chip's own drop from its
supply to the strap ends is not part of that figure and comes on top of it,
so the chip must budget it within its own share of the supply tolerance.

Vt mix
------

The block uses the kit's SLVT and LVT cells. The specification's SLVT limit
is a share of the logic cells by count, which include the clock, repair and
tie cells. Taps, end caps, fill and decap are counted as physical cells, and
the macros apart from both.

.. include:: generated/vt_mix.rst

Port timing budgets
-------------------

================ ============================== ======= =========== ===========
Interface        Ports                          Edge    Clock       External
                                                                    delay
================ ============================== ======= =========== ===========
Lookup lanes     ``lk0_*``, ``lk1_*``           West    ``clk``     0.45 ns in
                                                                    and out
Results          ``res0_*``, ``res1_*``         East    ``clk``     0.50 ns out
Update port      ``upd_*``                      West    ``clk``     0.61 ns in
                                                                    and out
Register port    ``reg_*``                      South   ``reg_clk`` 1.6 ns in
                                                                    and out
Scan, in shift   Every port                     All     Both        4.0 ns in
                                                                    and out
================ ============================== ======= =========== ===========

The budgets assume the following:

* The external delay is counted from the mean arrival of the clock at the
  block's port registers. The chip balances its own registers to that
  arrival, which the timing model carries as the block's clock latency.
* The chip's registers sit at the other end of each path, with no more than
  the external delay between them and the block's pin.
* Inputs are driven no more weakly than ``BUFx4_ASAP7_75t_L``, clocks no
  more weakly than ``BUFx8_ASAP7_75t_L``, and every output drives at most
  5 fF.
* The clock uncertainty is 35 ps for setup and 8 ps for hold.
* The minimum external delay is 0 in and out. The block meets hold with an
  input that changes at the clock edge, and its outputs do not change before
  the edge.

The port registers are placed at the pins, and the block keeps between
0.466 ns (update port) and 0.626 ns (lookup lanes) of the core period for its
side of each path.

Clocks and resets
-----------------

============= ================================ ================================
Port          Use                              Requirement
============= ================================ ================================
``clk``       Core clock                       900 MHz, 100 MHz in shift
``reg_clk``   Register port clock,             250 MHz, 100 MHz in shift
              asynchronous to ``clk``
``rst_n``     Core reset, active low           At least 16 ``clk`` cycles,
                                               with ``clk`` running
``reg_rst_n`` Register port reset, active low  At least 8 ``reg_clk`` cycles,
                                               with ``reg_clk`` and ``clk``
                                               running
============= ================================ ================================

Both resets are asynchronous. The chip may assert and release them at any
time, and the block releases each through a synchronizer in its own domain.
Either reset can be applied alone, and the HLU interface gives the outcome
of every access that it meets. After ``rst_n`` the engine clears its table
for 256 core cycles and stays disabled until software enables it.

Each clock tree is measured on the final layout with its extracted
parasitics, one corner per session, by ``make clock-report``. Insertion
delay runs from the root port to the clock pins of the flops, as the latest
rising arrival with the constraints' derates; earliest, mean, latest and
spread are taken over the flops, and the macros' clock pins are given apart,
as their distance from the flops' mean (negative is earlier). Sinks count
the clock pins of flops, clock gates and macros. Sink slew is the worst at
any sink pin, and tree slew the worst at any pin of the tree, buffer inputs
included.

.. include:: generated/clocks.rst

Scan
----

=========== ========================== ============ ======================
Chain       Ports                      Clock        Flops (r16)
=========== ========================== ============ ======================
0 to 6      ``scan_in[6:0]``,          ``clk``      1,146 or 1,147 each,
            ``scan_out[6:0]``                       spare flops included
7           ``scan_in[7]``,            ``reg_clk``  60
            ``scan_out[7]``
=========== ========================== ============ ======================

``scan_mode`` is held at 1 for the whole test and passes both resets from the
pins, so both resets must be held deasserted for the whole test, shift and
capture; no mode times the reset bypass. ``scan_en`` is 1 while shifting,
which also enables every clock gate, and 0 for capture. Both clocks shift and
capture at up to 100 MHz, and the sign-off mode ``shift`` times both at that
rate, ``scan_en`` included: it may change up to 4.0 ns after either clock's
edge (Port timing budgets), and its tree reaches every SE pin and clock gate
test enable within the cycle. The capture paths are also timed at the
functional clocks. The macros are not scanned. In functional operation
``scan_en`` and ``scan_mode`` are tied to 0.

Register map
------------

The register port's registers, with their addresses, access, fields and
reset values, are specified in the HLU interface, section Registers. What a
reset of either domain does to an access in progress is given there under
Resets.

Register programming after reset
--------------------------------

After both resets the engine has ``ENABLE`` at 0, all seeds at 0, and its
table clear running. Software brings it into service as follows:

#. Read ``ID`` at ``0x000`` and check for ``0x484C5502`` (release 2.1 and
   later, with ``OCCUPANCY_PEAK`` at ``0x03C``) or ``0x484C5501`` (releases
   1.0 to 2.0, without it). Any other value is no engine of this family.
#. Write the 184 seed rows, ``SEED[s][k]`` at ``0x400 + 0x100*s + 4*k`` for
   s = 0 to 3 and k = 0 to 45, each with its 10-bit row in bits [9:0].
#. Write 1 to ``CTRL`` to set ``ENABLE``.
#. Read ``STATUS`` until ``OPEN`` (bit 2) is 1. The lookup and update readies
   rise at the same time.
#. Load the table through the update port.

Each seed write restarts the table clear, so the last clear ends 256 core
cycles after the last seed write. An access takes about five ``reg_clk``
cycles to its acknowledge and about as many again to release, so the seed
writes take about 7 us at 250 MHz.

To change the seeds in service, write 0 to ``CTRL``, wait for ``IDLE``
(bit 1 of ``STATUS``), write the seeds, set ``ENABLE`` again and wait for
``OPEN``. The seed writes erase the table, so the table manager must load
every entry again.

What was not checked
--------------------

The sign-off runs of release 2.0 (r16 and the release commit's run on its
build) judged the block alone, as r13 and r13r did for release 1.0. The
following lie outside them or were only estimated:

- The macro has a typical-only timing view and no layout. Every arc through a
  macro is an estimate at SS and FF, DRC and LVS take the macros as black
  boxes from their LEF pins, and the chip's GDS merge must supply their
  layout.
- The macros' power is their Liberty figure plus the specification's
  5.45 mW each, so power and IR drop are estimates. The workload activity
  comes from a simulation without cell delays, so glitch power is left out.
- The DRC deck ran on 230 of the die's 1,148 windows, drawn at random, and
  the rules that stock blocks of the kit also break are not judged. The kit has
  no LVS deck, so LVS traced the GDS metal and vias to the cells' pins and
  extracted no devices. The kit has no antenna rules.
- Only static IR drop was analysed, from the feed points. Dynamic drop,
  electromigration (the kit gives no current limits) and crosstalk were not
  analysed, and the block's parasitics leave out the chip's wires in the
  band.
- The crossings between ``clk`` and ``reg_clk`` were checked for structure,
  not for mean time between failures.
- Scan was checked by simulating a shift through every chain. No test
  patterns or fault coverage were produced.
- The block has not been timed flat with the chip. The timing models leave
  out what is listed under Hand-off views, so the chip must keep the margins
  given there.
