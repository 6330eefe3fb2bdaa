HLU protocol models
===================

The lookup and update protocol of the HLU is checked with two Murphi models
before the RTL relies on it. The message model treats every unit as a state
machine that exchanges messages with the others at any delay. The pipeline
model follows the engine edge by edge with the window, grant, bank ports,
reorder buffer, update unit and table clear. Both are explicit-state models
checked by rumur, with every reachable state visited, so a pass is a proof
for the sizes below and for nothing larger.

The models live in ``model/murphi``. ``make model`` builds and runs both, and
``make model-faults`` runs the fault variants in ``tests/cases``. Neither runs
in CI. The rumur output is compiled with ``cc -O2 -mcx16`` and run on two
threads. A run that gives no verdict within five minutes fails, and so does
a model that does not translate, compile or print its state count.

Results
-------

======================= ============ ============ ===========================
Model                   States       Run time     Result
======================= ============ ============ ===========================
``hlu_messages.m``      6,597,864    204 s        No error, drain proved
``hlu_pipeline.m``      4,289,950    199 s        No error, drain proved
======================= ============ ============ ===========================

Run times are wall time on two threads. Most of each is the liveness proof
that follows the state search (33 s of search for the message model, 66 s for
the pipeline model).

Every check passes at these sizes. The pipeline model also reports how often
each of the following cases is reached, and a case that is never reached
counts as an error:

* two results retire in one cycle
* a lookup finishes ahead of an older key
* a lookup that overlaps an update sees the old contents, and one sees the new
  contents
* the oldest window entry is held back by the update write
* two keys share one bank read
* a younger key is issued past a conflicting older one
* the probe is issued together with a lookup
* an insert finds its buckets full
* the reorder buffer comes within two entries of full
* the probe window is full

Checks
------

Both models check the same four groups of properties. The names are those of
the assertions and invariants in the models.

=============== ==============================================================
Group           Property
=============== ==============================================================
Ownership       A sequence number is allocated only when its reorder entry is
                free, and every key in the window, on the issue registers or
                in a message owns a waiting reorder entry. A window entry holds
                one key. A bank port has at most one owner in a cycle: a read
                (two keys on one bucket with the merge flag count once), the
                update write or the table clear. Every bank access happens
                while its unit is in the state that expects it.
Data            A lookup returns the value of its key before or after each
                update that overlaps it (interface, Where requests meet), and
                the reference value only once ``upd_done`` has been sampled.
                At ``upd_done`` the table equals a reference table that
                applies each update at acceptance, and ``upd_status`` equals
                the reference status. An insert overwrites only an empty slot
                or its own key. ``FULL`` and ``NOT_FOUND`` leave the table
                unchanged. The write-data register equals the bucket in the
                macro when the write is sampled. No bucket is read before the
                table clear has reached it.
Order           Retirement is in sequence order, and ``res1_valid`` is 1 only
                with ``res0_valid``. A reorder entry is finished once, with a
                result for a lookup and without one for a probe.
Drain           From every reachable state the engine can reach a state with
                no key outstanding, no update in progress and no clear pending
                (rumur ``liveness``, which holds when such a state can be
                reached from every state).
=============== ==============================================================

The pipeline model also proves two latency bounds:

* The oldest window entry is issued at the first grant, unless that grant
  blocks its bank for an update write. It is then issued at the next grant,
  so it is held back at most once.
* A key that is the oldest outstanding key and has left the lane registers
  is finished within two edges and retires at the third.

It also checks the window bound of the interface (Issue and ready timing):
the window never takes a key beyond its depth, and it is full only after a
grant at which an update write blocked every window entry, at that edge or
the one before. In the model every key uses the bank that a write blocks, so
this is the only way a grant can issue nothing.

The bound in the interface (a key deferred by bank conflicts waits at most
``WINDOW_DEPTH`` extra cycles) is not checked per key, because a wait counter
in every window entry makes the model too large. It follows from the first
bound: every grant issues the oldest eligible key, a key has at most
``WINDOW_DEPTH`` - 1 keys ahead of it, and each update write that blocks its
bank adds one grant.

Pipeline model
--------------

One firing of the rule ``clock edge`` is the internal work of one ``clk``
edge, and the rule ``port transfers`` that follows it applies the port
inputs sampled at the same edge: the lane keys, an update and the registered
readies for the next cycle. Splitting the edge this way computes the engine
once for all input choices and does not change what is reachable.

The stages are the lane input registers, which take a key at acceptance,
the window entry at the next edge, the grant into the issue registers, the
macro access with compare and reorder write, and retirement. The readies
follow the room rule of the interface. They count the window and the lane
registers after the edge, and the keys taken at that edge stand in for the
arrivals that the rule counts, which are never fewer, so the model admits
at least every key that the design can.
The update follows the plan's steps: accept, inject through lane 1 in a cycle
with both lookup readies low, probe, decide, announce (the grant blocks the
written bank), write, and ``upd_done`` registered with the write.

