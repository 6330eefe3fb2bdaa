HLU design review
=================

The plan was reviewed against the specification before design work began.
Concrete cases were worked through it step by step, and its budgets for
area, pins, timing, clocks and power were recomputed. Every finding below has
been fixed in the HLU design plan, and each names the testbench run or flow
run that covers it.

Findings on the reviewed plan
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Twenty keys fall in bank 1 of subtable 0 at different rows, followed by
       keys that conflict with nothing. When the last conflicting key issues,
       27 sequence numbers are outstanding against 24 reorder entries at
       depth 12, and a result is overwritten.
     - Serious
     - The reorder entry is allocated at acceptance, and the registered
       readies need room for two keys in both the window and the reorder
       buffer.
     - ``+test=conflict`` with that key pattern, checking every result in
       order, also on a build at depth 16
   * - 2
     - Lookup 40, update 41, lookup 42. Entry 41 is never written, and
       retirement stops for good.
     - Serious
     - The update's reorder entry is marked done without a result.
     - ``+test=workload``, ``+test=update``
   * - 3
     - ``rst_n`` falls mid-cycle while a ready register is 1, and at the next
       edge a key is taken into logic that is being reset. The same holds for
       ``upd_ready`` and for random readies at power-up.
     - Serious
     - The readies and output valids are ANDed with the reset
       synchronizer's asynchronously asserted output.
     - The reset runs, with an assertion that no ready is 1 at an edge while
       its reset is asserted
   * - 4
     - A register port reset 1 ns after the request resets the held address
       and data inside the core's capture window, so a mix of bits is written
       to a wrong address. A core reset during a read shortens the
       acknowledge to 1.1 to 2.2 ns.
     - Serious
     - Only the handshake state is reset. The held address, data, write flag
       and read data have no reset and are loaded only outside the other
       side's use. An access is done once, again or not at all, never in
       part, and no register clears on read.
     - The reset runs, each reset asserted in every cycle of a register
       transfer
   * - 5
     - The 17th insert of keys that share all four buckets finds occupancy
       4, 4, 4, 4 and overwrites a live slot in subtable 0.
     - Serious
     - Nothing is written and the status is ``FULL``.
     - ``+test=update``, with seeds that make 17 keys collide
   * - 6
     - The ports open when the clear ends, about 260 cycles after reset,
       long before the seeds are written. An insert in between is stored
       under the reset seeds, later lookups miss and a second insert stores
       a duplicate.
     - Serious
     - ``CTRL.ENABLE``, reset to 0, holds the lookup and update readies low,
       and seeds can be written only while it is 0.
     - ``+test=regport`` (a seed write while enabled has no effect), and
       every run writes the seeds before enabling
   * - 7
     - Only lane 1 is held for an update injection. P1 on lane 0 is accepted
       while P2 waits on lane 1, then P3 and P2 are accepted with P3 as the
       older, and results return P1, P3, P2.
     - Serious
     - The two lookup readies are always equal and both fall in the
       injection cycle.
     - ``+test=workload``, with each lane refilled independently
   * - 8
     - With feed points outside the band, the inner macro of the north-west
       group draws 11.4 mA sideways over about 56 um of M6, for 55 mV with
       the kit's straps and 29 mV at the widest, against 21 mV.
     - Serious
     - An M7 pair stands at each band edge, and in and near the band the M6
       straps are 0.544 um wide at a pitch of at most 7.5 um for each net.
       The feed points are set by later case 2.
     - ``signoff ir`` in run r13 (17.0 mV on ``VDD``, 16.9 mV on ``VSS``),
       with the drop maps in ``runs/r13_clean_run.rst``
   * - 9
     - Slot 2 holds a flipped result bit. An insert into slot 3 recomputes
       parity over the whole bucket, and slot 2 then hits with a wrong
       result.
     - Minor
     - Parity is computed for the replaced slot only.
     - ``+test=parity``, inserting into another slot of the bucket in error
   * - 10
     - The depth rule compared a synthesis count with the finished block's
       50,000 cells, which include the clock tree and repair buffers, so it
       always chose depth 16.
     - Minor
     - The placed count is compared, and the depth must also hold 1.4 keys
       per cycle and meet the one-cycle grant.
     - ``runs/r01_trial_synthesis.rst``, ``runs/r02_first_placement.rst``
       and ``runs/r03_window_depth.rst``
   * - 11
     - About five hold buffers on each of some 1,200 macro input nets add
       about 6,000 cells that no budget holds.
     - Minor
     - The write data is timed as a two-cycle path, checked by an assertion
       in ``hlu_subtable``, and only addresses and enables get hold buffers.
     - Hold repair counts in ``runs/r12_clean_run.rst`` (2,455 hold buffers
       in all), and the assertion in every testbench run
   * - 12
     - The update outputs need about 0.41 ns from the middle of the strip to
       the west pins, of the 0.466 ns that the 610 ps budget leaves.
     - Minor
     - Every port's registers are placed at its pins.
     - Sign-off's ``slack`` check with the port budgets, in run r13
       (output setup +86 ps at SS, to ``upd_ready``)

