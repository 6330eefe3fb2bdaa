HLU design plan
===============

The HLU is the exact-match lookup engine of one packet pipe. It stores up to
16,384 entries, each a 46-bit key with a 16-bit result, in a four-way d-left
hash table held in sixteen ``fakeram7_256x256`` macros. Two lookup lanes
deliver up to two keys per core cycle, and results leave on two lanes in the
order the keys were accepted. A remote table manager inserts and deletes
entries through the update port, and software sets the hash seeds, enables
the engine and reads counters through the register port.

A key passes through four stages of work. It is hashed into one bucket per
subtable, waits in the probe window until it can be issued without a bank
conflict, reads its four buckets in one cycle, and has all sixteen candidate
slots compared. The reorder buffer then puts the results back into arrival
order. An update is handled as a lookup whose compare results go to the
update unit, which then writes one bucket.

The block is built flat as one level, ``hlu``, in ASAP7 with metal layers M1
to M7 only. The core clock runs at 900 MHz at the SS corner. The
specification estimates the block at about 50,000 standard cells, and the
finished block of run r13 holds 62,603 (see Size). Ports, registers, update
operations and the outcome of every request that meets another are fixed by
the HLU interface, which this plan follows.

Table organisation
------------------

Hash
~~~~

The table has four subtables, s = 0 to 3. Subtable s maps a key to a 10-bit
bucket index with an H3 hash of its own. Bit j of the index is the XOR, over
every key bit k that is 1, of bit j of seed row ``SEED[s][k]``. Each
subtable has 46 seed rows of 10 bits, 1,840 bits in all.
The seed rows reset to 0 and are written through the register port.

Banks
~~~~~

Index bits [1:0] select one of four banks and bits [9:2] the row. Each bank is
one macro of 256 words of 256 bits. A subtable has four macros and the table
sixteen. Two keys can read one subtable in the same cycle when their buckets
lie in different banks, or when they share a bucket.

The macro has one read-write port and no write mask. Its Liberty view is
typical only, with 218 ps from clock to read data and 50 ps of setup and hold
on every input. Every figure that rests on the macro's timing is therefore an
estimate. The macros power up with random contents.

Bucket and slot format
~~~~~~~~~~~~~~~~~~~~~~

A macro word is one bucket of four 64-bit slots. Slot n occupies bits
[64n+63:64n].

======= =========== ==============================================
Bits    Field       Use
======= =========== ==============================================
[45:0]  Key         Compared with the probe key
[61:46] Result      Returned on a hit
[62]    Valid       The slot holds an entry
[63]    Parity      Even over the 64 bits of the slot
======= =========== ==============================================

With even parity an all-zero slot is empty and correct, and a cleared table
needs no parity pass.

Parity
~~~~~~

A slot whose 64 bits have odd parity is in error. Parity is computed only
for the slot that an update writes. The other three slots of the bucket are
written back exactly as they were read, with their stored parity, so an
error in them stays visible. Recomputing parity over the whole bucket would
hide such an error and let a corrupted slot hit with a wrong result.

The ``ERRINJ`` register inverts one bit of the next bucket written by an
update, after parity has been computed. The table clear does not use it.

Occupancy
~~~~~~~~~

The occupancy of a bucket is the number of its slots that are valid and not
in error, from 0 to 4. An insert of an absent key goes to the least occupied
of its four buckets, to the lowest subtable among equals, and to the lowest
free slot of that bucket. When all four buckets have occupancy 4, nothing is
written and the status is ``FULL``. The H3 maps take 46 key bits to 40 index
bits, so every key shares all four of its buckets with at least 63 other
keys, and a full set of candidates is a normal outcome.

Slots in error
~~~~~~~~~~~~~~

A slot in error never hits, counts as free in the occupancy and in the slot
choice, and is counted in ``PARITY`` each time a probe reads it. A later
insert can therefore overwrite it with a fresh slot and correct parity, and
the table repairs itself without being erased. A delete cannot reach a slot
in error, because it never matches.

``PARITY`` counts slots, per key and per subtable. A bucket read that serves
two keys is counted once for each key, and an update's probe counts like a
lookup.

Units
-----

================ ========================================= =================
Module           Job                                       Place
================ ========================================= =================
``hlu``          Top level, port registers                 Whole block
``hlu_intake``   Lane input registers, hashes, readies     West end of strip
``hlu_window``   Probe window and grant                    Middle of strip
``hlu_subtable`` Banks, crossbar, capture, write data      Strip, by group
``hlu_compare``  Slot compare for one lane                 In each subtable
``hlu_reorder``  Merge, reorder buffer, retirement         East end of strip
``hlu_update``   Insert, delete, table clear               Middle of strip
``hlu_regport``  Register port, control, seeds, counters   South, in the band
================ ========================================= =================

Every port's registers are placed at its pins.

hlu_intake
~~~~~~~~~~

Each lane has an input register for its key, loaded at the edge at which the
key is accepted. The next cycle computes the four bucket indices of each lane
from the seed rows held in ``hlu_regport``.

An update key enters behind the lane input registers. The update unit
holds both lookup readies low for one cycle, and at the next edge, which
accepts no lookup, the update key takes the place of the lane keys in the
hash stage. There is no multiplexer between a pin and its input register.
The update then travels as a lookup with an update flag. A waiting update
is taken at the first edge at which the window and the reorder buffer have
room for one key, ahead of lookups. It does not wait for ``CTRL.ENABLE`` or a
pending clear, because the clear itself waits for the engine to drain.

The lookup readies are always equal. They are 1 only while the core is out
of reset, ``CTRL.ENABLE`` is 1, no table clear is pending or running, the
window and the reorder buffer each have room for two more keys after this
cycle's arrivals, and no update key is being taken. The window's room counts
one key issued in the two cycles after the arrivals, because only an update
write can stop the grant, and two writes are never in consecutive cycles.

hlu_window
~~~~~~~~~~

The window holds ``WINDOW_DEPTH`` keys that have not been issued (12
planned, 8 to 16 allowed). Each entry stores the key, its four bucket
indices, its sequence number and the update flag.

When a key is written into the window, its bank and row in each subtable are
compared with those of every valid entry and with the other key written in
the same cycle. The result is kept as a conflict matrix, which marks pairs
that use the same bank at different rows in any subtable. The grant reads
only this matrix, which keeps the 46-bit keys and indices off its path.
No merge matrix is kept. Two keys that are issued together and use the same
bank in a subtable cannot differ in row, so they share the bucket, and the
bank's address multiplexer and the crossbar, which select by each lane's own
index, read it once and send it to both lanes.

Pending keys are kept in age order, with the oldest in the first position, and
issued keys are squeezed out as the queue moves down, so the grant needs no
age search. Each cycle the grant issues the oldest pending key unless an
update write blocks it, together with the oldest other pending key that is
not an update key, is not blocked and does not conflict with the oldest
(HLU interface, Issue and ready timing). A key is issued to all four
subtables in the same cycle. In a cycle in which an update writes a bank,
every key that uses that bank is blocked. With the oldest key blocked, at
most one key is issued, and it does not conflict with the oldest, so a
younger key can pass a blocked older one. An update's probe is issued only as the oldest
key, on lane 0, so each subtable needs one probe path. A deferred key competes again in the next cycle.
Because the oldest key is issued whenever it is not blocked by a write, a key
waits only behind keys that are older than itself. It waits at most
``WINDOW_DEPTH`` − 1 cycles for them, plus one cycle for each update write
that blocks the oldest key in that time. Conflict check, merge and grant take
exactly one cycle, because a deferred key must compete at the next edge.

``DEFERRALS`` counts the cycles in which a pending key is held back by a bank
conflict or by an update write.

hlu_subtable and hlu_compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four subtables contains four macros behind ``hlu_sram``, with
the logic placed in the strip next to its macro group.

============================ =================================================
Part                         Action
============================ =================================================
Bank address multiplexers    Select lane 0's row, lane 1's row, the update's
                             write row or the clear row for each bank
Chip and write enables       Enable only the banks that are read or written
Read crossbar                Send each lane the word of its bank
Capture registers            Two lanes of 256 bits
Write-data register          256 bits, loaded only by an update's probe, the
                             update's slot change and the clear
``hlu_compare``              One per lane: hit, hit slot, result, free slots,
                             slots in error and occupancy
============================ =================================================

``hlu_compare`` checks the four slots of a bucket against the key. A slot
matches when it is valid, not in error and holds the key. On a hit the
result of the lowest matching slot is returned, and on a miss the result is
0. The compare outputs are registered in the subtable.

The write-data register captures the bucket that an update's probe read,
then takes the new slot, and is held until the write. Its path to the
macro's write-data pins is a two-cycle path (see Pipeline). An assertion in
``hlu_subtable`` checks that the register never changes at an edge at which
the macro samples a write, nor at the edge before it.

hlu_reorder
~~~~~~~~~~~

The merge combines the four subtables for each lane. The key hits if any
subtable hits, and the result comes from the lowest subtable that hits. The
merged result is written into the reorder buffer entry named by the key's
sequence number and marked done. An update's entry is marked done without a
result, and retirement passes over it.

