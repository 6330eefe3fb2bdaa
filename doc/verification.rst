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
  and ``DEFERRALS``. It also checks that the window never holds more than
  ``WINDOW_DEPTH`` - 1 keys.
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
logic. Its survivors are the four listed below for release 1.0. Three are on
the same lines; mutant 12 is on line 381 of the patched ``hlu_regport.sv``,
which holds the same ``core_rdata`` register, moved down by the new counter's
lines. ``make bench-counter-top`` runs on the 1.0 bench only, so on the
patched design mutant 12 rests on the argument below without a run. The paired reads assume that the core cycle on which a read lands
depends only on the clock phase, which holds in the zero-delay simulation.

Window occupancy
----------------

Three of the mutation arguments below rest on one property of the window.
Let W(c) be the number of valid window entries in core cycle c, L(c) the
number of keys in the lane input registers or the update key in the hash stage
(``lanes`` in ``hlu_intake``), and G(c) the number of keys granted in cycle c.
Then W(c+1) = W(c) + L(c) - G(c), and with D = ``WINDOW_DEPTH`` the window
never holds more than D - 1 keys:

* If L(c) comes from lookups, the readies were 1 in cycle c-1, so
  ``window_fits`` held in cycle c-2. This gives W(c) <= D - 2 - G(c-1),
  because the keys that entered the lane registers in cycle c-1 are at most
  the arrivals that the rule counted. Hence W(c+1) <= D - G(c-1) - G(c).
* The grant issues the oldest key unless an update write blocks it.
  ``write_block`` is high for one cycle of each update, and during a table
  clear, which starts only when the engine is empty. G is therefore 0 with
  keys in the window in at most one of two consecutive cycles. If the window
  was empty instead, W(c+1) is at most 4.
* If L(c) is an update key, ``window_fits_single`` held in cycle c-1, so
  W(c+1) <= D - G(c). No write can block the oldest key in cycle c, because
  the update being taken is the only one in progress.
* If L(c) is 0, the window does not grow.

At the design's depth of 8 the window thus holds at most 7 keys, and its last
place (position 7) is never valid. The HLU interface (Issue and ready timing)
and the HLU design plan (Window depth) state the same bound. Every run checks
it through the grant model, which is tied to the design by the readies and the
result counts at each edge.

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
Four of them survive the sign-off runs. Three change no output under any
inputs from reset, and the fourth needs a counter to reach 2^29.

=== ====================== ==================================== ===========================
No. Place                  Mutation                             Verdict
=== ====================== ==================================== ===========================
2   ``hlu_window.sv:152``  ``g_shift[6].keep`` stuck at 1 in    Changes no output
                           bit 42 of ``entry_shift``
12  ``hlu_regport.sv:353`` ``core_rdata[29]`` stuck at 0        Needs 2^24 cycles of
                                                                traffic
21  ``hlu_window.sv:225``  ``g_position[7].stored[85]`` stuck   Changes no output
                           at 0
100 ``hlu_intake.sv:122``  ``window_need_single <=              Changes no output
                           WINDOW_DEPTH + 2`` inverted in
                           ``window_fits_single``
=== ====================== ==================================== ===========================

Mutant 2
~~~~~~~~

Each queue position takes exactly one of three sources in every cycle: its
own entry (``keep``), the entry one place above (``one``) or the entry two
places above (``two``). With ``keep`` of position 6 stuck at 1 on bit 42 (key
bit 42), the old bit 42 of position 6 is ORed into its new value whenever it
takes another source. That source is position 7 or position 8, and position 8
is the constant zero beyond the queue. Neither is ever valid, so position 6
becomes invalid in every cycle in which the mutation acts, and its data is
unused until a new key is written there whole. The mutant is equivalent at
the design's depth of 8.

Mutant 12
~~~~~~~~~

This mutant is not equivalent. ``core_rdata`` is loaded at every register
access, and no value that it can load has bit 29 set except a counter at 2^29
or more. ``ID`` (``0x484C5501``) has bit 29 clear, and every other register
apart from the counters is at most 10 bits wide. The fastest counter is
``PARITY``, which rises by at most 32 per cycle (two keys, each reading
sixteen slots in error). Bit 29 is therefore first read as 1 after about
16.8 million cycles, or 18.6 ms of core time. Verilator simulates the HLU and its testbench at about 18,000 core
cycles per second, so such a run takes about 15 minutes and cannot join the
sign-off runs, which must finish within 40 seconds together.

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

Bit 85 of a window entry is bit 9 of the subtable 3 index (row bit 7).
Position 7 is never valid at the design's depth of 8, so its stored entry,
including this bit, reaches no output. The mutant is equivalent.

Mutant 100
~~~~~~~~~~

``window_fits_single`` admits an update key when W + L + 1 is at most D, at
most D + 1 with one key granted, or at most D + 2 with two granted. From the
window bound, L = 2 implies W <= D - 2 and L <= 1 implies W <= D - 1, so
W + L + 1 is never more than D + 1. Two keys granted include one, so the
second term already holds wherever the third does, and the inverted third term
(more than D + 2) is never true. The mutant is equivalent at every depth.

Hand-applied mutations
~~~~~~~~~~~~~~~~~~~~~~

Each mutation was applied by hand to a copy of the RTL under ``build/``, each
behind a plusarg of its own so that one build served all four. The testbench
was built on that copy and run with every sign-off run. The long run was made
on the same copy and on the unchanged design.

=========================== ================================================
Mutation                    Result
=========================== ================================================
None                        All nine sign-off runs pass. ``counter_top``
                            passes in 923 s, and ``PARITY`` reads
                            ``0x20200098`` after 16,844,433 cycles.
Mutant 2                    All nine sign-off runs pass
Mutant 12                   All nine sign-off runs pass. ``counter_top``
                            fails, with ``PARITY`` read as ``0x00200098``
                            against ``0x20200098``.
Mutant 21                   All nine sign-off runs pass
Mutant 100                  All nine sign-off runs pass
=========================== ================================================

The window bound check was seen to fail on a run that tells the testbench a
depth of 7 while the design has 8 (``+window_depth=7``). It reported 9 edges
with 7 keys in the window.
