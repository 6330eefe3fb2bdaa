HLU verification
================

The HLU is verified at its ports by one self-checking testbench, ``hlu_tb``,
written from the HLU interface. It drives both lookup lanes, the update port
and the register port with their own clocks and resets, and holds the design
to three references in every run:

* the reference model in ``model/hlu_model.sv``, which checks each result
  against every table state that the key could see while it was in flight,
  each update status and the register values read back
* a grant and retirement model, exact to the edge, which follows the rules of
  the HLU interface (Issue and ready timing). It checks the readies in both
  directions, the number of results at each edge, the intake of update keys
  and ``DEFERRALS``. It also checks the window bound of the interface after
  every edge and that update writes never block the grant in consecutive
  cycles (see Window occupancy).
* port rules: equal lookup readies, ``res1_valid`` only with ``res0_valid``,
  ``upd_status`` 0 without ``upd_done``, and readies and valids at 0 while
  their reset is asserted

``make bench`` builds the testbench in Verilator and runs the sign-off runs
listed in ``design.json``.

============================ =================================================
Run                          Main subject
============================ =================================================
``+test=workload``           Random lookups on both lanes with an update every
                             64 cycles, keys per cycle (at least 1.4), counters
                             read under traffic
``+test=latency``            Keys without bank conflicts, latency of exactly
                             8 edges, lanes never stalled
``+test=update``             Every update outcome, seventeen keys on one set of
                             buckets, lookups during updates
``+test=conflict``           Bank conflicts, a full window, shared reads and
                             deferrals
``+test=regport``            Registers, unmapped addresses, seed and clear
                             writes while enabled, disable under traffic
``+test=parity``             Slots in error, ``ERRINJ``, ``PARITY``, counter
                             carries at multiples of 65536
``+test=seeds``              Seed rewrites and table clears
``+test=reset_traffic``      Each reset alone and both together in traffic, at
                             their minimum lengths
``+test=reset_transfer``     Each reset in every core cycle of a register
                             transfer
``+test=window_fill``        Both lanes on keys that use the bank written by
                             a stream of updates, under random seeds and then
                             on keys stored in subtable 3. Each part must
                             fill the window.
============================ =================================================

OCCUPANCY
---------

``OCCUPANCY`` (HLU interface, Registers) came with release 1.1, as
functional ECO 1, and is part of the RTL from release 2.0. Its testbench and
reference model changes, which release 1.1 kept as patches beside the frozen
sources, are in ``tb/`` and ``model/``. The model
counts ``INSERTED`` up and ``DELETED`` down modulo 2^16, clears the count
with every table clear and the core reset, and keeps the number of entries
stored beside it. ``OCCUPANCY`` is checked exactly wherever the other
counters are, and under traffic it must equal a value that the model held
during the read. Two runs are added:

========================== ==========================================================
Run                        Main subject
========================== ==========================================================
``+test=occupancy``        The parity sequences of the ECO's review (the count at 0
                           with a key stored, then 65,535, and a count above the
                           entries stored), reads paired against a finishing update
                           at 32 offsets, the address decode around ``0x038``,
                           clears, core and register port resets, and 150 random
                           updates checked against the model and the entries stored
``+test=occupancy_clear``  With ``+reg_period_ns=0.25``, the read sweep at a second
                           clock ratio, and ``CLEAR`` and seed writes requested
                           while an update is in progress. The register port runs
                           at 4 GHz here, outside the specified clocks, because at
                           250 MHz the two writes that a clear needs always come
                           after the update has finished.
========================== ==========================================================

Sign-off's mutation check on the patched design drew no mutant in the new
logic. Its survivors were the four of release 1.0, listed below with their
release 2.0 verdicts. Mutant 12 lies on line 381 of ``hlu_regport.sv`` with
``OCCUPANCY`` in place, which holds the same ``core_rdata`` register, moved
down by the new counter's lines. The paired reads assume that the core cycle
on which a read lands depends only on the clock phase, which holds in the
zero-delay simulation.

OCCUPANCY_PEAK (release 2.1)
----------------------------