Cases found later
-----------------

Reading the plan against the specification afterwards found three more.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Seeds rewritten in service leave the old entries in the table. They
       are looked up under the new seeds and miss, and inserting them again
       stores duplicates.
     - Serious
     - Seeds are written only while ``ENABLE`` is 0, and every seed write
       that is carried out clears the whole table before the ports reopen.
     - The seed-rewrite run
   * - 2
     - The IR drop was measured from M7 straps fed along their whole length.
       On a seven-layer chip nothing lies above M7, so the straps can only be
       fed at their ends, and the drop was understated.
     - Serious
     - The analysis places its sources only at the strap ends that a chip
       supply ring can reach: M7 and M5 on the north and south edges, M6 on
       the west and east edges. The grid is sized from that analysis.
     - ``signoff ir`` with those sources in run r13 (2.43% and 2.41%)
   * - 3
     - A slot with a parity error could never be matched, overwritten or
       reclaimed, so it stayed lost until the whole table was erased.
     - Minor
     - A slot in error never hits and counts as free in the occupancy and
       the slot choice, so a later insert overwrites it with fresh parity.
     - ``+test=parity``

Functional ECO 1
----------------

The plan of functional ECO 1 was reviewed in the same way before its
scripts were written, against the ``OCCUPANCY`` register of the HLU
interface and the layout of release 1.0. The fixes are in HLU functional
ECO 1 and in the HLU interface, Registers. "The ECO's clean run" below is
r14, which built release 1.0 and the ECO from a clean checkout and signed
off both (``runs/r14_clean_run.rst``).

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With the seeds at 0, an insert of key A with ``ERRINJ`` on slot 1's
       valid bit is counted and leaves slot 1 in error. A replace of A with
       ``ERRINJ`` on slot 1's parity bit repairs slot 1 as a valid entry of
       key 0. Deleting A takes the count to 0 with key 0 stored, and
       deleting key 0 takes it below zero, to 65,535.
     - Serious
     - The count is defined to follow the statuses modulo 2^16, not the
       valid bits, and the table manager clears the table after a parity
       error (HLU interface, Registers).
     - ``+test=occupancy`` in the ECO's testbench, with this sequence and its
       mirror (an entry put in error and inserted again, for a count above
       the entries stored), checked against the reference model
   * - 2
     - The read multiplexer of ``0x038`` feeds the D pins of the 16
       ``counter_low_read`` registers, so the old gates of their cones are
       swept. The ``[frozen]`` placement check then fails on the removed
       cells.
     - Serious
     - The ``[frozen]`` except list names the swept cells, with the reason.
     - Sign-off's ``frozen`` check in the ECO's clean run (r14)
   * - 3
     - Left on the bare ``clk`` stub, the new flops launch some 400 ps ahead
       of the capturing registers at the end of the tree, and miss hold by
       about 200 ps.
     - Serious
     - The new flops are hung on a ``clk`` leaf beside them, and one repair
       round for setup, hold and slew runs on the ECO's own cells.
     - Sign-off's ``slack`` check in both modes, in the ECO's clean run (r14)
   * - 4
     - Detailed route of the changed nets also moves untouched neighbours'
       wires and the clock trunk.
     - Serious, size unknown
     - None, because its size is not known until the ECO's run measures
       it.
     - ``nets_rerouted`` and the clock comparison in the ECO's run record
   * - 5
     - The chain nearest to the new flops can be chain 7, which holds only
       ``reg_clk`` flops, and would then mix two clocks.
     - Minor
     - The stitch takes chains of ``clk`` only.
     - Scan shift simulation on the ECO's layout, in the ECO's clean run (r14)
   * - 6
     - The patched RTL, synthesized by the block's own script, overwrites
       ``build/hlu/1_synth.v``, which the 1.0 layout and sign-off read.
     - Minor
     - The ECO synthesizes in a build folder of its own,
       ``build/eco1/synth``.
     - ``make signoff`` building both levels, in the ECO's clean run (r14)
   * - 7
     - CI places only the 1.0 level, so the ECO level gets no ``signoff run
       --early``.
     - Minor
     - CI runs ``signoff run --early`` on the ECO's synthesized netlist.
     - ``make ci``
   * - 8
     - With ``ERRINJ`` on bit 0 of an empty bucket, an insert of K1 puts its
       own slot in error and is counted. A second insert of K1 writes the
       slot afresh and is counted again, so the count is 2 with one entry
       stored and no slot in error. The interface said the count equals the
       entries stored while no slot is in error.
     - Minor
     - The equality is stated only while no parity error has been injected
       or read since the last clear, and the register is described as
       inserts less deletes (HLU interface, Registers).
     - ``+test=occupancy`` in the ECO's testbench, checked against the
       reference model
   * - 9
     - The last update's ``upd_done`` rises one edge before the clear
       leaves its pending state, and is counted one edge after it. The
       interface said every such update was counted before the clear
       started, and that a read of ``OCCUPANCY`` and ``UPDATES`` agree,
       which one access cannot show.
     - Minor
     - Both statements are given as the edges at which the counts change
       (HLU interface, Registers and Where requests meet).
     - ``+test=occupancy`` in the ECO's testbench
   * - 10
     - A new flop joins a clock leaf, whose wires are routed again, and the
       route also moves neighbours. No step times the layout between the
       ECO's route and sign-off, and the 1.0 hold margin at FF is 7.0 ps.
     - Serious
     - The repair round uses the flow's constraints, which time the scan
       paths for hold as well, and the ECO's final step extracts the
       routed layout and reports setup and hold at SS and FF. A miss at
       sign-off is mended by a further scripted ECO round on the routed
       database.
     - Sign-off's ``slack`` check in both modes, in the ECO's clean run (r14)
   * - 11
     - A new flop stitched with the wrong polarity, or to the wrong side of
       a link, breaks its chain while every check of the sign-off command
       passes, since ``equiv`` compares in functional mode.
     - Serious
     - ``make signoff`` runs the project's own scripts on the ECO layout as
       well: the scan shift simulation at the chain lengths traced from the
       ECO database, the four-state simulation of the patched RTL, the
       clock report, the SLVT share and the checks of the views.
     - The ``eco1-*`` steps of ``make signoff``
   * - 12
     - A 1.0 scan link that carries hold buffers is cut at the flop ahead
       of them, which leaves the buffers driving nothing.
     - Minor
     - The link is cut at the scan input of the flop after the new one, so
       the hold buffers stay on the link into the new flop and none is left
       without a load.
     - Scan shift simulation on the ECO's layout
   * - 13
     - The except list is written from the ECO's own reports, so a sweep
       that removed too much would be excused, and a resize outside the
       repair step would not be reported.
     - Minor
     - The repair step stops if any 1.0 cell changed master or was
       removed, the ECO configuration bounds ``cells_resized`` at 0, and
       ``equiv`` proves the whole netlist against the patched one. No
       separate expected sweep is computed.
     - Sign-off's ``frozen``, ``equiv`` and goals in the ECO's clean run (r14)
   * - 14
     - Copying the whole patched cone of the 16 read registers rewires the
       96 counter output nets and the address decode, where 16 multiplexers
       ahead of the old cone would serve.
     - Minor
     - None. The ECO takes the patched netlist's cones, so that the layout
       matches the synthesized netlist that ``equiv`` compares with.
     - ``nets_rerouted`` in the ECO's run record
   * - 15
     - The new decode of ``upd_done`` and ``upd_status`` loads the output
       registers of the update port, whose 1.0 flops cannot be resized, so
       the port's output timing and its Liberty arcs change.
     - Minor
     - The port budgets are timed by sign-off on the ECO layout, and the
       hand-off views of release 1.1 (abstract, netlist, SDC and timing
       models) are written from the ECO database.
     - Sign-off's port checks and ``rebuilt`` in the ECO's clean run (r14)

