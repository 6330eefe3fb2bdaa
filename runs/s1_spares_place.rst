s1: spare cells at placement
============================

s1 is the first placement of release 2.0 with spare cells. The same
synthesis, floorplan and grid were placed twice with ``make place
THREADS=4``: once with the placement flow of commit 0643171, which has no
spares (s0), and once with ``flow/spares.tcl`` sourced after tie repair and
ahead of scan stitching (s1, commit 9a16143). Both placements start from the
same ``2_pdn.odb``, and global placement is the same in both, because the
spares are added after it.

.. image:: s1_spares_place.png

The picture is s1's placed layout, drawn by ``make picture``. Each spare cell
is marked in green, drawn one micron larger on each side. The six counter
groups merge into the one large mark in the west half of the band near the
strip's south edge, beside the counters. The front-end group is the mark at
the south edge of the band.

Spares
------

``flow/spares.tcl`` found 249 counter and control registers around (179.0,
104.8) um and placed 41 groups:

::

   spares: 1460 cells in 41 groups (6 counter, 1 front end, 8 mouth, 26 grid, 0 reach),
   94 sdfh, 2 sdfh_reg, 188 nand2, 188 nor2, 212 xor2, 153 xnor2, 153 aoi22, 153 oai22,
   188 inv, 41 buf, 41 tiehi, 47 tielo

The floorplan check passed on the placed database, and on the database
written after global placement:

::

   check_floorplan: spares 1460 cells in 41 groups, worst register 25.7 um from a group
   (g_subtable[3].u_subtable.g_lane[0].captured_key[10]_reg), 28 flops and 418 gates
   within 40 um of the counters
   check_floorplan: 11407 passed, 0 failed (build/hlu/3_place.odb)

``make check-floorplan-spares-fails`` took out the front end's group and
bypassed its flops in their chains. The check then failed on the reset
synchronizer beside the ``rst_n`` pin (102.6 um from the nearest group) and
on the missing ``reg_clk`` flops. ``make scan-shift`` passed through all
eight chains of the placed database at their new lengths (``PASS
scan-shift: 8 chains in 96 s``), and ``make scan-shift-fails`` still
failed on chain 0 alone.

Repair left every spare gate and tie cell as it was made. A session on
s1's placed database ran ``repair_tie_fanout`` for both tie cells,
``repair_design`` and ``repair_timing`` for setup and hold, and compared the
masters, ``dont_touch`` flags and nets of all 1,460 spares before and after.
The only change was the SE net of four spare flops, whose ``scan_en`` branch
``repair_design`` buffered.

Figures
-------

====================================== ================ ================
Figure                                 s0 (no spares)   s1 (spares)
====================================== ================ ================
Functional paths, worst slack at SS    +3.7 ps          +3.8 ps
Violated endpoints                     0                0
Cells                                  58,532           60,004
Cell area                              8,609.7 um2      8,806.6 um2
SLVT share                             11.47%           11.18%
Port buffers, inputs and outputs       192 and 84       193 and 84
Buffers from ``repair_design``         4,191            4,202
Scan flops                             7,988            8,084
Chains 0 to 6                          1,132 to 1,133   1,146 to 1,147
Chain 7                                58               60
Scan wire, all chains                  24,990 um        26,035 um
Congestion estimate overflow           0                0
Wire length, congestion estimate       1,209,863 um     1,215,179 um
Placement stage                        374 s            386 s
====================================== ================ ================

The worst functional path is the same in both runs, from
``u_core_reset.second_stage_reg`` to ``upd_status[1]``. s1 has 1,472 more
cells than s0: the 1,460 spares, 11 more repair buffers and one more port
buffer. The port buffer is the one on ``scan_en``. In s0 the port's net
meets a single buffer made during global placement, so ``buffer_ports``
leaves it. In s1 the spare flops' SE pins join that net before the port
buffers are inserted.

Clock tree
----------

Both placements were also taken through ``make cts THREADS=4`` with the
tree step of commit 0643171, which still used the flow's tree builder of
release 1.0. The spare flops became ordinary sinks: the ``clk``
flops hang on leaf buffers of ``clk_regs`` (``clkbuf_leaf_92_clk_regs``
drives five of them), and the two ``reg_clk`` flops on the buffers of
``reg_clk_regs``. The floorplan check passed on s1's tree database with the
same figures as at placement (11,407 passed, 0 failed), so every spare gate
and tie cell came through the tree's repair unchanged.

====================================== ================ ================
After the clock tree                   s0 (no spares)   s1 (spares)
====================================== ================ ================
Worst setup slack at SS                +12.9 ps         +4.5 ps
Worst hold slack                       +14.8 ps         +14.9 ps
Setup skew, ``clk``                    198.4 ps         182.7 ps
Clock buffers                          1,528            1,557
Hold buffers                           2,168            2,384
Cells                                  62,333           64,043
====================================== ================ ================

The worst setup path of s1 runs from ``inject_active_reg`` to
``u_window.conflict[14]_reg``. The same paths are 17.4 ps and more in s0,
where the reset path to ``upd_status[1]`` is the worst. The builder made
s1's tree with 94 more sinks on ``clk_regs``, and the cause of the 8.4 ps
was not traced. Release 2.0 builds its tree to a plan, so these figures
only show that the spares pass through a tree step. Their run through the
planned tree is t1j (``runs/t1_clock_tree.rst``).

Not run
-------

Routing and sign-off were not run, so it is not yet known how sign-off's
structure and equivalence checks take the spare flops and the open gate
outputs, which the synthesized netlist does not have.

A first run without spares was discarded, because ``flow/place.tcl`` was
edited while it ran and OpenROAD reads its script as it goes. s0 was then
placed from a copy of commit 0643171 in its own build folder.
