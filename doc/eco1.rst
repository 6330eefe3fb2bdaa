HLU functional ECO 1
====================

Functional ECO 1 makes release 1.1 of the HLU. It adds the read-only register
``OCCUPANCY`` at ``0x038``, which counts the entries stored (HLU interface,
Registers), to the signed-off layout of release 1.0. The RTL in ``rtl/`` and
the scripts of release 1.0 stay as they are, so that ``make`` still rebuilds
the 1.0 database. The change is made by scripts on that database, and the
RTL change is a patch that ``make`` applies to a copy.

The layout of release 1.0 has no spare cells. The new logic therefore takes
new cells in free sites, and the ECO changes the base layers as well as the
metal. It is not a metal-only ECO.

Design change
-------------

The RTL patch is ``eco/rtl.patch``.

================ ==============================================================
Module           Change
================ ==============================================================
``hlu_update``   New outputs ``count_inserted`` and ``count_deleted``, 1 in the
                 cycle in which an update finishes with status ``INSERTED`` or
                 ``DELETED``, and ``count_clear``, 1 while a table clear runs
                 after leaving its pending state
``hlu_regport``  Registers the three inputs like the other counter inputs, with
                 the core reset. Keeps the 16-bit count ``occupancy``, which is
                 cleared by the core reset and while the registered clear is 1.
                 Loads it into the counter read registers ``counter_low_read``
                 when the counter group's address is 6 (``0x038``)
``hlu``          Connects the three outputs to ``hlu_regport``
================ ==============================================================

``OCCUPANCY`` is read through the same two read stages as the other
counters. Its upper half reads 0, because ``counter_high_read`` and the carry
stay 0 at address 6.

The registers that the patch touches:

================================================== ====== ===================
Registers                                          Count  Change
================================================== ====== ===================
``u_regport.counter_low_read[15:0]``               16     Next state changed
``u_regport.occupancy[15:0]``                      16     New
``u_regport.inserted_count``,                      3      New
``u_regport.deleted_count``,
``u_regport.clear_count``
Registers of release 1.0 that are removed          0
================================================== ====== ===================

Test changes are patches in ``eco/`` as well, applied to the copies of the
testbench and the reference model.

Source and synthesis
--------------------

``make eco1-src`` copies the RTL, the reference model and the testbench to
``build/eco1/src`` with a ``design.json`` of its own, and applies every patch
in ``eco/`` with ``patch -p1``. A patch that no longer applies stops the
build. ``make eco1-synth`` synthesizes the patched RTL with the block's own
``flow/synth.tcl`` in ``build/eco1/synth``, with its own copy of the
seven-layer platform, so that ``build/hlu/1_synth.v`` is never overwritten.

The changed and new registers are found by comparing the patched synthesized
netlist with that of release 1.0, register by register
(``flow/eco1_cones.py``). Registers, clock gates, macros, ports and tie cells
bound the cones. Synthesis restructures logic far from the change, so the
cones are compared by function: both netlists are simulated on 8,192 random
patterns at the same boundaries, and a register whose inputs differ on any
pattern is changed. A clock gate goes by the first register that it clocks,
since synthesis numbers its gates afresh. The comparison must find exactly
the registers of the table above, and no output port may change. Sign-off's
``equiv`` check then proves the ECO's final netlist against the patched one.

Layout steps
------------

The steps work on a copy of the final database of release 1.0
(``build/hlu/final.odb``, as ``make`` rebuilds it), with every cell of
release 1.0 locked.

============= ==================================================================
Step          Action
============= ==================================================================
Import        Every filler is taken out. The inputs of the changed registers
              are disconnected, the gates of release 1.0 that then drive
              nothing are swept, and the cones of the changed and new
              registers are copied from the patched netlist, with scan flops
              for the new registers (``flow/eco1_import.py``).
Placement     The new cells are legalized into free sites beside the cells
              that they connect to, with every 1.0 cell locked
              (``flow/eco1_place.tcl``).
Clock         Each new flop joins the ungated ``clk`` leaf of the nearest 1.0
              flop, with at most four new sinks on a leaf. No clock buffer of
              release 1.0 is moved or resized (``flow/eco1_clock_scan.tcl``).
Scan          Each new flop goes into its chain after the nearest 1.0 flop on
              ``clk`` that does not end a chain, and takes its scan enable from
              that flop's branch. Chain 7 holds only ``reg_clk`` flops and is
              not used.
Repair        Slew and setup repair with every 1.0 cell and every net among
              1.0 cells alone held, then hold repair, which only adds buffers.
              The step stops if any 1.0 cell was changed or removed
              (``flow/eco1_repair.tcl``).
Route         The changed nets lose their wires and get guides from a global
              route, which leaves routed nets alone. The 1.0 flow's own route
              step (``flow/eco_route.tcl``) then routes them, with the retry
              scheme of the 1.0 ECO stage: a pin without an access point
              (DRT-1231) clears every net of its cell for the next attempt,
              and so do the nets that still violate, up to six attempts
              (``flow/eco1_route.sh``).
Finish        The 1.0 fillers go back, except those under ECO cells, and new
              fillers close the gaps. Then the final database
              ``build/eco1/layout/hlu/final.odb``, its parasitics, and its GDS
              with the layer check of release 1.0 (``flow/eco1_final.tcl``).
============= ==================================================================

Sign-off
--------

The ECO has its own sign-off configuration, ``signoff/hlu_eco1.toml``. Its
limits, ``signoff/hlu_eco1.limits.toml``, are those of the block. The
``equiv`` check compares the ECO's final netlist with the patched synthesized
netlist, and ``rtl`` and the testbench run on the patched copy.

The ``[frozen]`` table starts at the final database of release 1.0 and
keeps ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement`` and
``clock_tree``. Its except list names the swept cells, which leave the
placement, and the new flops, which become sinks of the clock tree. The
placement check does not count fillers. ``flow/eco1_frozen.py`` writes the
list from the ECO's own reports. The configuration has its own goals on the
figures of that check: ``cells_moved`` and ``cells_resized`` must be 0, and
``cells_added``, ``cells_removed`` and ``nets_rerouted`` may not exceed what
the first measured ECO run gave.

The project's own checks run on the ECO layout as well: the scan shift
simulation at the chain lengths traced from the ECO database, the four-state
simulation of the patched RTL, the GDS layer check, the SLVT share, the clock
report, the floorplan check, the exception report and the checks of the
hand-off views.

``make signoff`` builds release 1.0 and then the ECO from a clean checkout,
and runs sign-off on both. CI runs ``signoff run --early`` on the ECO's
synthesized netlist.

Figures
-------

The cells added and removed, the nets routed again, slack in both modes,
the change at the clock sinks and the time of each step are measured by the
ECO's runs. Their records in ``runs/`` give these figures and name the run
that made them.
