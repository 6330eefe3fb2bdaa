HLU interface
=============

The HLU is the exact-match lookup engine of one packet pipe. It holds up to
16,384 entries, each a 46-bit key with a 16-bit result, in a four-way d-left
hash table, accepts up to two lookup keys per core cycle and returns hit and
result in the order the keys were accepted. A remote table manager inserts and
deletes entries through the update port, and software sets the hash seeds,
enables the engine and reads counters through the register port.

Every port except the register port is synchronous to ``clk``. The register
port is synchronous to ``reg_clk``, which is asynchronous to ``clk``. All
signals are active high unless the name ends in ``_n``.

Ports
-----

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``clk``         in    1     Core clock, 900 MHz in functional mode
``rst_n``       in    1     Core reset, asserted low asynchronously
``reg_clk``     in    1     Register port clock, 250 MHz in functional mode
``reg_rst_n``   in    1     Register port reset, asserted low asynchronously
``scan_en``     in    1     Scan shift enable; also enables every clock gate
``scan_mode``   in    1     Held at 1 during scan test; bypasses the reset synchronizers
``scan_in``     in    8     Scan chain inputs
``scan_out``    out   8     Scan chain outputs
=============== ===== ===== ==========================================================

In functional operation ``scan_en`` and ``scan_mode`` are held at 0 and
``scan_in`` is ignored. Before scan insertion ``scan_out`` is driven to 0.

The timing and the reset lengths of this specification hold for ``clk`` at
900 MHz and ``reg_clk`` at 250 MHz, in any phase relation. Other
frequencies are outside the specification, except both clocks at up to
100 MHz in scan test.

Lookup lanes
~~~~~~~~~~~~

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``lk0_valid``   in    1     Lane 0 key offered
``lk0_ready``   out   1     Lane 0 can accept a key
``lk0_key``     in    46    Lane 0 key
``lk1_valid``   in    1     Lane 1 key offered
``lk1_ready``   out   1     Lane 1 can accept a key
``lk1_key``     in    46    Lane 1 key
=============== ===== ===== ==========================================================

A key is accepted at a rising edge of ``clk`` where its lane's valid and ready
are both 1. ``lk0_ready`` and ``lk1_ready`` are always equal. The two lanes are
refilled independently, and a key offered on one lane can be accepted while the
other lane is idle. When both lanes transfer at the same edge, the lane 0 key
is the older. A source may change or withdraw a key that has not been
accepted.

The readies come from registers, gated only by the core reset (see Resets).
They are 0 while the core is in reset, while ``CTRL.ENABLE`` is 0 and while a
table clear is pending or running. Otherwise they follow the room rule in
Issue and ready timing, so that the probe window and the reorder buffer can
never overflow.

Results
~~~~~~~

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``res0_valid``  out   1     Result on lane 0
``res0_hit``    out   1     The key was found
``res0_result`` out   16    Stored result of the key, 0 on a miss
``res1_valid``  out   1     Result on lane 1
``res1_hit``    out   1     The key was found
``res1_result`` out   16    Stored result of the key, 0 on a miss
=============== ===== ===== ==========================================================

The result side has no ready and must accept a result at every edge where a
valid is 1. Results leave in the order the keys were accepted. ``res1_valid``
is 1 only in a cycle where ``res0_valid`` is 1, and the lane 0 result is then
the older of the two. Result lane numbers are unrelated to the lane on which
the key arrived.

Latency is counted in ``clk`` edges from the edge at which a key is accepted to
the edge at which its result is sampled. It is 8 for a key that meets no bank
conflict and is never more than 10 in that case. Once a key is the oldest
pending key it is issued in the next cycle unless an update writes one of its
banks in that cycle, so a key deferred by bank conflicts waits at most
``WINDOW_DEPTH`` - 1 cycles plus one cycle for each update write that meets
it.

Issue and ready timing
~~~~~~~~~~~~~~~~~~~~~~

A key accepted at edge t is issued at edge t + 2 at the earliest. Its reorder
buffer entry is written four edges after it is issued and can retire from the
next edge, and its result is sampled at the edge after retirement.