=============================== ==============================================
Parameter                       Value in the model
=============================== ==============================================
Window depth                    4
Reorder buffer                  8 entries, twice the largest window depth
Subtables, banks, rows          2, 2, 2
Slots per bucket                1
Keys                            3, lookups on keys 0 and 1 on lane 0 and
                                on key 0 on lane 1
Result values                   1
Lanes                           2 in, 2 issue, 2 result
=============================== ==============================================

The hashes put every key in one bucket of subtable 0. In subtable 1 key 1
uses a different row of the same bank as keys 0 and 2, which share a bucket.
Keys 0 and 2 can therefore be issued together with a shared read, key 1
conflicts with both, and after inserts of key 1 and key 2 an insert of key 0
finds both of its buckets full.

Depth 4 is the smallest at which the window bound holds as the interface
states it. At depth 3 two keys can enter an empty window and two more follow
at the next edge with one key granted in between, so the window fills with
no update write.

The reorder buffer is sized by the plan's rule (HLU design plan, Reorder
buffer): twice the largest window depth, a power of two so that the sequence
number wraps by itself. The design has 32 entries, and the model, whose only
depth is 4, has 8 with a 3-bit sequence number. In the model all eight
entries are in use in some states, and with the reorder term removed from
the readies the buffer still never overflows. The reorder room in the
readies matters in the design, whose longer pipeline between acceptance and
the reorder write holds up to six keys more than the model's.

The pipeline model leaves out:

* the capture and compare registers between the macro and the reorder
  write. These stages only delay keys, so the model's latency is shorter
  than the design's, and the update decides in the cycle of its probe's read.
* lookups of key 1 on lane 1. With them the model has about 10.4 million
  states, and its search and drain proof together run past five minutes.
  Lane 1 still carries key 0, so a pair can share a bucket (key 0 on both
  lanes) or conflict (key 1 on lane 0).
* a second result value, so a replacement is checked by its status and the
  bank access but is not visible to lookups. The message model covers it.
* ``CTRL.ENABLE`` and ``CLEAR`` writes. The clear after reset is modelled,
  starting from macros with unknown contents, and it holds the readies low
  until it ends. The message model covers enable and clear in service.
* parity, ``ERRINJ``, reserved operations, counters, resets in service and the
  register port.
* the interface's grant (Issue and ready timing). The model issues the
  oldest key that is not blocked as the first key, and the oldest other
  unblocked key that does not conflict with it as the second, an update key
  included. Where an update write blocks the oldest key, the interface
  issues at most one key, and its second key is never an update key.

Message model
-------------

Each unit takes one message per rule firing from a channel in which messages
may wait for any time. The units and their messages are:

================== ==================================== =======================
Unit               Takes                                Sends
================== ==================================== =======================
Lookup port        a key, when open and with room       key message, reorder
                                                        entry allocated
Update port        an update, when the unit is idle     nothing (unit holds it)
Intake             the held update, when there is room  tagged key message
Window             key message                          nothing (entry pending)
Grant              a pending entry, in any order;       read to every bank
                   the update's write request           port; write to one port
Bank port          the oldest request in its queue      read data; write
                                                        acknowledge
Compare and merge  read data from every subtable        result or probe finish
                                                        to the reorder buffer;
                                                        probe report to update
Reorder buffer     finish message; retires the oldest   result to the lanes
                   finished entry
Update unit        probe report; write acknowledge      write request;
                                                        ``upd_done`` with status
Register port      enable toggle, ``CLEAR`` write       clear request
================== ==================================== =======================

A message that arrives while its unit is in a state that does not expect it
is an error, for example read data for a key that was never issued, a
second finish for one reorder entry, a probe report while no probe is out,
a write acknowledge while no write is out, or any bank request while the
clear runs.

The requests of one bank port are served in the order the grant sent them.
Everything else is unordered, so a lookup can finish before older lookups
and its subtables can be read at different times.

=============================== ==============================================
Parameter                       Value in the model
=============================== ==============================================
Window depth                    1
Reorder buffer                  2 entries, twice the window depth
Subtables                       2, one bucket each, one slot per bucket
Keys                            3, lookups on key 0 only
Result values                   2
Bank port queue                 3 requests
=============================== ==============================================

Every key hashes to the same bucket of both subtables, so every lookup meets
every update on its bucket, and two inserts of other keys fill both buckets of
a third.

The message model leaves out the two lanes, bank conflicts, shared reads and
the cycle timing, which the pipeline model covers, and the same items as the
pipeline model from parity onwards. With a window of two entries and lookups
on two keys it reached more than 34 million states in five minutes without
finishing, so it was cut to the sizes above.

Fault variants
--------------