``OCCUPANCY_PEAK`` and the new ``ID`` (HLU interface, Registers) come with
release 2.1 as metal-only ECO 2. Their model and testbench changes are patches
in ``eco/2``, applied to a copy with the RTL patch by ``make feco-src
ECO=eco/2``. The model follows the count with an unsigned compare after each
counted update, restarts at 0 with a clear and the core reset, and takes the
count on a write to ``0x03C`` whatever its data. Every run that checks the
counters also checks the peak, and the register run checks that ``0x03C``
reads back the count, not the data written.

Sign-off allows twelve runs, so a run may give ``+test`` a list. Each test of
a list starts from a power-on of its own, with the seed it had alone, and its
output is the same as when it runs alone. The patched ``design.json`` has
these runs:

============================================ =================================================
Run                                          Main subject
============================================ =================================================
``+test=workload``                           As in release 2.0, and the peak read in flight
``+test=latency,update``                     The two runs of release 2.0
``+test=conflict``                           As in release 2.0
``+test=regport``                            As in release 2.0, with ``0x03C`` written and
                                             read, and ``0x040`` as the unmapped word
``+test=parity,seeds``                       The two runs of release 2.0
``+test=reset_traffic,reset_transfer``       The two runs of release 2.0
``+test=occupancy``                          As in release 2.0, reading the peak too
``+test=occupancy_clear``                    As in release 2.0
``+test=window_fill``                        As in release 2.0
``+test=peak,peak_cycle,peak_write``         Read after reset, rise and hold, restarts by
                                             writes with ``ENABLE`` 0 and 1 and by clears, the
                                             decode around ``0x03C``; the one-edge lag at the
                                             cycle (33 leads against ``OCCUPANCY`` reads); a
                                             write beside an insert or a delete at 32 leads
``+test=peak_clear``                         With ``+reg_period_ns=0.202`` (11 register
                                             periods in two core periods), a read of
                                             ``OCCUPANCY``, a read of the peak and a write
                                             swept across every edge of a clear held behind an
                                             insert, which is counted at the first edge after
                                             the clear's start
``+test=peak_wrap,peak_reset``               The count wrapped below zero by injected parity
                                             errors (the peak reads ``0xFFFF`` and keeps it);
                                             the core reset alone in mid-update, at
                                             ``upd_done`` and in traffic, the register port
                                             reset alone while updates finish, and a write cut
                                             by a reset
============================================ =================================================

All twelve runs pass on the patched RTL, and 15 of the 18 tests fail on the
2.0 RTL. Copies of the patched RTL with one fault each were run through the
bench:

========================================== =============================================
Fault                                      Runs that fail
========================================== =============================================
Peak not restarted by the clear            conflict, parity, occupancy, occupancy_clear,
                                           peak, peak_clear, peak_wrap
Restarted one edge early                   peak_clear
Write ignored while ``ENABLE`` is 1        peak, peak_wrap
Signed compare                             occupancy, peak_wrap
No one-edge lag                            peak_cycle, peak_clear
========================================== =============================================

A copy in which a write takes priority over the clear passes every run. The
two differ for one cycle only (a read at the third edge after the clear's
start of a write at the second), and register accesses are at least eight
core cycles apart, so no access at the ports can see it.

Sign-off's mutation and coverage checks on the patched design passed (a run
of ``signoff run signoff/hlu_eco2.toml --only lock,design,bench,coverage,mutants``
with the eighteen single runs). No mutant was drawn in the new logic, and the
survivors were mutants 12 and 100 of release 2.0.

Window occupancy
----------------

Let W(c) be the number of valid window entries in core cycle c, L(c) the
number of keys in the lane input registers or the update key in the hash stage
(``lanes`` in ``hlu_intake``), and G(c) the number of keys granted in cycle c.
Then W(c+1) = W(c) + L(c) - G(c), and with D = ``WINDOW_DEPTH`` the window
never holds more than D keys:

* If L(c) comes from lookups, the readies were 1 in cycle c-1, so
  ``window_fits`` held in cycle c-2. This gives W(c) <= D - 1 - G(c-1),
  because the keys that entered the lane registers in cycle c-1 are at most
  the arrivals that the rule counted. Hence W(c+1) <= D + 1 - G(c-1) - G(c).