Release 2.0
-----------

The plan of release 2.0 (HLU design plan, Clock tree and Spare cells, and
the room rule in the HLU interface, Issue and ready timing) was reviewed in
the same way before its scripts were written. The review of release 1.1
added three findings, listed after the cases.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - 98 spare SDFH flops placed before stitching break the shift with SE
       tied, and placed after it they fail the floorplan check's chain
       count.
     - Serious
     - Spare flops have SE on ``scan_en`` and D tied, and are created after
       tie repair and before stitching, so that each joins the nearest chain
       of its clock.
     - ``make check-floorplan`` (chains and spares) and ``make scan-shift``
       through all eight chains at their new lengths (s1)
   * - 2
     - An ICGx1 adds 46 to 75 ps at SS. Balanced as a sink, a gate puts its
       registers one gate delay late, the spread passes 60 ps, and port
       registers behind gates drift toward sign-off's 55.6 ps with no stage
       after routing left to mend them.
     - Serious
     - The tree balances register clock pins. Each gate sits at its
       registers' centre and is fed from a sub-tap, plain registers hang on
       leaf buffers behind the same sub-taps, and the drivers are sized
       against the registers' mean.
     - ``make clock-report`` at SS on the tree (t1) and on the final layout,
       and sign-off's port-register check
   * - 3
     - The macros' typical-only hold does not scale with the tree (the FF
       tree is about 0.63 of SS), so macros 40 ps early at FF are 64 ps
       early at SS, and a spread over every sink reads about 94 ps.
     - Serious
     - The spread is taken over the flops, and the macro clock pins have a
       window of their own, 20 to 80 ps ahead of the flops' mean at SS.
     - ``make clock-report`` (macro window) and sign-off's hold at every
       macro pin at FF
   * - 4
     - An even grid of about 640 spares leaves some 108 gates and 24 flops
       within 60 um of the counters, too few for a change like ECO 1.
     - Serious
     - Six groups beside the counter and control registers hold at least
       19 flops and 332 gates within 40 um, with a lighter grid elsewhere.
     - The floorplan check's spare rule on the placed spares (s1: 28 flops
       and 418 gates within 40 um, every register within 25.7 um of a group)
   * - 5
     - A registered room rule cannot count the grant of its own cycle, so
       the eighth place may fill only in some cycles.
     - Minor
     - The interface states when the window holds ``WINDOW_DEPTH`` keys.
     - The bench's window bound at every edge and ``+test=window_fill``
   * - 6
     - Tie-fanout repair after the spares would give every spare input a
       tie of its own.
     - Minor
     - Tie repair runs before the spares are created, and the spare gates
       and ties are ``dont_touch``.
     - The repair session of s1, which left every spare gate and tie as made
   * - 7
     - A change in the register port's front end would find no ``reg_clk``
       flop nearby.
     - Minor
     - The front end's group holds two ``reg_clk`` spare flops.
     - The floorplan check's spare rule (its failing case removes that group)
   * - 8
     - The record, the hand-off views and CI's early row were written for
       release 1.x.
     - Minor
     - The ``hlu_eco1`` row leaves ``signoff/pending``, and the clean run
       of 2.0 writes the record and the views.
     - The release run of 2.0
   * - 9
     - The tree was judged at SS alone, while clock pins may see 60 ps at TT.
     - Minor
     - The clock report judges sink slew at TT, and the tree's sizing rounds
       hold 75 ps at SS.
     - ``make clock-report`` at TT (t1)
   * - 10
     - 10 ps of hold at FF costs hold buffers.
     - Minor
     - The repair margin after routing is 12 ps, and the hold buffers are
       counted in the run record.
     - r16: +11.4 ps at FF in both modes with 2,164 hold buffers, against
       +7.0 ps with 2,455 in release 1.0