Retirement takes up to two done entries per cycle from the oldest, stops at
the first entry that is not done, and loads the result registers at the east
pins. Result lane 0 carries the older result, and lane 1 is valid only when
lane 0 is. ``LOOKUPS`` and ``HITS`` count at retirement.

hlu_update
~~~~~~~~~~

The update unit accepts one update at a time. It requests the injection
into the hash stage, waits for its probe's compare results from the four
subtables, chooses the action, changes one slot in one subtable's write-data
register, and writes that bucket back.

================================ ============================================
Case                             Action and status
================================ ============================================
Insert, key present              Replace the result in the matching slot
                                 (``REPLACED``)
Insert, key absent, a slot free  Store in the least occupied bucket, lowest
                                 subtable, lowest free slot (``INSERTED``)
Insert, key absent, all full     No write (``FULL``)
Delete, key present              Write the slot to zero (``DELETED``)
Delete, key absent               No write (``NOT_FOUND``)
Reserved operation               No write (``BAD_OP``)
================================ ============================================

The new slot gets fresh parity, and ``ERRINJ`` is applied after it.
``upd_done`` rises only after the write has reached the macro. A lookup
accepted at or after the edge at which ``upd_done`` is sampled reads the new
bucket. Between the probe and the write nothing else can change the bucket,
because only one update is in progress and the clear waits for an idle
engine. The read-modify-write is therefore atomic.

The table clear writes zero to row r of all sixteen banks in cycle r, for
256 cycles. It starts after the core reset, and after every seed write or
``CLEAR`` write that is carried out while ``ENABLE`` is 0. A requested clear
waits until the window, pipeline and reorder buffer are empty and no update
is in progress, and a further request restarts it from row 0. The
write-data registers are loaded with zero two cycles before the first clear
write and held through the clear.

hlu_regport
~~~~~~~~~~~

The register port has a ``reg_clk`` front end and a core side. The front end
samples ``reg_req``, loads the address, write data and write flag into held
registers, and raises a request level toward the core at the next edge. The
core side sees the request through ``hlu_sync``, copies the held command
into command registers of its own, carries out the access and raises an
acknowledge level, which returns through ``hlu_sync``. The front end then
loads ``reg_rdata`` from the core's read data and raises ``reg_ack``. The
release follows the same path with both levels falling. An access takes
about five ``reg_clk`` cycles to its acknowledge.

The core side holds ``CTRL``, ``ERRINJ``, ``STATUS``, the counters, the 184
seed rows and the read multiplexer. Each seed row sits behind a clock gate
that opens on its write and during the core reset, when the row data is
forced to zero. A seed write or ``CLEAR`` write while ``ENABLE`` is 1 is
ignored. No register changes when it is read.

Only the handshake state has a reset. The held address, write data and write
flag are loaded only while the request and the synchronized acknowledge are
both low. The core's held read data is loaded only in the core cycle that
carries out a read, before the acknowledge rises, and is not loaded again
until the core has seen the request fall. None of these registers has a
reset, so a reset of one side never changes a value that the other side is
using.

Wrappers
~~~~~~~~

==================== ====================================================
Wrapper              Contents
==================== ====================================================
``hlu_sram``         One ``fakeram7_256x256``
``hlu_clock_gate``   One ``ICGx1_ASAP7_75t_L``, with ``scan_en`` on its
                     test enable
``hlu_sync``         Two flops, no reset, for a level that crosses clocks
``hlu_reset_sync``   Two flops, cleared asynchronously by the reset pin and
                     released through the pair. ``scan_mode`` selects the
                     pin instead.
==================== ====================================================

No cell outside a wrapper is instantiated by name.

Pipeline
--------

Edge 0 is the ``clk`` edge at which a key is accepted.

===== =================================================================
Edge  Action
===== =================================================================
0     Key captured in the lane input register
1     Hashes computed and compared with the window, entry and matrix
      rows written
2     Grant, issue registers hold key, indices and sequence number
      for both lanes
3     Bank address and enables reach the macros, which sample them
4     Read data passes the crossbar into the capture registers
5     Slot compare results registered in each subtable
6     Subtables merged, reorder buffer entry written
7     Retirement, result registers drive the result lanes
8     Result sampled by the receiver
===== =================================================================

The latency from acceptance to the sampled result is therefore 8 edges for a
key that meets no bank conflict, against the specification's limit of 10.
The two spare cycles are kept for stages that placed timing may still call
for. The hash-to-window path of edge 1 and the merge of edge 6, which
crosses the block from the west subtables to the east end, are the first
candidates. A key deferred by bank conflicts adds one cycle for each cycle
it waits.

An update passes the following steps, one or more edges each.

========== ===========================================================
Step       Update action
========== ===========================================================
Accept     Operation, key and result captured at the west pins
Inject     Key loaded into the hash stage at an edge that accepts no
           lookup
Probe      Hash, window, grant, macro read and compare as for a lookup.
           The write-data registers capture the probed buckets with
           the capture registers.
Decide     Action, subtable, slot and row registered from the merged
           compare results
Modify     New slot, its parity and any injected error loaded into one
           write-data register
Announce   The grant issues no lookup to the written bank
Write      Macro samples the write, ``upd_done`` and ``upd_status``
           registered
========== ===========================================================

An update finishes about a dozen edges after it is accepted, well inside the
64 cycles between updates that the workload assumes. A reserved operation
finishes at once with ``BAD_OP``, and an update that writes nothing finishes
at Decide.

Write-data timing
~~~~~~~~~~~~~~~~~

The macro inputs need 50 ps of hold. Addresses and enables change every cycle
and get hold buffers in the normal way. The write data changes only at an
update's Probe and Modify steps and at the start of a clear, and the macro
samples a write no earlier than two edges after the last change. The path from
the write-data registers to the macro's ``wd_in`` pins is therefore
constrained as a multicycle path with a setup multiplier of 2 and a hold
multiplier of 2. Setup is checked two cycles after launch, and hold is checked
a cycle before launch, where it cannot fail, so no hold buffers are added to
the 1,024 write-data nets. The assertion in ``hlu_subtable`` proves the
condition in every testbench run.

In shift mode the write-data registers are scan flops that shift on every
edge, and the mode times their paths to ``wd_in`` in one cycle, with hold
against the launch edge. The functional constraints cannot show that
requirement, so the ECO stage (see Closure after routing) repairs hold on
these paths as shift mode sees it, with delay buffers only where the routed
layout misses.

Throughput
----------

The specification requires 1.4 keys per cycle on uniformly hashed keys with
one update every 64 cycles. The grant issues one key every cycle that a key is
pending. Throughput therefore depends on how often a second key can go with
it.

Two keys conflict in one subtable when they use the same bank at different
rows, with probability 1/4 × 255/256 = 0.249. They can issue together when
they conflict in none of the four subtables, with probability
0.751\ :sup:`4` = 0.318. With the oldest key and k other pending keys, no
partner is found with probability 0.682\ :sup:`k`, so the issue rate is
about 2 − 0.682\ :sup:`k`.

=============================== =========== ===============
Other pending keys (k)          No partner  Keys per cycle
=============================== =========== ===============
2                               0.47        1.53
3                               0.32        1.68
6                               0.10        1.90
11 (full window at depth 12)    0.01        1.99
=============================== =========== ===============

Because the lanes can deliver two keys per cycle, in steady state the window
fills until the issue rate matches the arrivals. An update costs one
injection cycle, one window entry and one write cycle in 64, which lowers
the ceiling by about 2%. The 1.4 target, with that share added, needs about
two pending keys behind the oldest, which every depth from 8 to 16 holds
with room to spare.
Cycle models of the grant rule give 1.76 to 1.84 keys per cycle at depth 8
and 1.94 to 1.96 at depth 12 (estimates). The workload run measures the
figure on the RTL.

Window depth
~~~~~~~~~~~~

The depth is the one parameter that trades area against throughput. An
entry stores 92 bits (key, indices, sequence number and update flag) behind
a clock gate, with a valid bit and one conflict bit for each other entry, so
the eighth entry adds 100 flops. The logic that writes, shifts and compares
them comes on top. The cost per entry grows with the depth, because the
conflict matrix grows with its square.

The specification's 50,000 cells is an estimate of the finished block's
standard-cell count (see Size), which includes the clock tree and the repair
and hold buffers that a synthesized netlist lacks. The depth was therefore
set from placed counts, never from a synthesis count. Run r03 placed the
block at depths 8, 12 and 16 and counted 50,622, 53,817 and 58,239 cells,
without the clock tree and hold buffers. Depth 8 gave the count nearest
50,000, the workload run held 1.65 keys per cycle and the grant met timing in
one cycle, so ``WINDOW_DEPTH`` is 8. The finished block at depth 8 holds
62,603 cells (r13). Every depth in the range therefore lies above the
estimate, and depth 8, the bottom of the range, is the nearest.