Each cycle the grant issues the oldest pending key unless an update write
blocks it, together with the oldest other pending key that is not an update
key, is not blocked and does not conflict with the oldest. An update write
blocks every key that uses the written bank of that subtable, for the issue
two edges before the edge at which ``upd_done`` is sampled.

Let P(t) be the number of keys taken up to edge t, update keys included, that
are not issued by edge t + 1, and Q(t) the number taken up to edge t that are
not retired by edge t. Let A(t) be 2 if the readies are 1 at edge t + 1,
otherwise 1 if an update waits after edge t, otherwise 0. While
``CTRL.ENABLE`` is 1 and no table clear is pending or running, the readies are
1 at edge t + 2 exactly when P(t) + A(t) + 2 is at most ``WINDOW_DEPTH`` + 1,
Q(t) + A(t) + 2 is at most 32, and every update that waits after edge t is
taken at edge t + 1.

An update with a defined operation waits from the edge at which it is accepted
until its key is taken. The key is taken at edge t + 1 exactly when it waits
after edge t, the readies are 0 at edge t + 1, P(t) + 1 is at most
``WINDOW_DEPTH`` and Q(t) + 1 is at most 32. It then counts as a key taken at
edge t + 1.

The rule counts on one key leaving the window in the two cycles after edge
t + 1, since the oldest pending key is issued in every cycle in which no update
write blocks it, and update writes are never in consecutive cycles. The window
therefore holds at most ``WINDOW_DEPTH`` keys. It holds exactly
``WINDOW_DEPTH`` keys at an edge only where the grant issued no key in one of
the two cycles before that edge, and otherwise at most ``WINDOW_DEPTH`` - 1.
In such a cycle an update write blocks the oldest pending key, and every
younger pending key is either blocked too or conflicts with the oldest.

Update port
~~~~~~~~~~~

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``upd_valid``   in    1     Update offered
``upd_ready``   out   1     An update can be accepted
``upd_op``      in    2     Operation (table below)
``upd_key``     in    46    Key
``upd_result``  in    16    Result to store (insert only)
``upd_done``    out   1     One-cycle pulse: the update has finished
``upd_status``  out   3     Outcome, valid while ``upd_done`` is 1, otherwise 0
=============== ===== ===== ==========================================================

An update is accepted at a rising edge of ``clk`` where ``upd_valid`` and
``upd_ready`` are both 1. As on the lanes, the table manager may change or
withdraw an update that has not been accepted. Only one update is in
progress at a time: ``upd_ready`` falls after an acceptance and is 1 again
at the edge after the one at which ``upd_done`` is sampled, unless it is held
at 0 as below. The table manager must accept ``upd_done`` at any edge. Like
the lookup readies, ``upd_ready`` is 0 in reset, while ``CTRL.ENABLE`` is 0
and while a table clear is pending or running.

======== ============ ==============================================================
``op``   Name         Action
======== ============ ==============================================================
``00``   ``INSERT``   Store the key with ``upd_result``, or replace the result of the key if present
``01``   ``DELETE``   Remove the key
``10``   (reserved)   Nothing is changed; the status is ``BAD_OP``
``11``   (reserved)   Nothing is changed; the status is ``BAD_OP``
======== ============ ==============================================================

========== ============== ==========================================================
Status     Name           Meaning
========== ============== ==========================================================
``0``      ``INSERTED``   The key was absent and is now stored
``1``      ``REPLACED``   The key was present and its result was replaced
``2``      ``DELETED``    The key was present and has been removed
``3``      ``NOT_FOUND``  Delete of a key that is absent; nothing changed
``4``      ``FULL``       Insert of an absent key whose four candidate buckets are full; nothing changed
``5``      ``BAD_OP``     Reserved operation; nothing changed
``6, 7``   (unused)       Never returned
========== ============== ==========================================================

``upd_done`` rises only after the bucket write has reached the macro, so every
lookup accepted at or after the edge at which ``upd_done`` is sampled sees the
new table contents.

Register port
~~~~~~~~~~~~~