Findings from the review of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 1
     - ECO 1 copied the core reset gating, so the clock-to-output arcs of
       the readies, result valids and update outputs were 11.1 to 13.7 ps
       later at SS in release 1.1 than in release 1.0.
     - Minor
     - ``OCCUPANCY`` is in the RTL, and synthesis gives one core reset
       gating. The arcs of the 2.0 timing models are compared with 1.0's,
       and each that moved by more than 2 ps is traced to its clock and
       data parts.
     - ``make compare-models`` and ``make port-arcs`` against release
       1.0 on r16: the late arcs still start at the reset synchronizer,
       whose clock arrives 123.0 ps earlier at SS, and their data parts
       moved by -57.6 to +30.2 ps with placement (HLU release notes,
       Release 2.0)
   * - 2
     - The integration tables (pin map, clock trees, Vt mix) were still
       r13's, and the chip must re-balance its clock to the block's new
       insertion.
     - Serious
     - The tables are generated again from the release run of 2.0, and the
       integration notes give the insertion that the chip balances to at
       SS, TT and FF, against release 1.0's.
     - ``make integration-tables RUN=r16`` and the HLU integration
       notes, Release 2.0
   * - 3
     - ``signoff run --release`` was not run at release 1.1's release commit
       itself.
     - Minor
     - It runs at the release commit of 2.0, and only a commit that changes
       documents may follow it.
     - The release commit's ``make signoff`` with ``--release`` on r16's
       build (``runs/r16_clean_run.rst``, Release run)