In release 1.x the room rule of the readies kept space for four arrivals
with no key issued, so the window never held more than ``WINDOW_DEPTH`` - 1
keys, and its last place, with its storage and conflict logic, served no
function. From release 2.0 the rule counts one key issued in the two cycles
after the arrivals (see Issue and ready timing in the HLU interface
specification). The window then fills its last place only after a cycle in
which an update write blocks the oldest pending key and no other key can be
issued, and at depth 8 all eight places can hold a key. The count cannot go
over the depth, because the oldest key is issued in every cycle that no
write blocks, and two update writes are at least the update's own pipeline
apart. The bench checks both bounds at every edge, and its ``window_fill``
run fills the window while every key waits on the bank that an update
writes.

Reorder buffer
--------------

The reorder buffer has 32 entries at every window depth, twice the largest
depth, and the 5-bit sequence number wraps by itself. Every accepted key
is counted against the buffer from the edge at which it is accepted, and
receives its sequence number when it is written into the window. The number
is its entry until retirement. Results can come back out of
arrival order, because the grant may issue a younger key ahead of a deferred
one.

The buffer never overflows. The readies are registers, and the ready that
holds for the edge t+1 is computed from the free entries after edge t. It
is 1 only when at least two entries are free. At most two keys are accepted
at edge t+1, so the free count never goes below zero, whatever the pattern
of deferrals. Retirements at edge t are counted at once, in the free count
after edge t. The same rule holds for the window. Retirement never stops for good, because the oldest pending key
is issued at the first cycle in which no update write blocks it, and its
result returns after the fixed pipeline depth.

The rule matters in the case where 20 keys in a row fall in one bank of
subtable 0 at different rows, followed by keys that conflict with nothing.
The grant then issues one conflicting key per cycle with one younger
partner, and the partners finish and wait. When the last conflicting key
issues, 27 sequence numbers are outstanding, which would overflow a buffer
of 24, and a longer run of such keys overflows any fixed size. With the rule
the lanes stall instead, and every result leaves in order.

For throughput, a key holds its entry from acceptance at edge 0 until
retirement at edge 7. At two keys per cycle without conflicts, 14 numbers
are outstanding after each edge, and the readies ask for two more, so 16
entries keep the lanes open.
The remaining 14 entries hold results that wait behind a deferred key,
seven cycles of them at two keys per cycle.

Clocking
--------

=========== ===================== =========== ==================================
Clock       ``func``              ``shift``   Domain
=========== ===================== =========== ==================================
``clk``     1.111 ns (900 MHz)    10 ns       Core, macros, register port core
                                              side
``reg_clk`` 4.0 ns (250 MHz)      10 ns       Register port front end
=========== ===================== =========== ==================================

The two clocks are asynchronous. The modes are ``func`` and ``shift``. In
``func`` the case analysis holds ``scan_en`` and ``scan_mode`` at 0. ``shift``
is the test mode: both clocks run at 100 MHz, ``scan_mode`` and both resets
are held at 1, and ``scan_en`` is free. It therefore times shift and capture
at 100 MHz, with the scan-enable tree from its pin to every SE pin and clock
gate test enable, for setup and hold at SS and FF. ``scan_en`` is timed
against each clock, and its paths from one clock's budget to the other
clock's flops are bounded by one scan period without hold, as the register
port's crossings are. The capture paths
are also timed at the functional clocks by ``func``. ``scan_mode`` is static
for the whole test and is timed in no mode, and the flow's own view times
the scan controls for hold only. The specification's uncertainty of 35 ps for setup and 8 ps
for hold applies to both clocks in both modes.

Clock gates
~~~~~~~~~~~

Registers that load together sit behind one ``hlu_clock_gate``: each window
entry, each reorder buffer entry, each seed row, each write-data register and
the held register-port data. Where the registers behind a gate have a
reset, the gate's enable is ORed with it, so that the synchronous reset
reaches them. ``scan_en`` drives every gate's test enable, which opens all
gates in shift. The macros' clock pins are not gated.

Crossings
~~~~~~~~~

Every crossing lies inside ``hlu_regport``.

===================== ============ ============ ==========================
Signal                From         To           Scheme
===================== ============ ============ ==========================
Request level         ``reg_clk``  ``clk``      ``hlu_sync``
Acknowledge level     ``clk``      ``reg_clk``  ``hlu_sync``
Address, write flag,  ``reg_clk``  ``clk``      Held stable from before
write data                                      the request rises until
                                                the acknowledge falls
Read data             ``clk``      ``reg_clk``  Held stable while the
                                                acknowledge is high
``rst_n``             pin          ``clk``      ``hlu_reset_sync``
``reg_rst_n``         pin          ``reg_clk``  ``hlu_reset_sync``
===================== ============ ============ ==========================

Each data crossing is bounded by ``set_max_delay`` of one core period
(1.111 ns) with ``-ignore_clock_latency``, and its hold check is removed by
``set_false_path -hold``. The held data has then settled long before the
level that guards it has passed two synchronizer stages in the other
domain. No clock group or full false path is used between the clocks.

Timing budgets
--------------

The port budgets are the specification's external delays, counted from the
mean clock arrival at the block's registers. After the 35 ps setup
uncertainty, the block keeps the following for its own part of each path.

======================== ========== ========= ==============================
Interface                Period     Budget    Inside the block
======================== ========== ========= ==============================
Lookup keys and valids   1.111 ns   0.45 ns   0.626 ns, pin to input register
Lookup readies           1.111 ns   0.45 ns   0.626 ns, clock to pin
Results                  1.111 ns   0.50 ns   0.576 ns, clock to pin
Update port, both ways   1.111 ns   0.61 ns   0.466 ns
Register port            4.0 ns     1.6 ns    2.365 ns
Every port in ``shift``  10 ns      4.0 ns    5.965 ns
======================== ========== ========= ==============================

The update outputs are the tightest. From the middle of the strip to the
west pins they would need about 0.41 ns of the 0.466 ns, which is why every
port's registers are placed at its pins.

Inside the core the setup budget is 1.111 − 0.035 = 1.076 ns per stage.

================================== =========== ========
Stage                              Estimate    Margin
================================== =========== ========
Hash to window (edge 1)            0.90 ns     0.18 ns
Issue to the farthest macro (3)    0.69 ns     0.39 ns
Macro to capture (4)               0.43 ns     0.65 ns
Subtable to reorder buffer (6)     0.75 ns     0.33 ns
================================== =========== ========

These stage figures are estimates at SS, and the macro stages rest on the
typical-only macro model. The first and last stages have the least room and
are the ones that the spare latency cycles are kept for.

Resets
------

``rst_n`` resets the core: the port logic on ``clk``, the window, pipeline,
reorder buffer, update unit, ``CTRL``, ``ERRINJ``, the counters, the seeds
and the core side of the register port's handshake. ``reg_rst_n`` resets
only the front end's handshake state. Each reset is asserted asynchronously
and released through an ``hlu_reset_sync`` in its own domain. All other
flops have synchronous resets or none, because ASAP7 has no scan flop with
an asynchronous reset. The readies and the output valids (``res0_valid``,
``res1_valid``, ``upd_done``, ``reg_ack``) are ANDed with the synchronizer's
output. They fall as soon as the reset asserts, before any clock edge,
and no port accepts a transfer while the logic behind it is in reset.

Minimum lengths
~~~~~~~~~~~~~~~

====================== ===================== ===================== ==========
Reset                  Minimum               Clocks that must run  Needed
====================== ===================== ===================== ==========
``rst_n``              16 ``clk`` cycles     ``clk``               11 cycles
``reg_rst_n``          8 ``reg_clk`` cycles  ``reg_clk``, ``clk``  5 cycles
====================== ===================== ===================== ==========

The core reset must clear the following.

==================================== ========================================
Item                                 Edges of ``clk`` needed
==================================== ========================================
Registers with a synchronous reset,  2, because the asynchronous assertion
including those behind clock gates   can come too close to the first edge
Macro enables                        2, as above. The clear after release
                                     erases any bucket written meanwhile.
Request synchronizer (no reset)      2, to hold the true request level at
                                     release
Core's held read data                11. It must stay unchanged for three
                                     ``reg_clk`` cycles (12 ns) after an
                                     acknowledge that the reset cut short,
                                     because the front end may still be
                                     loading ``reg_rdata`` from it.
==================================== ========================================

The longest item is 12 ns, or 11 core cycles, and the 16 cycles (17.8 ns)
leave 5 cycles of margin. The table clear is not part of the reset. It
starts after release and keeps the readies low for its 256 cycles.

The register port reset must clear the front end and leave it with both
handshake levels low. The front end's state resets at its first edge, and
its request level falls there, within 4 ns. The core sees the fall after two
synchronizer stages and lowers its acknowledge at the next edge, about
4.4 ns in all, plus one core cycle if it was carrying out an access. The
front end sees the acknowledge fall after two more ``reg_clk`` stages
(8 ns). The round trip is about 17.5 ns, under 5 ``reg_clk`` cycles, and the
8 cycles (32 ns) leave 3 cycles of margin. ``clk`` must run, because the core
side lowers the acknowledge during this reset. Without it the front end could
leave reset with a stale acknowledge and raise ``reg_ack`` with no request.

One domain alone
~~~~~~~~~~~~~~~~