=============== ===== ===== ==========================================================
Port            Dir   Width Description
=============== ===== ===== ==========================================================
``reg_req``     in    1     Access request
``reg_write``   in    1     1 for a write, 0 for a read
``reg_addr``    in    12    Byte address; bits [1:0] are ignored
``reg_wdata``   in    32    Write data
``reg_ack``     out   1     Access finished
``reg_rdata``   out   32    Read data, valid while ``reg_ack`` is 1 after a read
=============== ===== ===== ==========================================================

The register port uses a four-phase handshake on ``reg_clk``. The master
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable
and holds them until it samples ``reg_ack`` at 1. It then lowers ``reg_req``,
and the HLU lowers ``reg_ack`` after it has seen ``reg_req`` low. A new
request may be raised only after ``reg_ack`` has been sampled at 0. An access
takes about ten ``reg_clk`` cycles from request to the end of the handshake,
because the request and the acknowledge each cross into the other clock
domain. ``reg_ack`` is 0 while the register
port is in reset.

Table organisation
------------------

The table has four subtables, s = 0 to 3. Subtable s maps a key to a 10-bit
bucket index with its own H3 hash. Bit j of the index is the XOR, over every key
bit k that is 1, of bit j of seed row ``SEED[s][k]``. Index bits [1:0] select
one of four banks and bits [9:2] the row. Each bank is one 256-word by 256-bit
SRAM macro, and one macro word is a bucket of four 64-bit slots:

=========== ============================================================
Bits        Slot n field (bits relative to 64n)
=========== ============================================================
[45:0]      Key
[61:46]     Result
[62]        Valid
[63]        Parity, even over the 64 bits of the slot
=========== ============================================================

An all-zero slot is empty and correct. A slot whose 64 bits have odd parity is
in error. A slot in error never matches a key, counts as free, and is counted
in ``PARITY`` each time a probe reads it.

Lookup
  A key matches a slot that is valid, not in error and holds the key. The
  result returned is that slot's result. A key can be stored at most once,
  so at most one slot matches; if stored errors make several slots match, the
  lowest subtable and then the lowest slot wins.

Insert
  If the key matches a slot, that slot's result is replaced (``REPLACED``).
  Otherwise the four candidate buckets are compared by occupancy, the number
  of slots that are valid and not in error. The key goes to the least
  occupied bucket, and to the lowest subtable among equals, in the lowest
  free slot (``INSERTED``). If all four buckets hold four occupied slots,
  nothing is written (``FULL``).

Delete
  If the key matches a slot, that slot is written to all zeros
  (``DELETED``), otherwise nothing changes (``NOT_FOUND``).

Where stored errors make several slots match, insert and delete act on the
slot that a lookup returns.

A write stores the whole bucket. Only the written slot gets new parity. The
other three slots are written back exactly as they were read, so an error in
them stays visible.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Unused bits read 0
and ignore writes. An unmapped address reads 0 and ignores writes. No register
changes when it is read.

=========== =============== ====== ===============================================
Address     Name            Access Description
=========== =============== ====== ===============================================
``0x000``   ``ID``          RO     Constant: ``0x484C5502`` from release 2.1 on, ``0x484C5501`` before (below)
``0x004``   ``CTRL``        RW     Bit 0 ``ENABLE``; reset value 0
``0x008``   ``STATUS``      RO     Engine state (below)
``0x00C``   ``CLEAR``       WO     Writing 1 to bit 0 requests a table clear; reads 0
``0x010``   ``ERRINJ``      RW     Parity error injection (below)
``0x020``   ``LOOKUPS``     RO     Lookup results returned
``0x024``   ``HITS``        RO     Lookup results returned with hit
``0x028``   ``UPDATES``     RO     Updates finished (``upd_done`` pulses)
``0x02C``   ``FULL``        RO     Updates finished with status ``FULL``
``0x030``   ``PARITY``      RO     Slots in error read by probes, once per key and subtable
``0x034``   ``DEFERRALS``   RO     Cycles in which a pending key uses a bank blocked by an update write, or conflicts with the oldest pending key
``0x038``   ``OCCUPANCY``   RO     Inserts less deletes since the last clear, bits [15:0] (new in release 1.1)
``0x03C``   ``OCC_PEAK``    RW     ``OCCUPANCY_PEAK``: largest ``OCCUPANCY`` since the last restart, bits [15:0]; a write restarts it and its data is ignored (new in release 2.1)
``0x400``   ``SEED[0][0]``  RW     Seed row: bits [9:0]; reset value 0
...         ...             RW     ``SEED[s][k]`` at ``0x400 + 0x100*s + 4*k``, k = 0 to 45
``0x7B4``   ``SEED[3][45]`` RW     Last seed row
=========== =============== ====== ===============================================