Metal-only ECO 2
----------------

The plan of ECO 2 (HLU design plan, Metal-only ECOs, and HLU interface,
Registers) was reviewed before work on it began. Each case below has a fix
and a test or run that covers it. ``make signoff`` runs ECO 2's lane, its
sign-off and its own checks, and ends ``signoff: OPEN`` on the misses that
``signoff/pending`` lists until ECO 2 closes.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The peak flops behind a clock gate that no spare provides. The cone
       cutter stops at the gate, and a taken spare flop sits on an ungated
       leaf, so inserts to 5 and one delete make the register read 4.
     - Serious
     - A clock gate that the patched synthesis gives new flops becomes a
       select on D in the cut, with the flop's own output as the hold path.
       The patched synthesis of ECO 2 gives the peak flops no gate.
     - ``peak`` and ``peak_cycle`` in gate simulation on the ECO netlist and
       ``equiv`` against the patched netlist (sign-off of ``hlu_eco2``)
   * - 2
     - A clear that does not restart the peak. An update counted at the
       first edge after the clear's start holds ``OCCUPANCY`` at its old
       count plus one until the second edge, and a peak restarted at the
       start keeps it.
     - Serious
     - The peak restarts from the registered clear signal that returns
       ``OCCUPANCY`` to 0, at the same edge.
     - ``peak_clear``, which sweeps a read, a write and an update across
       every edge of the clear; copies restarted at the start or one edge
       early fail it
   * - 3
     - The spare rule of the floorplan check fails on the ECO layout: about
       12 flops and 200 gates stay free beside the counters and some 200
       spares are wired.
     - Serious
     - With the mapping's table of used spares, the rule applies its tie and
       open-output rules to free spares only, checks the used ones wired,
       keeps the 30 um coverage rule and reports the capacity left beside the
       counters against ECO 1's size.
     - ``make check-floorplan SPARE_MAP=...`` on the ECO layout, and
       ``check-floorplan-eco-fails`` on a copy with a free spare's input off
       its tie
   * - 4
     - The whole counter read mux remapped from spares.
     - Minor
     - The patched RTL keeps the 2.0 mux as ``counter_low_select``, and the
       cut takes the nets of the frozen layout with the same function as
       boundaries, so one term is ORed in at the D pins of
       ``counter_low_read``.
     - The cut's boundary list (16 mux nets among 75 boundaries)
   * - 5
     - Hold cells missing from the demand.
     - Minor
     - Buffers for fanout are counted in the mapping's table of demand
       against supply. The lane has no hold repair step yet. On m1 none was
       needed: sign-off's hold checks passed in both modes at FF.
     - ``spare_demand.txt`` of the mapping, and sign-off's ``slack`` on m1
       (run record m1)
   * - 6
     - Clock figures moving with new coupling.
     - Minor
     - The clock report runs on the ECO layout against its limits, and the
       change from 2.0's figures is recorded.
     - ``make signoff``, step ``eco-clock-report``
   * - 7
     - The integration notes' ID check.
     - Minor
     - The bring-up steps accept both IDs and say which has the register.
     - HLU integration notes, Register programming after reset