* The grant issues the oldest key unless an update write blocks it.
  ``write_block`` is high for one cycle of each update, and during a table
  clear, which starts only when the engine is empty. G is therefore 0 with
  keys in the window in at most one of two consecutive cycles. If the window
  was empty instead, W(c+1) is at most 4.
* If L(c) is an update key, ``window_fits_single`` held in cycle c-1, so
  W(c+1) <= D - G(c). No write can block the oldest key in cycle c, because
  the update being taken is the only one in progress, so W(c+1) <= D - 1.
* If L(c) is 0, the window does not grow.

W(c+1) = D therefore needs a cycle c-1 or c in which keys were pending and
none was granted. In that cycle a write blocks the oldest key, and every
younger key is blocked too or conflicts with the oldest. In every other
cycle the window holds at most D - 1 keys. At the design's depth of 8 all
eight places can hold a key. The HLU interface (Issue and ready timing) and
the HLU design plan (Window depth) state the same bound.

Every run checks the bound through the grant model, which is tied to the
design by the readies and the result counts at each edge. A run fails if the
window holds more than D keys after an edge, or exactly D keys where the
grant issued a key at both of the two edges before, or if update writes block
the grant at two consecutive edges. The model counts the edges with a full
window and, among them, those where the write left some pending key
unblocked.

The sign-off bench check with the 2.0 rule gives these figures against the
release 1.x rule (r13):

============================== ================ ================
Figure                         Release 1.x      Release 2.0
============================== ================ ================
Workload, keys per cycle       1.654            1.735
Latency without conflicts      8 cycles         8 cycles
Most keys in the window        7                8
Full-window edges, window_fill (no such run)    80 and 80
============================== ================ ================

``make bench-depth`` passes at both ends of the depth range, with 1.739 keys
per cycle on its workload run at depth 8 and 1.953 at depth 16, where the
conflict run filled all 16 places at 3 edges.

Six other runs filled the window as well. In ``conflict`` the write had
blocked every pending key at each of its 7 full edges. In ``update``,
``workload``, ``occupancy``, ``regport`` and ``reset_traffic``, at 14 edges in
all, the write had blocked the oldest key while some younger key was not
blocked but conflicted with the oldest, so a full window does not need every
pending key to be blocked. In ``window_fill`` every key uses the written bank,
and in each of its two parts every one of the 40 inserts and 40 deletes filled
the window once.

The window checks were seen to fail on the release 1.x intake, with
``window_fits`` taken from release 1.1, in a copy of the RTL under ``build/``,
on the random-seed part of ``window_fill``. With the committed testbench the
run failed at once on the readiness check (readies 0 at edge 6616 with room: 5
keys pending, 9 outstanding, 2 arriving). With the testbench's room rule also
set back to release 1.x, the readies passed and the run failed on its own
requirement alone (the window never held 8 keys, at most 7).

Note also that the data of a window position that is not valid reaches no
output. The grant and the ``held`` signal mask each position with its valid
bit, the issue registers load only granted positions, and a new key's
conflict bits are stored only against the valid positions below it. An
entry moves down the queue together with its valid bit, so a position that
takes data from an invalid one becomes invalid itself, and it is loaded
whole from the intake before it is valid again.

Mutation check
--------------

``signoff run signoff/hlu.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic, numbered below as in its ``mutants.csv``.
The draw with the 2.0 room rule is the one of release 1.x. Before
``window_fill`` had its stored-key part, the same four mutants survived as
in release 1.x (27 of 30 and 19 of 20 caught). Mutants 2 and 21 act only on
the window's last place, which the 1.x rule never filled and the 2.0 rule
does, and the stored-key part now catches both (29 of 30 and 19 of 20).
Mutant 12 needs a counter to reach 2^29, and mutant 100 changes no output.

=== ====================== ==================================== ===========================
No. Place                  Mutation                             Verdict
=== ====================== ==================================== ===========================
2   ``hlu_window.sv:152``  ``g_shift[6].keep`` stuck at 1 in    Caught by ``window_fill``
                           bit 42 of ``entry_shift``