A core reset drops every key accepted and not yet returned, without a result,
and drops an update in progress without ``upd_done``. A bucket write is
sampled by the macro whole or not at all, because its address, data and
enables all come from registers, so a bucket holds its contents from before or
after the write. ``ENABLE`` returns to 0 and the table is cleared after
release, so the ports reopen only after software has set ``ENABLE`` again. The
register port front end keeps running.

A register port reset leaves the core untouched. Lookups and updates go on.

Access outcomes
~~~~~~~~~~~~~~~

A register access passes three phases: the request is up and the core has
not carried out the access (A), the core has carried it out and raised the
acknowledge while the master has not seen ``reg_ack`` (B), and the master
has seen ``reg_ack`` and lowered the request while the acknowledge is still
high (C).

============ ======================== ====================== ===================
Phase        ``rst_n`` alone          ``reg_rst_n`` alone    Both
============ ======================== ====================== ===================
A            Carried out once after   Carried out once, if   Not carried out
             the core leaves reset    the core had seen the
                                      request, or not at all
B            Carried out again after  Carried out once, and  Carried out once
             release if the front end the master repeats it  before the reset
             had not seen the         because it has not
             acknowledge              seen ``reg_ack``
C            Carried out once before  Carried out once       Carried out once
             the reset                                       before the reset
============ ======================== ====================== ===================

An access is never carried out in part, because the held address, write
data, write flag and read data do not change while the other side uses them.
An access carried out twice is harmless, because no register changes on a
read and every write is idempotent. A seed or ``CLEAR`` write repeated
requests a second clear, which restarts the first. A target register that
the core reset clears holds either its reset value (phase C) or the written
value (phases A and B). A read returns a value from before or after the
reset.

Scan
----

Full scan uses eight chains. Chains 0 to 6 (``scan_in[6:0]`` to
``scan_out[6:0]``) hold the core flops and are balanced to within one flop.
Chain 7 holds the ``reg_clk`` flops alone. No chain mixes the two clocks, and
no lockup latch is needed. With about 9,000 flops (estimate) a core chain
holds about 1,290 flops and chain 7 about 80.

``scan_en`` selects the scan input of every scan flop and enables every
clock gate. ``scan_mode`` is held at 1 in test and makes each
``hlu_reset_sync`` pass its reset pin straight through, so the resets are
controlled from the pins. The reset synchronizer flops have an asynchronous
clear and stay outside the chains. The macros are not scanned, and the
capture registers behind them are.

The plain flop that has a scan twin (``DFFHQNx1``) and the scan flop
(``SDFHx1``) have only an inverted output. Synthesis connects D as it is and
puts the inverter on QN, where ABC folds it into the logic that the register
drives. Each flop therefore stores the value of its RTL register, which the
register-by-register comparison with the RTL needs. The inverter on D that
r09 and r10 used gave 4,866 fewer inverters (1,984 against 6,850 at
synthesis) but made every flop store the complement of its register.

The scan ports are declared in the RTL, where ``scan_out`` is driven to 0.
Scan flops replace plain flops after synthesis, and the chains are stitched
in placement order by the project's own script. No chain ends on the first
stage of an ``hlu_sync``, and the two stages of each synchronizer are
adjacent in their chain. This keeps the first stage's output on a short net
to the second stage, with no long wire to a ``scan_out`` pin to cut into the
settling time.

Metal stack
-----------

The block uses M1 to M7 for signals and power. A script at build time derives
the seven-layer platform from the installed ASAP7 platform, read in place.
It removes V7, M8, V8, M9 and V9 from the technology LEF, the track
definitions, the RC settings and the extraction rules, adds nothing, and
writes the result under build/. The kit's rule decks stay in force.

====== ========== ======== ==================================================
Layer  Direction  Pitch    Use
====== ========== ======== ==================================================
M1     Vertical   36 nm    Cells, rails
M2     Horizontal 36 nm    Rails, signals
M3     Vertical   36 nm    Signals
M4     Horizontal 48 nm    Signals, macro pins and supply bars, west and
                           east pins
M5     Vertical   48 nm    Signals, supply straps, south pins
M6     Horizontal 64 nm    Signals, supply straps, west and east pins
M7     Vertical   64 nm    Signals and supply straps outside the band
====== ========== ======== ==================================================

Signals route on M2 to M7. The derivation also removes the Pad layer. Once
V9 is gone no via can reach it, and the detailed router fails in track
assignment when a routing layer lies directly above M7 with no cut layer
between them. The routed GDS must hold no shape on M8, M9, V7, V8, V9 or the
pad layer.

M7 band
~~~~~~~

Because M7 is vertical, the band that the chip reserves for its cross-pipe
buses is the middle third of the block's width, over its full height. At the
estimated outline it runs from x = 135.3 um to x = 270.7 um. The flow places
an M7 routing blockage over it and puts no M7 supply strap there. The LEF
abstract leaves the band free of M7 obstructions.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of width 1.5 times its height. Utilization is the
standard-cell area of the synthesized netlist with scan flops, plus the
macro area, over the core area, and starts at 48%. The sixteen macros are
16 × 33.25 um × 84 um = 44,688 um². With 8,000 um² of cells (estimate), the
core area is (8,000 + 44,688) / 0.48 = 109,770 um², and with a width of 1.5
times the height the core is about 406 um by 270 um. This outline is an
estimate. It was fixed at RTL freeze from the cell area that synthesis
measured then: the die is 406.62 um by 271.08 um and the core 404.46 um by
268.92 um, inside a margin of four rows. The floorplan script no longer sizes
the outline from the netlist.

Macro groups
~~~~~~~~~~~~

The macros form four groups, one per subtable, each a row of four macros.
Within a group the macros stand as two facing pairs. Each pair has a 20 um
channel between the macros' pin edges, and the pairs stand back to back, so
a group is 4 × 33.25 + 2 × 20 = 173 um wide and 84 um high.

========= ======== ============ =============== ================
Subtable  Group    x (um)       y (um)          Orientations
========= ======== ============ =============== ================
0         SW       0 to 173     0 to 84         R180, MX
1         NW       0 to 173     186 to 270      MY, R0
2         SE       233 to 406   0 to 84         R180, MX
3         NE       233 to 406   186 to 270      MY, R0
========= ======== ============ =============== ================

All macro pins lie on one 84 um edge. The read data takes the 37 um of that
edge nearest the macro's origin, the write data the next 37 um, and the
address, enables and clock the last 5 um. The two macros of a pair are
mirror images, so that both pin edges face the channel. The north groups use MY
and R0, which put the read data at their south ends, and the south groups
use R180 and MX, which put it at their north ends. The read data of every
macro therefore faces the strip, and the address, enable and clock pins lie
at the far end, on the block's north or south edge.

A facing pair brings 1,046 signal pins into its channel. A 20 um channel holds
about 970 vertical tracks on M3 and M5 and 310 on M7. The channel alone can
therefore carry the pair's wiring, and M5 and M7 over the macros, which block
only M1 to M4, add more. The channel also keeps standard-cell rows wide enough
for taps and hold buffers.

Band overlap
~~~~~~~~~~~~

The band is 406 / 3 = 135.3 um wide. Each group reaches 173 − 135.3 =
37.7 um into it, which is the whole inner macro and 4.4 um of the inner
channel. The middle 60 um of the band, between the west and east groups,
holds no macro. The four inner macros have no M7 above them and take their
supply sideways on M6.

Strip
~~~~~

The strip between the north and south groups is 270 − 2 × 84 = 102 um high
and the full width of the block. It holds the logic. Intake and hashing sit
at its west end, the window, issue and update logic in the middle, and the
merge, reorder buffer and result registers at its east end. Each subtable's
crossbar, capture registers, compare and write-data register sit in the
strip next to its group. The strip's 41,400 um² hold the 8,000 um² of cells
(estimate) at about 20% density, which leaves room for the crossbar wiring.
The register port front end sits at the south edge in the 60 um gap
between the south groups.

The two 60 um gaps between the inner macros, north and south of the strip,
are kept free of logic during global placement by soft blockages, except the
20 um at the south edge for the register port. Cells placed there take their
read data across the inner macros, where M2 and M4 are blocked and M6 is the
only free horizontal layer, and in the first global route at depth 12 they
caused all of the overflow (runs r07).

Pins
~~~~

========= ============================== ===== ============ ======== ========
Edge      Interfaces                     Pins  Free length  Pitch    Layers
========= ============================== ===== ============ ======== ========
West      Lookup lanes, update port      166   102 um       0.61 um  M4, M6
East      Results                        36    102 um       2.8 um   M4, M6
South     Register port, scan, ``clk``,  101   60 um        0.59 um  M5
          ``rst_n``
North     None                           0
========= ============================== ===== ============ ======== ========

West and east pins lie along the strip, and the south pins in the macro-free
middle of the band, on M5 because M7 is reserved there. The tightest edge,
the south, still has about 12 M5 tracks per pin.

Spare cells
~~~~~~~~~~~