``STATUS`` bits:

===== ================ ===========================================================
Bit   Name             Meaning
===== ================ ===========================================================
0     ``CLEAR_BUSY``   A table clear is pending or running
1     ``IDLE``         No key is in the window, pipeline or reorder buffer, and no update is in progress
2     ``OPEN``         The lookup and update ports are open (readies may be 1)
===== ================ ===========================================================

``ERRINJ`` holds ``ARM`` in bit 8 and ``BIT`` in bits [7:0]. While ``ARM`` is 1,
the next bucket write by an update inverts bit ``BIT`` of the 256-bit bucket
after parity has been computed, and ``ARM`` then returns to 0. The inverted bit
can lie in any slot of the bucket.

After a parity error, injected or real, ``OCCUPANCY`` still follows the
statuses and can differ from the number of entries stored. A flipped bit puts
its slot in error, which frees a stored entry without a ``DELETED``, and a
later insert of the same key is counted again, even where that insert writes
the slot in error afresh and no slot is left in error. A second flip in a slot in
error can leave it valid with even parity, an entry that no insert stored,
and a later delete of it is counted down. The count can then pass the number
of entries stored, or fall below zero and wrap to 65,535 and below. The
``PARITY`` counter shows that slots in error were read, and the table manager
is expected to clear the table and load it again, which also returns
``OCCUPANCY`` to 0.

The event counters (``0x020`` to ``0x034``) are 32 bits wide, wrap at the
top, and are cleared only by the core reset. A read returns the count at the core cycle in which the access
is carried out.

``OCCUPANCY`` lets the table manager judge the load of the table. Bits [15:0]
hold a count that rises by one for each update that finishes with status
``INSERTED`` and falls by one for each update that finishes with status
``DELETED``, modulo 2^16. Every other status leaves it unchanged, and bits
[31:16] read 0. The count is 0 after the core reset and from the start of
every table clear, whether the clear follows the reset, a ``CLEAR`` write or a
seed write. While no parity error has been injected or read since the last
clear, the count equals the number of entries stored, so it never exceeds
16,384.

The count follows the statuses, not the valid bits. An update changes
``OCCUPANCY`` at the same core edge as it changes ``UPDATES``, the second edge
after the one at which ``upd_done`` rises. A clear starts when it leaves the
pending state, that is, once the engine is idle and every update accepted
before the request has finished. Such an update is counted no later than the
first edge after the start. ``OCCUPANCY`` is 0 from the second core edge
after the start until the first update that finishes after the clear. ``STATUS.CLEAR_BUSY`` stays 1 for at least 256 cycles
after the start, so a read that sees ``CLEAR_BUSY`` at 0 after a clear
request always returns the count of the updates since that clear.

``ID`` identifies the release's register map. Releases 1.0 to 2.0 read
``0x484C5501``. From release 2.1 on it reads ``0x484C5502`` (new in release
2.1), and software can take that value to mean that ``OCCUPANCY_PEAK`` exists.

``OCCUPANCY_PEAK`` (new in release 2.1) holds in bits [15:0] the largest value
that ``OCCUPANCY`` has held since its latest restart; bits [31:16] read 0. It
shows the table manager the short peaks of load between its reads of
``OCCUPANCY``. The peak restarts at each of three events:

- the core reset, after which it is 0;
- a table clear, from the core edge at which ``OCCUPANCY`` becomes 0 for the
  clear (the second edge after the clear's start); like ``OCCUPANCY``, the
  peak then stays 0 until the clear has ended;
- a write carried out to ``0x03C``, whatever its data and whether ``ENABLE``
  is 0 or 1, which sets it to the value that ``OCCUPANCY`` holds at that
  edge, that is, the value it had before the edge.

Between restarts, at each core edge the peak takes the larger of its own value
and the value that ``OCCUPANCY`` held before that edge, compared as unsigned
16-bit numbers. The peak therefore follows ``OCCUPANCY`` one core edge later:
a count that ``OCCUPANCY`` takes at edge n enters the peak at edge n + 1. A
count that has wrapped below zero under parity errors (65,535 and below)
reads as a large peak, and the peak stays there until a restart. Where two
events meet at one edge, the core reset comes first, then the clear, then the
write, then the comparison.

A read of ``0x03C`` returns the peak as it stands at the core edge at which
the read is carried out. A read carried out at edge n includes every count
that ``OCCUPANCY`` took at edge n - 2 or earlier. A read of ``OCCUPANCY``
carried out at the same edge can therefore exceed it by one where an update
finished at edge n - 1, and a read of the peak carried out one cycle later
includes that count. A read is no restart, and the data of a write is ignored.

Enable, seeds and table clear
-----------------------------

The engine leaves reset with ``CTRL.ENABLE`` at 0 and starts a clear of the
whole table, which writes zero to all 256 rows of all sixteen banks in
parallel and takes 256 core cycles. Software writes the seeds and then sets
``ENABLE``. The readies rise once ``ENABLE`` is 1 and no clear is pending or
running.

A seed write is carried out only while ``ENABLE`` is 0; a seed write while
``ENABLE`` is 1 is ignored. Every seed write that is carried out requests a
table clear, so no entry is ever stored under other seeds than the ones that
will look it up. A write of 1 to ``CLEAR`` bit 0 while ``ENABLE`` is 0 also
requests a clear; while ``ENABLE`` is 1 it is ignored. A requested clear waits
until the engine is idle (``STATUS.IDLE``), so keys and an update that were
accepted before ``ENABLE`` fell finish normally, with their results and status
delivered. Further seed or clear writes while a clear is pending or running
restart it from row 0.

Where requests meet
-------------------

Lookups and an update on the same bucket
  A lookup accepted at or after the edge at which ``upd_done`` is sampled sees
  the table after the update. A lookup whose result is sampled at or before
  the edge at which the update is accepted sees the table before it. For any
  other lookup the order is free: it sees the bucket either before or after
  the update, never a mix, because a bucket is written in one macro access and
  a key never moves between slots.

Two keys on one bank
  Two keys whose buckets lie in the same bank of a subtable at different rows
  are never issued in the same cycle; the younger is deferred and issued later.
  Two keys with the same bucket in a subtable share one read. Neither changes
  any result or the result order; only throughput is affected.

An update's write and lookups on the same bank
  No lookup reads a bank in the cycle that an update writes it. The lookup is
  deferred.

A register read and a finishing update
  A read of ``OCCUPANCY`` or ``UPDATES`` returns the count at the core cycle in
  which the access is carried out. Both registers change at the same edge for
  a finished update, so an update that a read of ``UPDATES`` includes is also
  included by a read of ``OCCUPANCY`` carried out at the same cycle or later.

A table clear requested while an update is in progress
  The clear waits for the update, which finishes with its status and is
  counted. The clear then starts and ``OCCUPANCY`` returns to 0, so a finished
  ``INSERTED`` is counted and then cleared with its entry. At the specified
  clocks this case does not arise, because a clear needs two register writes
  (``ENABLE`` to 0, then ``CLEAR`` or a seed) and an update accepted before
  ``ENABLE`` fell finishes before the second is carried out. It could arise
  only with a faster register port clock, which is outside the
  specification.

A write to ``OCCUPANCY_PEAK`` and a finishing update (new in release 2.1)
  A write to ``0x03C`` carried out at the edge at which an update changes
  ``OCCUPANCY`` sets the peak to the count before the update. The updated
  count enters the peak at the next edge, if it is larger.

A write to ``OCCUPANCY_PEAK`` and a table clear (new in release 2.1)
  A write carried out at the clear's start, or at the first edge after it,
  sets the peak to ``OCCUPANCY`` as it stands, and the clear then restarts the
  peak at 0 at the second edge after its start. A write carried out from that
  second edge until the clear has ended leaves the peak at 0, since the clear
  comes first. A write after the clear sets the peak to the count at that edge.

An update finishing at a table clear's start (new in release 2.1)
  An update counted at the first edge after the clear's start holds
  ``OCCUPANCY`` at the old count plus one until the second edge. The peak
  restarts at 0 at that second edge, from the same registered clear signal
  that returns ``OCCUPANCY`` to 0, so that count is not in the peak after the
  clear. Before the second edge, a read may still include it.

Register accesses against the engine
  A register write takes effect at one core cycle. A seed write while
  ``ENABLE`` is 1 and a ``CLEAR`` write while ``ENABLE`` is 1 are ignored.
  A ``CTRL`` write carried out at edge w changes the readies at edge w + 1.
  After a write of 0 to ``ENABLE``, a key or an update can still be
  accepted at edge w + 1 and none later; keys and an update already
  accepted finish. A write of 1 opens the ports the same way, with the first
  acceptance at edge w + 2.

Resets
------

``rst_n`` resets the core: the lookup, result and update ports, the window,
pipeline, reorder buffer and update unit, ``CTRL``, ``ERRINJ``, the counters,
``OCCUPANCY``, ``OCCUPANCY_PEAK`` (release 2.1) and the seeds. ``reg_rst_n`` resets only the register port's handshake on the
``reg_clk`` side. Each reset is asserted asynchronously and released through
a two-stage synchronizer in its own domain.

========================= ======================= ==========================
Reset                     Minimum assertion       Clocks that must run
========================= ======================= ==========================
``rst_n``                 16 ``clk`` cycles       ``clk``
``reg_rst_n``             8 ``reg_clk`` cycles    ``reg_clk`` and ``clk``
========================= ======================= ==========================

At the edge after either reset asserts, no ready of the ports in that domain
is 1, and the outputs ``res0_valid``, ``res1_valid``, ``upd_done`` (core) or
``reg_ack`` (register port) are 0 as soon as the reset asserts, before any
clock edge. No port accepts a transfer while the logic behind it is in reset.

Core reset
  Keys accepted and not yet returned are dropped without a result, and an
  update in progress is dropped without ``upd_done``; a bucket write that
  was not finished leaves the bucket as it was before or after it. The
  engine then clears the table, so its contents are lost in any case. The
  ports reopen only after ``ENABLE`` has been set again.
  ``OCCUPANCY`` is 0 after the reset, and a dropped update is not counted.
  ``OCCUPANCY_PEAK`` (release 2.1) is 0 after the reset; a read carried out
  at the first core cycle after the reset returns 0, and the peak then follows
  ``OCCUPANCY`` from 0.

Register port reset alone
  The core is not affected. A register access in progress is carried out once
  or not at all, and the master must repeat it after the reset if it has not
  seen ``reg_ack``.
  ``OCCUPANCY`` and the counters keep their values, and so does
  ``OCCUPANCY_PEAK`` (release 2.1), which goes on following ``OCCUPANCY``
  through the reset. A write to ``0x03C`` cut by the reset is carried out
  once or not at all, like any other access.

Core reset alone during a register access
  The access is carried out after the core leaves reset if the core had not
  finished it, and may be carried out a second time if the reset cut the
  core's acknowledge. Any write can be repeated in this way. Every register
  that a write can reach is cleared by the core reset, and a repeated seed or
  ``CLEAR`` write requests the clear that follows the reset anyway, so a
  repeat has the same effect as one access. A target register cleared by the
  core reset holds either its reset value or the written value. A write to
  ``0x03C`` repeated in this way sets the peak to ``OCCUPANCY`` as it stands at
  the repeat (release 2.1). ``reg_ack``
  follows the handshake as usual, and a read returns a value read before or
  after the reset.

Both resets together
  Both sides return to idle; an access in progress is not carried out, or
  carried out once before the reset.

In every case an access is carried out whole or not at all. The address,
write data and write flag held for the crossing have no reset and are loaded
only while request and acknowledge are both low. The read data held for the
crossing has no reset either. It is loaded when the core carries out a read
and then held until the request falls. A reset of one side therefore never
changes held data while the other side uses it.