12  ``hlu_regport.sv:381`` ``core_rdata[29]`` stuck at 0        Needs 2^24 cycles of
                                                                traffic
21  ``hlu_window.sv:225``  ``g_position[7].stored[85]`` stuck   Caught by ``window_fill``
                           at 0
100 ``hlu_intake.sv:124``  ``window_need_single <=              Changes no output
                           WINDOW_DEPTH + 2`` inverted in
                           ``window_fits_single``
=== ====================== ==================================== ===========================

Mutant 2
~~~~~~~~

Each queue position takes exactly one of three sources in every cycle: its
own entry (``keep``), the entry one place above (``one``) or the entry two
places above (``two``). With ``keep`` of position 6 stuck at 1 on bit 42 (key
bit 42), the old bit 42 of position 6 is ORed into the key that moves down
from position 7. Position 7 holds a key whenever the window is full, and the
next grant moves it to position 6. In the stored-key part of ``window_fill``
the lanes take pairs whose older key has bit 42 set and whose younger key
has it clear, so the moved key compares as another key and a stored key
returns a miss.

Mutant 12
~~~~~~~~~

This mutant is not equivalent. ``core_rdata`` is loaded at every register
access, and no value that it can load has bit 29 set except a counter at 2^29
or more. ``ID`` (``0x484C5501``) has bit 29 clear, and every other register
apart from the counters is at most 10 bits wide. The fastest counter is
``PARITY``, which rises by at most 32 per cycle (two keys, each reading
sixteen slots in error). Bit 29 is therefore first read as 1 after about
16.8 million cycles, or 18.6 ms of core time. Verilator simulates the HLU and
its testbench at about 22,000 core cycles per second, so such a run takes
about 13 minutes and cannot join the sign-off runs, which must finish within
40 seconds together.

The run ``+test=counter_top`` reaches the bit. ``make bench-counter-top``
runs it on the ``make bench`` build, and ``make signoff`` runs it as one of
its own steps::

   build/bench/obj/hlu_tb +test=counter_top +seed=10 +time_limit_us=25000 +period_ns=1.111

It puts all sixteen slots of bucket 0 in error, keeps both lanes busy until
``PARITY`` passes 2^29, and reads it back exactly. It is not part of
the sign-off bench or of the mutation check, so the sign-off still counts this
mutant as a survivor.

Mutant 21
~~~~~~~~~

Bit 85 of a window entry is bit 9 of the subtable 3 index (row bit 7). A key
written into position 7 loses the bit and reads the wrong row of subtable 3
for the rest of its life. In the stored-key part of ``window_fill`` every
lookup key is stored in subtable 3 and half of them have row bit 7 set, so
such a key returns a miss.

Mutant 100
~~~~~~~~~~

``window_fits_single`` admits an update key when W + L + 1 is at most D, at
most D + 1 with one key granted, or at most D + 2 with two granted, and its
result counts only while an update waits. Two keys granted include one, so
the third term matters only where W + L + 1 is more than D + 1. From the
window bound, W + L is at most D in every cycle except those after a grant
that issued nothing, with lookups in the lane registers or no key there.
Such a grant is stopped by an update write, and no other update can wait
until that update's ``upd_done``, two edges after the blocked issue. Where
an update waits, W + L + 1 is therefore at most D + 1, and the inverted third
term (more than D + 2) is never true there. The mutant is equivalent at every
depth from 8 to 16.

Hand-applied mutations
~~~~~~~~~~~~~~~~~~~~~~

Mutants 2 and 21 were applied by hand to copies of the RTL under ``build/``,
and the testbench was built on each copy. The long run was made on the
unchanged design.

=========================== ================================================
Mutation                    Result
=========================== ================================================
None                        All twelve sign-off runs pass. ``counter_top``
                            passes in 761 s, and ``PARITY`` reads
                            ``0x20200098`` after 16,844,466 cycles.
Mutant 2                    ``window_fill`` fails at the first full window
                            of its stored-key part, with a miss for a
                            stored key (result ``0xb122`` expected)
Mutant 21                   ``window_fill`` fails at the second full window
                            of its stored-key part, with a miss for a
                            stored key (result ``0x1d9`` expected)
=========================== ================================================