Release 2.0 carries spare cells, so that the next functional change can be
made in the metal layers alone. The spares stand in groups, each with its own
tie cells. Every gate input is tied within its group and every gate output is
left open. The inputs of NOR2 and OAI22 are tied high and all others low, and
a tie cell drives at most 64 pins. The gates and tie cells are
``dont_touch``, so repair and the clock tree leave them as they are.

The spare flops are left free, because the tree builder must treat them as
ordinary sinks. They hang on ``clk``, have D tied low and SE on ``scan_en``,
and are stitched into the chains by place like every other scan flop, so a
flop that a change takes into use is already scanned. The front-end group
also has two flops on ``reg_clk``, which join chain 7.

The groups are placed by ``flow/spares.tcl`` after global placement and tie
repair, and before the chains are stitched. Tie repair must come first,
because it would give each spare input a tie cell of its own.

============= ===== ===== ==== ==== ===== ===== ===== ==== ===== ===== =====
Mix           SDFH  NAND2 NOR2 XOR2 XNOR2 AOI22 OAI22 INV  BUFx4 Ties  Cells
============= ===== ===== ==== ==== ===== ===== ===== ==== ===== ===== =====
Counter       4     8     8    12   8     8     8     8    1     3     68
Light         2     4     4    4    3     3     3     4    1     2     30
Front end     2 + 2 4     4    4    3     3     3     4    1     2     32
============= ===== ===== ==== ==== ===== ===== ===== ==== ===== ===== =====

Every cell is the x1 LVT cell of its kind (``SDFHx1_ASAP7_75t_L``,
``NAND2x1_ASAP7_75t_L`` and so on) except ``BUFx4_ASAP7_75t_L``. A counter
group has one ``TIEHI`` and two ``TIELO``, the others one of each.

The groups are sized from functional ECO 1, the one change measured so far.
It added 19 flops and 332 gates, mostly XOR, AND-OR and multiplexing logic,
beside the counters in the register port. A change of that size must find
its spares near the counter and control registers, and the rest of the
block needs only a lighter grid. With 61 gates and 4 flops in a counter
group, the counters get max(⌈332 / 61⌉, ⌈19 / 4⌉) = 6 groups.

=========== ====== ========= ==================================================
Groups      Count  Mix       Place
=========== ====== ========= ==================================================
Counter     6      Counter   The counter and control registers (below) are cut
                             into six slices by x after global placement, and
                             each slice has a group at its centroid.
Front end   1      Front end The centroid of the registers in the gap between
                             the south groups.
Mouth       8      Light     The middle of each channel, 5 um into the strip.
Grid        26     Light     Three rows at 1/6, 1/2 and 5/6 of the strip's
                             height, in 10 columns. A point is left out where
                             a group lies within 14 um or no register within
                             28 um.
Reach       0      Light     Each register that no group reaches within 28 um.
=========== ====== ========= ==================================================

The counts are those of run s1. The rows are 33.6 um apart, so a point of
the strip is at most 16.8 um from a row. Every point is then within 28 um of
a grid point if the columns are at most 2 × √(28² − 16.8²) = 44.8 um apart,
which gives 10 columns over the core's 404.5 um. The grid is placed for
28 um, so that the rule of 30 um still holds once detailed placement has
moved the cells.

In s1 the counter groups lie between x = 167.8 and 187.6 um at y = 102.7 to
108.0 um, in the west half of the band near the strip's south edge, and
the front-end group at (183.4, 3.0) um. The mouth groups stand at x = 44.3,
130.8, 275.6 and 362.2 um, at y = 90.0 um on the south side and 180.7 um on
the north side. The grid columns lie at x = 21.2 um and every 40.4 um after
it, and the rows at y = 101.6, 135.3 and 168.8 um. The counter groups take
the place of the fifth column in the first row, and the tenth column, which
no register is near, is left out in every row.

=========================================================== ================
Counter and control registers                               Unit
=========================================================== ================
``counter_low``, ``counter_high``, ``counter_carry`` and    ``hlu_regport``
their read registers, ``occupancy``, the counter inputs
(``lookups_count`` and the other ``*_count``)
``enable``, ``clear_request``, ``errinj_arm``,              ``hlu_regport``
``errinj_bit``
``state``, ``clear_state``, ``upd_status_q``,               ``hlu_update``
``upd_done_q`` (``count_update``)
=========================================================== ================

The placed layout must keep to the following rule, which the floorplan check
applies to every placed database:

- Every group holds at least the light mix, with at least one ``TIEHI`` and
  one ``TIELO`` and no cell of an ``xp`` size.
- Every gate and tie cell is ``dont_touch`` and on both supplies. Every gate
  input is on a tie cell of its own group, and every gate output is open.
