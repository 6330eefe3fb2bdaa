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