Each variant is a patch to one model in ``tests/cases`` and must be caught.

=========================================== ===================================== ============================================
Variant                                     Fault                                 Caught by
=========================================== ===================================== ============================================
``model_pipeline_probe_not_done``           The update's reorder entry is never   oldest key not retired within the bound
                                            marked done
``model_pipeline_no_write_block``           The grant does not block the bank     bank port has two owners in one cycle
                                            written by the update
``model_pipeline_short_reorder``            The reorder buffer has two entries    sequence number reused while outstanding
                                            fewer than the readies assume
``model_messages_done_before_write``        ``upd_done`` is sent with the write   one update write in flight
                                            request instead of the acknowledge
``model_messages_probe_waits_for_port``     The held update is injected only      liveness "engine drains" violated
                                            while the lookup port is open
=========================================== ===================================== ============================================

A reorder buffer one entry smaller than the readies assume is caught too
(sequence number reused while outstanding, after 251,560 states), because
the lane registers let the model allocate the eighth entry.

Decisions the specification leaves open
---------------------------------------

The models had to fix the following points. Each is stated as the rule the
model uses, with the test that should cover it.

1. The readies count allocated sequence numbers, from acceptance to
   retirement, against the reorder buffer size, and window entries plus keys
   accepted but not yet written into the window against the window depth.
   Test: the directed conflict run checks that no result is lost at the
   largest depth.
2. Retirements are counted in the cycle in which they happen, as in the
   design (HLU design plan, Reorder buffer).
3. A held update is injected at the first edge after its acceptance at which
   the window and the reorder buffer each have room for one key, ahead of
   lookups. The injection does not wait for ``CTRL.ENABLE`` or for a pending
   clear. If it did, an update accepted just before software clears
   ``ENABLE`` and writes ``CLEAR`` would wait for the clear while the clear
   waits for the update, and the engine would stop. Test: clear ``ENABLE`` and
   write ``CLEAR`` in the cycle after an update is accepted; ``upd_done``
   must follow and the clear must then run.
4. In the cycle in which the grant blocks a bank for an update write, every
   window entry that uses that bank is blocked. The grant issues the oldest
   pending key unless it is blocked, together with the oldest other pending
   key that is not an update key, is not blocked and does not conflict with
   the oldest (HLU interface, Issue and ready timing). With the oldest
   blocked, at most one key is issued, so a younger key can pass a blocked
   oldest one. The oldest is held back for that one cycle only. The
   pipeline model keeps a grant of its own here (Pipeline model). Test: insert a key, and
   offer two lookups on the written bank so that they reach the grant in the
   announce cycle; both results must come back in order, one cycle later.
5. A key can wait longer than ``WINDOW_DEPTH`` extra cycles if update writes
   block the oldest key while it waits. The plan bounds the wait as
   ``WINDOW_DEPTH`` - 1 cycles plus one for each such write, and the
   interface (Lookup lanes) should state the same bound, since an update
   takes about a dozen edges, fewer than the largest allowed depth of 16, so
   two writes can fall in one wait.
6. Retirement frees at most two entries per cycle, and an update's entry
   uses one of the two although it drives no result lane. Results are packed
   onto lane 0 first, so an update entry ahead of a lookup never leaves
   ``res1_valid`` alone. Test: lookup, update, lookup issued so that all
   three finish together; the checker asserts that ``res1_valid`` implies
   ``res0_valid``.
7. ``upd_ready`` is 1 at the edge after the one at which ``upd_done`` is
   sampled, as the interface states (Update port), and it does not depend
   on window or reorder room.
8. The result check is made when the result is written into the reorder
   buffer, against the updates accepted until then. This is stricter than the
   interface rule, which counts until the result is sampled, and a correct
   engine passes both, because a result written earlier can only come from an
   earlier table.
9. A key need not be read in all subtables in the same cycle for its result
   to be correct. In the message model the subtables of one key are read at
   different times around an update write and every result is still the
   value before or after the update, because an update changes one bucket
   and a key never moves between buckets. The same-cycle issue remains a
   rule of the plan for the grant and its matrices.

Testbench cases from the models
-------------------------------

Each check that a fault variant trips corresponds to a testbench case that
the RTL bench should carry:

* updates among lookups, with retirement checked past every update entry
  (``model_pipeline_probe_not_done``)
* lookups to the bank that an update writes, arriving in the announce cycle,
  with an assertion that no macro sees a read and a write in one cycle
  (``model_pipeline_no_write_block``)
* the directed conflict run at the largest depth, with every result checked
  in order (``model_pipeline_short_reorder``)
* a lookup of an inserted key accepted at the edge at which ``upd_done`` is
  sampled, which must hit with the new result
  (``model_messages_done_before_write``)
* ``ENABLE`` cleared and ``CLEAR`` written while an update waits to be
  injected (``model_messages_probe_waits_for_port``)