- No spare flop is ``dont_touch``. Its D is on a tie cell of its group, its
  SE is reached from ``scan_en``, and its clock from ``clk`` (``reg_clk``
  for the front end's second pair). At least one spare flop is on
  ``reg_clk``, and every scan flop lies on a chain.
- Every register lies within 30 um of the centroid of a group, measured in a
  straight line from the register's centre.
- The groups whose centroid lies within 40 um of the centroid of the counter
  and control registers hold at least 19 flops and 332 gates.

A spare is named ``spare_<group>_<cell>_<n>`` (for example
``spare_g07_nand2_1`` or ``spare_g07_tielo_1``), with the groups numbered in
the order of the table above. ``make spares`` lists every spare with its
place and clock from the placed database, and each group with its centroid
and mix.

The s1 placement holds 1,460 spare cells in 41 groups, 2.4% of its 60,004
cells. The worst register lies 25.7 um from a group, and the groups within
40 um of the counters hold 28 flops and 418 gates.

Power grid
----------

The supplies are ``VDD`` and ``VSS``, at 0.7 V typical.

====== ============ ==========================================================
Layer  Direction    Use
====== ============ ==========================================================
M1, M2 Horizontal   Rails along every cell row
M5     Vertical     Straps of 0.12 um at 5.4 um, over the logic and over
                    every macro, where they meet the macro's M4 supply bars.
                    Under the band they run to the north and south die edges.
M6     Horizontal   Straps of 0.544 um in ``VDD`` and ``VSS`` pairs at a pitch
                    of 7.168 um, over the full width to the west and east die
                    edges
M7     Vertical     Straps outside the band, with a ``VDD`` and ``VSS`` pair
                    at each band edge
====== ============ ==========================================================

Feed points
~~~~~~~~~~~

On the seven-layer stack nothing lies above M7, so no chip wire can contact
a strap along its length. The chip's supply reaches the block only at its
edges, through a ring around it, where the straps end: the M7 straps on the
north and south edges outside the band, the M5 straps on the same edges under
the band, and the M6 straps on the west and east edges. These strap ends are
the block's supply pins and the sources of the static IR analysis, and the
HLU integration notes give the ring. The chip's own drop to the strap ends is
the chip's share of the supply budget.

The M5 ends under the band carry most of the benefit, because they feed the
band centre and the inner macros directly instead of over up to 67 um of M6
from the band-edge M7 pairs. With M7 and M6 ends alone the estimate stayed at
24 mV. The M6 straps were once placed with ``VSS`` half a pitch from
``VDD``, which left ``VSS`` one strap short and 3.6 um further from the fed
edges, and made ``VSS`` about 2 mV worse everywhere. The pairs remove that
(run r11 IR attempts).

Budget
~~~~~~

The specification's limit is 3% static drop per rail, 21 mV at 0.7 V. Each
macro is taken at 8 mW (128 mW in all) and the logic at 40 mW (estimate), so
each rail carries about 240 mA.

Each half of the block draws 120 mA from its own edge: 91 mA for its eight
macros, spread over the 84 um next to the edge, and 29 mA for its half of the
strip, spread over the next 51 um. The integral of this current along the path
to the middle of the strip is about 7.0 mA·mm per net. The kit's RC settings
give about 0.40 Ω per square for M7, 0.38 for M6 and 0.46 for M5. With
vertical straps of total width W per net, the drop from the strap ends to the
middle of the strip is about 7.0 mA·mm × 0.40 Ω / W.

======================================== ===================
Vertical straps per net                  Drop (estimate)
======================================== ===================
M7 25% of 270 um, M5 at the kit's 5.6%   32 mV
M7 40%, M5 10%                           20 mV
M7 45%, M5 15%                           16 mV
M7 alone, 133 um wide                    21 mV
======================================== ===================

The lateral drop on M6 into the band adds to this. The inner macro draws
11.4 mA from the M7 pair at the band edge over up to 38 um, which gives
about 1.1 mV divided by the M6 coverage for each net. The logic under the
band draws about 19 mA (estimate) from both band edges, which gives about
1.2 mV divided by the coverage. At 0.544 um every 7.5 um (7.3%) each of
these is about 15 to 17 mV, and at 25% about 5 mV.

Two conclusions follow from these estimates. First, the vertical drop does
not depend on the size of the outline at a fixed 1.5:1 aspect, because the
path length and the strap width grow together, so it is set by the share of
M5 and M7 given to the supply and not by the outline. Second, the
specification's limit can only be met with most of the M7 outside the band
and a denser M5 than the kit's carrying supply, and with an M6 pitch in the
band well under 7.5 um. These shares take tracks from the crossbar wiring.
The IR run with sources at the strap ends therefore decides the grid, and
the outline fixed at RTL freeze must leave the tracks that this grid takes.
The grid is judged by that run and not by these estimates.

Clock tree
----------

The ``clk`` tree is built by the project's own script from the floorplan, and
its shape follows the data flow. The root is the south pin in the middle of
the band. A trunk of three buffers runs north along the band's centre line to
the middle of the strip. In the band the trunk is routed on M5 and M6,
because M7 there belongs to the chip. From the trunk a spine runs east and
west along the middle row of the strip as a binary tree of two levels (two
half buffers, then four quarter buffers), so that each of the eight tap
points is the same wire length from the trunk.

The logic is not spread evenly along the strip, so a tap point holds as many
tap buffers as its stretch needs. The clock gates and leaf buffers of each
stretch are grouped by place, at most 12 to a group within 40 um, and each
group has a sub-tap buffer at its centre. Each tap buffer drives at most six
sub-taps. The tap buffers therefore carry about the same load, and the
heavy middle of the strip gets more of them instead of a slower one.

The tree balances the registers' clock pins, not the gates. Each gate sits
at the centre of its registers and is fed straight from a sub-tap. Plain
registers hang on leaf buffers in groups like the gates' own, also fed from
a sub-tap, and a leaf buffer is sized to take about as long as a gate with
its registers. A gate whose registers lie far apart is split into one gate
per group, each a copy with the same enable, test enable and clock. Groups
are cut at the median of their wider side until each spans at most 24 um
(half-perimeter) and holds at most 16 registers. A group left with fewer
than four registers joins its nearest neighbour, because a gate with one
register clocks far ahead of the rest. On the 2.0 placement the 246 gates
of ``clk`` become 797 (run r15).

Once built, the tree is balanced on placement estimates, in five rounds that
step a driver one drive size down (early) or up (late) when it is more than
6 ps from the mean. Sub-taps come first and are judged by their own output,
at the clock pins of their gates and leaf buffers. Gates and leaf buffers
follow, judged by the mean arrival at their registers. Slew comes
first: 60 ps at TT is about 90 ps at SS, so a driver whose clock pins see
more than 75 ps at SS is made stronger whatever its arrival, one over 55 ps is
never made weaker, and a last round mends slew alone. A gate or leaf buffer
that is still early at its weakest size, as the spare flops' small groups
are, gets a BUFx2 in front of it, two at most. No stage after the tree moves
a register to another leaf or changes the tree.

The register port's front end and the core reset synchronizers lie south of
the strip, beside their pins. Their sub-taps hang on tap buffers of their own
at the strip's south edge, fed from the quarter net above them. From a strip
tap their 125 um wire put the reset synchronizer 35.5 ps after the mean
(run r15 at the tree stage), and with its own tap it is within 13 ps.

The macro clock pins hang on the same tree, in a window ahead of the
registers' mean (see Release 2.0 targets). Each half of the strip has a
macro buffer beside its half buffer, on the same net, so that the long macro
wires stay off the registers' tree. Each facing pair then has a buffer at its
channel mouth and one beside its two clock pins at the far end of the
channel. The macros are three stages after the trunk, against five for the
registers.

``reg_clk`` has a small tree of its own, local to the front end at the south
edge: a buffer at the pin feeds the gates and the leaf buffers.

The trunk, spine, tap, sub-tap and macro buffers are SLVT, about 170 cells.
With LVT they took about 40 ps more to the taps, and the tree missed its
insertion target (run r15). Gates, leaf buffers and flops are LVT, and RVT is
not used. SLVT is otherwise used only where timing needs it, for at most 32%
of the cells.

Release 2.0 targets
~~~~~~~~~~~~~~~~~~~

Release 2.0 builds the ``clk`` tree to the targets below. Insertion and
spread are taken over the clock pins of the flops of ``clk``, the macro clock
pins aside, as the latest rising arrival with the constraints' derates. Slew
is the worse of rise and fall at every sink pin of both clocks: register,
macro and clock-gate clock pins. The release 1.0 figures are those of r14's
final layout, and release 2.0's those of r16's, its release run
(``runs/r16_clean_run.rst``).

================================= ======= ====================== ============== ==============
Figure                            Corner  Target                 r14            r16
================================= ======= ====================== ============== ==============
Mean insertion of the flops       SS      at most 330 ps         410.9 ps       292.0 ps
Spread of the flop arrivals       SS      at most 60 ps          93.0 ps        58.9 ps
Macro clock pins                  SS      20 to 80 ps before     71.1 ps before 41.1 to 51.7
                                          the flops' mean        to 6.7 ps      ps before
                                                                 after
Sink slew                         TT      at most 60 ps          41.5 ps        56.9 ps
================================= ======= ====================== ============== ==============

``make clock-report`` measures them at SS, TT and FF, one corner a session,
and fails where one is over. It runs on the final layout with extracted
parasitics in ``make signoff``, and on the tree-stage database with
placement estimates, where the same targets apply, because a tree that
misses them there will miss them at the end. The other corners print the
same figures without judging them. Every pin of both trees is also held to
the cells' max_transition at every corner. At SS the report prints the
distance of the furthest port register from the mean against sign-off's
limit of 5% of the period (55.6 ps), which sign-off judges at every corner.

The macro clock pins stay on the register tree, in a window before the
flops' mean. A macro clocked early gains its lead on the macro-to-capture
stage (0.43 ns estimate, 0.65 ns margin) and loses it on the issue-to-macro
stage (0.69 ns, 0.39 ns margin), so the early edge of 80 ps lies well inside
the smaller margin. The macros' 50 ps of hold comes from a typical-only view
and does not scale with the tree, while the FF tree is about 0.63 of the SS
tree (257.4 ps against 410.9 ps in r14). A macro 20 to 80 ps early at SS is
therefore about 13 to 50 ps early at FF, and with the clock-to-output of the
registers that launch its inputs this covers most of the 50 ps of hold. Hold
at every macro pin at FF is checked by sign-off. The window's edges are set
in the flow's configuration with the other clock targets.

Closure after routing
---------------------

The main flow repairs what can be seen before routing. Every switching port
gets a ``BUFx4`` at placement, and setup repair keeps it (``-skip_buffer_removal``).
Placement repairs slew with a margin of 25 ps and splits wires longer than
100 um, and slew is repaired again on the global route's parasitics, which
know each wire's layers. The flow's constraints time the write data into the
macros with hold at the launch edge, as shift mode does, so the repair after
the tree covers both modes. The clock tree is finished at its own stage, and
no later stage changes it.

What is left on the routed database is mended by a scripted ECO stage (``make eco``:
``flow/eco.sh`` runs ``flow/eco_extract.tcl``, ``flow/eco.tcl`` and
``flow/eco_route.tcl``), timed on OpenRCX parasitics of the routed wires at
the slow and the fast corner.

- Extraction runs in a session of its own that writes no database, because it
  reorders the wires and drops the detailed router's patches (the M2 end caps
  around V1): a database written after it fails the deck's V1 enclosure rule.
- Setup: the data-path cells of every path under 5 ps go from LVT to SLVT,
  round by round. The twins share one layout, so no wire changes.
- Ports: every signal port meets one buffer and nothing else. Where synthesis
  or repair left logic on a port's net, a buffer goes beside the port, and an
  output's other loads stay on the logic's side.
- Slew: nets over the 320 ps limit on the routed wires get a buffer beside a
  weak driver, and their far loads are grouped by place behind buffers.
  repair_design is not used here, because on a routed database it sizes by
  wire-load models and leaves the long lower-layer wires that cause the
  misses (a scan-enable branch of 50 um on M2 and M3 reached 380 ps).
- Hold: delay buffers from repair_timing at both corners, with 12 ps of
  margin, and with the write-data paths timed as in shift mode. Setup is not
  given up for hold. The block keeps 10 ps of hold at FF in both modes,
  because the chip's flat timing reads hold inside a block a few picoseconds
  worse than the block's own run, and the margin adds 2 ps for the difference
  between the flow's extraction and sign-off's.
- Only added and resized cells move in legalisation; every other cell is
  locked. Nets whose pins, cells or places changed lose their wires and get
  new guides from an incremental global route.
- The detailed router is then run on the whole database, the old wires in
  place. Its first iteration still visits every region, so an ECO route takes
  tens of minutes, not seconds. It can stop with DRT-1231 (a pin without an
  access point) on a register that the ECO did not touch; the stage then
  clears every net of that cell and routes again, up to five attempts.

Functional ECOs
~~~~~~~~~~~~~~~

A change of function after sign-off is made on the frozen final database, not
by a new run of the flow. It is written as patches on the RTL, the reference
model, the testbench and ``design.json``. ``make feco ECO=eco/<n>`` applies
them to a copy, synthesizes the copy and carries the logic that differs into
the frozen layout, where every frozen cell keeps its place and size. The
layout has no spare cells, so the new cells take free sites and the ECO
changes the base layers as well as the metal. Each target runs the ones above
it.