Findings from the trials of ECO 2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run records m1 and m2 found the following in the lane and in the layout that
it works on.

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 1
     - The cone cutter took the first frozen net by name of each function,
       a decode net 50 um from the counters driven by an x1 inverter, and
       loaded it with a long wire: setup at SS missed by 271 ps on m1.
     - Serious
     - A frozen gate's net is a boundary only if it arrives by 600 ps at SS
       and lies within 30 um of a changed register, the nearest net of the
       function is taken, and the mapping may take a buffered copy of it.
     - ``meco-arrivals``, ``meco-cut``, ``meco-map``; the estimates of run
       record m2
   * - 2
     - One greedy pass of spare assignment swings the estimated slack at
       the peak flops between -481 and +226 ps with the share of each group
       that it may take, since the cells placed last go to far groups.
     - Serious
     - The assignment runs in passes ordered by each cell's least slack so
       far, until an assignment repeats: +112.6 ps after six passes at half
       of each group.
     - ``flow/meco/map_passes.py``; run record m2
   * - 3
     - The spare groups beside the counters stand among the counter logic,
       and the router cannot connect much more than half of their cells
       among the frozen wires: at the density that meets setup, 179 to 259
       violations remain after a round on M2 to M5, or on M2 to M6, mostly
       M2 shorts and end-of-line rules in g02 to g05.
     - Serious
     - Not fixed. A metal-only change cannot move the spares. The next
       full-layer release should give the counter spares routing room (a
       lower local density or groups spread along the strip), and a plan
       for a change of ECO 2's size should count routing room beside the
       spares as well as their number.
     - Run record m2, Route; the route of r17's ECO layout (run record
       r17); on release 2.0's layout as the present build machine rebuilds
       it, 485 router violations at sign-off (run record r19, listed in
       ``signoff/pending``)
   * - 4
     - Sign-off's ``rtl`` check failed 3,349 registers of m1 (307 registers
       of the RTL without a partner), while ``equiv`` against the patched
       netlist passed.
     - Minor
     - Not reproduced. The same check with ``files.synth`` at release 2.0's
       synthesis proved every register of m1 equal to the patched RTL, and
       on r17's ECO layout the whole run's check passes with the patched
       synthesis. The cause in m1's netlist was not found.
     - Sign-off's ``rtl`` on r17's ECO layout (run record r17)
   * - 5
     - A register's output taken as a boundary may be wired above the ECO's
       layers: on r17 the mapping loaded ``command_address[3]``'s output,
       wired on M6, and the route of that net on M2 to M5 removed a VIA56,
       so sign-off's ``frozen`` check failed on V5 and M6.
     - Serious
     - The mapping takes no net wired above the ECO's layers as a boundary,
       the boundary's own net included; a buffered copy below them serves,
       or the mapping fails.
     - ``frozen`` on r17's ECO layout found it; on the layout of the mended
       mapping, routed for one round, ``frozen`` passes 10 of 10 (run record
       m2, The lane after r17)

Findings from the review of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 3 34 8 33 22

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - 1
     - The README was 15.5 kB, and the specification asks for a short one.
     - Minor
     - The README keeps the design, picture, targets, releases, open items,
       tools, test command and full rebuild. The make targets, the rebuild's
       details and the RTL freeze moved to the HLU design plan, the
       hand-off notes to the HLU integration notes.
     - The README (7.3 kB with release 2.1's entries)
   * - 2
     - The static IR drop has 1.5 mV of margin, at the four SLVT tap buffers
       of tap 3, and the counter spares that ECO 2 takes into use stand
       beside them.
     - Serious
     - The drop at tap 3's point and at the used spares is recorded before
       and after the change. Spreading the tap buffers is a full-layer
       change and stays open.
     - ``flow/meco/ir_points.py`` on sign-off's drop maps of r16 and m1:
       19.5 mV on VDD at tap 3 before and after (run record m1), and
       ``make signoff``, step ``eco-ir``
   * - 3
     - The clock spread has 1.1 ps of margin, and a metal-only change cannot
       mend the tree.
     - Serious
     - The clock report runs on the ECO layout, and a miss is listed with
       its figure.
     - The clock report on m1: spread 52.2 ps at SS on its own SPEF (run
       record m1)