==================== ==========================================================
Target               Action
==================== ==========================================================
``feco-src``         Copies ``rtl/``, ``model/``, ``tb/`` and ``design.json``
                     to ``src`` and applies every ``$(ECO)/*.patch`` with
                     ``patch -p1`` and no fuzz. A patch that does not apply
                     stops the lane.
``feco-synth``       Synthesizes the copy with ``flow/synth.tcl`` in ``synth``,
                     with a platform copy of its own
``feco-cones``       Compares each register's input cone in the patched and the
                     frozen netlist by random simulation, and lists the
                     changed, new and removed registers with the gates behind
                     them
``feco-import``      Takes the fillers out, disconnects the inputs of changed
                     registers, removes the gates left without loads, and adds
                     the new gates and scan flops beside the cells they connect
                     to
``feco-place``       Legalizes the new cells with every frozen cell locked
``feco-clock-scan``  Puts each new flop on a clock leaf beside it and into the
                     nearest scan chain of its clock
``feco-repair``      One repair round on the new cells, timed with the frozen
                     layout's parasitics on unchanged nets, hold with the
                     flow's 12 ps margin, then a global route of every changed
                     net. Cells and nets that are ``dont_touch`` in the frozen
                     layout (the spare cells) stay so.
``feco-route``       The flow's ECO route step, with its retries
``feco-final``       Fillers restored where no new cell stands, extraction and
                     timing reports
``feco-gds``         GDS and its layer check
``feco-picture``     The ECO layout with its new cells marked
==================== ==========================================================

=========================== ======================================================
Variable                    Use
=========================== ======================================================
``ECO``                     Folder of the patches. Its name ``<n>`` names the build
                            folder and prefixes new gates, nets and fillers with
                            ``eco<n>_``.
``ECO_DIR``                 Build folder, ``build/feco/<n>`` by default
``ECO_START``               Frozen final database, ``build/hlu/final.odb``
``ECO_START_SPEF``          Its parasitics, ``build/hlu/final.spef``
``ECO_FROZEN_NETLIST``      Frozen synthesized netlist, ``build/hlu/1_synth.v``
=========================== ======================================================

The lane never builds the frozen inputs and stops when one is missing,
because they must be those of the signed-off release. It is therefore run
from a checkout of the release commit, with that release's build. The layout
steps write to ``layout/hlu`` under the build folder, and their lists and
reports are named ``feco_*``.

A new flop with no clock gate is put on the leaf of the nearest frozen flop
that its clock port reaches through buffers alone. A new flop behind an
existing gate is put on the branch of the nearest frozen register of that
gate, which on the release 2.0 tree can be one of the gate's split copies. A
leaf or branch takes at most four new flops. Each new flop is linked into the
chain after the nearest ungated flop of its clock that does not end a chain,
and takes that flop's scan enable. The lane stops where it cannot keep the
frozen layout as it is:

- Frozen logic reads a new register.
- A frozen register has no namesake in the patched netlist. Removed registers
  are not taken out of the layout or its chains.
- A new register is not a plain flop. New clock gates, latches and macros are
  not placed. Gates are matched by the first register that they clock (by
  name), so a new register that sorts first in an existing enable group
  counts as a new gate.
- A repair changes or removes a frozen cell.

To add an ECO, the patches are written as unified diffs against the files of
the release (``a/rtl/...`` and ``b/rtl/...``) and put in ``eco/<n>``.
``make feco-repair ECO=eco/<n>`` then shows the cone counts, the clock and
scan links and the slack before routing, and ``make feco ECO=eco/<n>`` goes
on to GDS. The lane has no testbench run or sign-off level of its own. Each
ECO adds them, since its checks and limits are its own.

Functional ECO 1 (``OCCUPANCY``, release 1.1) was the first use, on r13's
layout. Release 2.0 has it in the RTL. Run from a checkout of release 1.1 on
r14's 1.0 database, the lane gives databases through ``feco-repair`` that are
equal byte for byte to those of r14's ECO, with 360 cells added (19 flops,
332 cone gates and 9 hold buffers), 88 removed and none moved or resized.
``flow/feco/final.tcl`` on r14's routed ECO database writes r14's ECO final
database again, byte for byte.

Metal-only ECOs
~~~~~~~~~~~~~~~

A change made in the metal layers alone takes the spare cells that the frozen
layout placed, and leaves every cell, filler and tap where it is. It starts
from the same patched copy and synthesis as a functional ECO (``feco-src``,
``feco-synth``), and ``make meco ECO=eco/<n>`` takes it on from there to
GDS. Each target runs the ones above it.

==================== ==========================================================
Target               Action
==================== ==========================================================
``meco-upper``       Lists the signal nets of the frozen layout that have wires
                     or vias above the ECO's layers, and the place of each
                     instance
``meco-arrivals``    The latest arrival at SS of each net that a frozen gate
                     drives, from the frozen layout's own parasitics
``meco-cut``         Finds the changed and new registers as ``feco-cones``
                     does, and writes each one's input cone as generic logic.
                     A net on the way whose function equals a net of the frozen
                     layout (random simulation over both netlists' registers
                     and ports) is a boundary, so that the logic behind it stays
                     in use: of the frozen nets of that function, the one whose
                     driver lies nearest a changed register. A frozen gate's
                     net is no boundary if it arrives after 600 ps at SS or
                     lies more than 30 um from every changed register, unless
                     it is a changed register's D net; the cone then goes on
                     to the gate's inputs. Nets of the first list are never
                     boundaries. A new clock gate becomes a select on D.
``meco-abc``         Maps the cones with ABC on a Liberty of the spare masters
                     alone, cut from the kit's slow corner
``meco-map``         Splits fanout, gives each new register a free spare flop
                     on its clock and each mapped cell a free spare near the
                     centre of its connections, in passes ordered by slack
                     (below), and rewires the database. Logic left without a
                     load has its inputs tied and its output left open. Writes
                     the table of spares used, the demand against the free
                     spares in reach, the list of nets whose pins changed, and
                     of those the nets to route and the nets that only lost
                     pins.
``meco-route``       Removes the wires of the nets to route and trims those of
                     the nets that only lost pins, routes the former in a
                     scratch session from DEF, in which every other net is held
                     as special wiring, then splices their wiring into the DEF
                     and reads it back
``meco-final``       Extraction and timing reports
``meco-gds``         GDS and its layer check
``meco-spares``      The used and free spares and the capacity left beside the
                     counters
``meco-picture``     The ECO layout with its used spares marked
``meco-frozen-goal`` Checks that the ``nets_rerouted`` goal of the ECO's
                     sign-off level equals the mapping's count of changed nets
==================== ==========================================================

The mapping follows a few rules that the layout imposes:

- A spare with inputs tied stands in for a smaller gate: a NAND2, NOR2,
  XOR2 or XNOR2 as an inverter, an AOI22 or OAI22 as a NAND2 or NOR2, and an
  XOR2 or XNOR2 as a buffer. Such a spare costs 8 um of distance in the
  choice, so that a spare of the cell's own master is taken first, and each
  input that it must tie to the other level costs 4 um more.
- A net drives at most four loads; a mapped gate with more is copied, and a
  boundary's net drives the rest through buffers (a spare BUFx4, or an XOR2
  or XNOR2 with an input tied). A frozen gate or register whose net becomes
  a boundary takes at most two new loads, since it was sized for its old
  ones.
- A boundary may be taken from a copy of its net further down the frozen
  buffer tree (the same function), the one whose driver lies nearest the
  changed registers that read it, at 5 um for each buffer on the way and
  15 um for a register's own output, the weakest driver of its net. No net
  wired above the ECO's layers serves, a register's own output included;
  if every copy is, the mapping fails.
- An input tied to the other level, and each input of swept logic, takes its
  constant from a free spare nearby whose tied inputs already give it (an
  inverter on a low tie gives high, an XOR2 on two low ties gives low), on a
  short new net, so that no tie net gains a pin.
- A spare flop keeps its clock leaf, scan enable and scan link, and is taken
  only if its output net is not wired above the ECO's layers.
- A dead cell's input on a net wired above the ECO's layers stays on that
  net, because tying it would route the net again on frozen masks.

The assignment is made in passes (``flow/meco/map_passes.py``). The first may
take every spare of a group, and ``flow/meco/criticality.tcl`` gives the slack
at SS of each mapped cell from placement parasitics of the whole layout.
Each later pass keeps half of each group free for the router
(``MECO_GROUP_SHARE``), and takes the cells by the least slack that they have
had in any pass so far, least first, so that the critical cells take the
spares nearest their connections and the others take what is left. The
passes end when an assignment repeats the one before it.

A net that only loses pins (a tie net whose spare inputs now serve the
change, a net whose load was swept) is not routed again: it keeps its wiring
less the cuts, M1 patches and M2 wires on the pins that it lost, and
``flow/meco/unroute.py`` checks, shape by shape, that what is left joins all
of its remaining pins. A net that fails that check is routed again with the
others; ``make meco-trim-fails`` shows the check finding a net cut off from
its driver. The route holds every net that the ECO does not route exactly as
it is, since the router never moves special wiring. A round that ends with
violations is followed by one in which the clean routed nets are held too
and those named by a violation are routed afresh with new guides.

============================== ===================================================
Variable                       Use
============================== ===================================================
``MECO_LAYERS``                Layers of the changed nets, ``M2-M5``
``MECO_REACH_UM``              Reach of a frozen gate's net as a boundary, 30
``MECO_LATEST_PS``             Latest arrival of such a net at SS, 600
``MECO_GROUP_SHARE``           Share of each spare group that a later pass may
                               take, 0.5
``MECO_FANOUT``                Loads a net drives at most, 4
``MECO_FROZEN_GATE_LOADS``     New loads on a frozen gate or register, 2
``MECO_PASSES``                Passes of the assignment at most, 8
``MECO_DRT_ITERATIONS``        Detailed-route iterations a round, 16
``MECO_ROUTE_ROUNDS``          Rounds of the route, 3
``MECO_FROZEN_LAYOUT_NETLIST`` Netlist of the frozen layout, ``build/hlu/final.v``
============================== ===================================================

ECO 2 (``OCCUPANCY_PEAK``, release 2.1) is the first use, on release 2.0's
layout. Run record m1 gives the attempts that left ``M2-M4`` short, and run
record m2 the trials behind the rules above.

Size
----

The specification's size of about 50,000 standard cells (estimate) is the
count of the finished block: every standard cell of the final layout,
including the clock tree and the repair and hold buffers, with taps, end
caps, fill and decap aside. The estimate is compared with that count and
with no other. r13's final layout holds 62,603 such cells, 12,603 (25%) above
the estimate, with ``WINDOW_DEPTH`` at the bottom of its range. Sign-off's
size check counts only the 48,708 logic cells of the synthesized netlist,
buffers and ties aside, against the specification's ceiling of 100,000
cells. That count leaves out 13,895 cells (22%) of the finished block and
is not the one that the estimate describes. The planned size of the
finished block is therefore the measured one, 62,603 cells at depth 8, and
release 1.1 adds the cells of functional ECO 1 to it (HLU functional ECO 1).

The cells of r13's final layout by origin are given below. They were
counted by instance name in r13's synthesized and final netlists, and in its
placement, clock-tree, global-route, ECO and skew databases for the stage
that added each group, by short scripts that only read those files.

========================================== ========== ==========================
Cells                                      Count      Added by
========================================== ========== ==========================
Logic: gates, inverters, 7,973 flops and   48,708     Synthesis
248 clock gates
Synthesis buffers                          9          Synthesis, which wrote
                                                      3,665; placement
                                                      removed 3,656
Tie cells                                  6          Placement, in place of
                                                      the 2 of synthesis
Port buffers                               277        Placement
Repair buffers for slew, capacitance       9,475      Placement
and wire length
Repair buffers                             75         Global route
Clock tree buffers                         1,588      Clock tree (1,592), less
                                                      4 that the skew stage
                                                      removed
Hold buffers                               2,370      Clock tree
Hold buffers                               85         Global route
Slew buffers                               10         ECO stage
Total                                      62,603
========================================== ========== ==========================

The stage logs give the same totals: 52,375 cells after synthesis, 58,475
after placement, 62,437 after the clock tree and 62,603 in the final layout.
Scan adds no cell of its own, because each flop is replaced by a scan flop
under the same instance name. The scan enable reaches its 8,217 SE pins
(7,969 scan flops and 248 clock gates) through 288 of the port, repair and
hold buffers above. The hold buffers are not confined to the macro addresses
and enables: 1,039 of them drive scan inputs (SI), alone or with other loads,
and 671 drive only the D pins of flops.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 2f4b6df. Release 2.0 changes it
in three places: ``OCCUPANCY`` in ``hlu_regport`` and in ``hlu_update``, and
the room rule in ``hlu_intake``, which was the last change (commit d2a3dc4).
The RTL of release 2.0 is frozen as it stands at commit 4c5d733, the commit of
r16, which was the first full pass of the flow and sign-off of release 2.0. A
later change to the RTL names the report, review or failing test that needs
it. ``WINDOW_DEPTH`` stays 8, and the outline stays as it was fixed at the
first freeze (Outline), with a die of 406.62 um by 271.08 um and a core of
404.46 um by 268.92 um.

Make targets
------------

The flow, the hand-off views, the checks and the benches are run through
make. CI runs ``make ci``.

==================================== ===========================================================
Target                               Result
==================================== ===========================================================
``make ci``                          The CI steps: sign-off's ``lock``, ``design``, ``bench``,
                                     ``mutants`` and ``coverage`` checks, the flow through
                                     global placement with its constraint, macro and supply
                                     checks and the spare cells, ``signoff run --early`` on
                                     the placed database, the floorplan check and its failing
                                     case, sign-off's ``rtl`` check on a small case through
                                     the block's own synthesis script (``make flop-polarity``),
                                     and for ECO 2 sign-off's ``lock``, ``design`` and ``bench``
                                     checks on the patched copy and ``signoff run --early`` on
                                     its synthesized netlist
``make platform``                    Seven-layer platform in ``build/platform``
``make synth``                       ``build/hlu/1_synth.v`` and its cell report
``make floorplan pdn``               Floorplan and power grid databases
``make place``                       ``build/hlu/3_place.odb`` with its reports
``make cts groute route``            Clock tree, global-route and routed databases
``make eco``                         The last setup, hold, slew and port-buffer repairs
                                     on extracted parasitics, and a detailed route of the
                                     changes and of what detailed route left
``make final gds``                   Final database, ``build/hlu/final.gds`` and its layer check
``make handoff RUN=NAME``            GDS, LEF abstract, Liberty per corner, netlist,
                                     SPEF, SDC, their checks and the manifest (the run
                                     is written as ``unnamed`` without ``RUN``)
``make integration-tables RUN=NAME`` Pin map, clock trees and Vt mix of the integration
                                     notes, from a finished build
``make signoff``                     Both levels from a clean checkout: release 2.0's layout
                                     and hand-off views with the sign-off run of ``hlu``,
                                     metal-only ECO 2 on that layout (synthesis, mapping,
                                     route and views) with the sign-off run of ``hlu_eco2``,
                                     and the project's own checks on each layout
``make signoff-eco2``                ECO 2's steps of ``make signoff`` alone, on the layout
                                     and sign-off results that an earlier ``make signoff``
                                     left in the build
``make clock-report``                The clock targets at SS, TT and FF on a database
                                     (the tree stage's by default)
``make spares``                      Every spare cell with its group, master and place
``make compare-models``              Arcs of the built timing models that moved by more
                                     than 2 ps against a release's views (``OLD_VIEWS``)
``make release-views``               An earlier release's committed views, from its
                                     release commit, in ``build/views-REF``
``make port-arcs``                   Each port path split into its clock and data parts,
                                     against another layout's (``PORT_ARCS_OLD``)
``make views``                       The built small views and manifest into ``views/``
``make feco-repair ECO=eco/<n>``     A functional ECO's patches on a copy of the sources,
                                     its synthesis and its cells in the frozen final
                                     database up to the repair before routing, in
                                     ``build/feco/<n>``
``make feco ECO=eco/<n>``            The same ECO routed, to
                                     ``build/feco/<n>/layout/hlu/final.gds``
``make scan-shift``                  Scan shift simulation through every chain
``make check-floorplan``             Floorplan and scan targets held against a database
``make check-spacing``               ``flow/spacing.drc`` on a GDS (the final layout by
                                     default): every M2 and M3 gap under 18 nm over the
                                     whole die; sign-off's ``drc`` runs the same deck
``make own-check-fails``             Each of the project's own checks run on a bad input,
                                     which it must reject
``make picture``                     ``build/hlu/3_place.png``, spare cells in green
``make bench``                       Every testbench run, directly in Verilator
``make bench-depth``                 Conflict and workload runs at depths 8 and 16
``make bench-counter-top``           The 15-minute run that reads a counter's top bits
``make flop-polarity``               The flop mapping's small case, through ``rtl``
``make fourstate``                   Four-state Icarus run after reset
``make model``                       Murphi models of the window, reorder and update
==================================== ===========================================================

A full rebuild is ``make signoff RUN=NAME THREADS=7`` from a clean checkout,
with ``build/`` empty or a link to an empty folder. It ends with a table of its
steps, each passed, open or failed. A step is open when it fails under a row
of its own name in ``signoff/pending``, and a sign-off run is open when it
ends ``SIGNOFF OPEN``. The run ends ``signoff: PASS`` only when every step
passes, ``signoff: OPEN`` (exit 0) when every miss is listed, and
``signoff: FAIL`` on a miss without its row or on a row over a step that
passed. Until ECO 2 closes it ends ``OPEN`` on ECO 2's listed misses. Every stage runs at the
pinned thread count, because the detailed router's result depends on it, and
the signed-off runs use 7. ``RUN`` names the run in the hand-off manifest,
which writes a run given no name as ``unnamed``.
For release 2.0, r16 took 93 minutes to the GDS at 7 threads, of which the
flow to global route took 16 minutes, detailed route 50, the ECO stage 19 and
the final database and GDS 6. The hand-off views then took 15 minutes and
sign-off 68, ahead of the project's own checks (run record r16, Stages).
