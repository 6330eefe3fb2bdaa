HLU release 1.0
===============

Release 1.0 is the HLU block at commit 8b74f39, the d-left
exact-match lookup engine of one packet pipe, built flat in ASAP7 on metal M1
to M7 with the middle third of M7 left to the chip, at 900 MHz at the SS
corner. Its layout was built by one ``make signoff`` from a clean checkout,
and ``signoff run signoff/hlu.toml --release`` judged it.

The release run
---------------

Two clean checkouts of commit e4e7fe6 were built side by side at 7 threads,
each with ``build/`` a link to an empty folder:

- r13: ``make signoff RUN=r13 THREADS=7 SIGNOFF_FLAGS=--record`` ended
  ``SIGNOFF PASS hlu: 30 passed; not applicable: frozen, antenna, levels,
  record``. The record that it wrote, ``runs/signoff.csv``, is
  byte-identical to the committed one.
- r13r: ``make signoff RUN=r13r THREADS=7 SIGNOFF_FLAGS=--release`` ran
  ``signoff run signoff/hlu.toml --release`` and ended ``SIGNOFF PASS hlu:
  31 passed; not applicable: frozen, antenna, levels``. Its ``record`` check
  passed 20 of 20 items: the clean build's figures equal the committed
  record, and so the README's targets, within sign-off's 2%.

The release commit differs from e4e7fe6 only in documents, run records and
pictures, the generated integration tables and ``flow/stage_table.py``,
which prints a run record's stage table; none of them is read by the flow
or by sign-off. The 26 project files that r13r's sign-off report lists as
its inputs have the same SHA-256 at the release commit.

At the release commit itself, ``signoff run signoff/hlu.toml --release
--out build/signoff/release`` on r13r's build (its checkout brought up to
8b74f39, nothing rebuilt) ended ``SIGNOFF PASS hlu: 31 passed; not
applicable: frozen, antenna, levels``, with ``record`` 20 of 20 and
``faults`` 8 of 8. The full run record is ``runs/r13_clean_run.rst``.

Contents
--------

The repository holds the RTL (frozen at commit 2f4b6df), the constraints of
both modes, the flow scripts from synthesis to the hand-off views, the
testbench, the sign-off configuration with the locked limits, the committed
small views and the run records. ``make signoff RUN=NAME THREADS=7`` builds
everything else from a clean checkout in about four and a half hours at
7 threads (r13: 4 hours 36 minutes, with a second build beside it).

``make handoff`` writes the views for pipe integration to
``build/handoff/`` and lists each file with its size, SHA-256, run and
commit in ``build/handoff/MANIFEST``:

================== ================================ ===================================
View               Files                            Committed
================== ================================ ===================================
Layout             ``hlu.gds``                      no, built by ``make handoff``
Abstract           ``hlu.lef``                      ``views/hlu.lef``
Timing models      ``hlu_SS.lib``, ``hlu_TT.lib``,  ``views/``
                   ``hlu_FF.lib``
Netlist            ``hlu.v``                        no, built by ``make handoff``
Parasitics         ``hlu.spef``                     no, built by ``make handoff``
Constraints        ``hlu_func.sdc``,                ``views/``
                   ``hlu_shift.sdc``,
                   ``hlu_func_model.sdc``
Seven-layer set-up ``make platform``                 ``views/platform.sha256``
Manifest           ``MANIFEST``                     no, built by ``make handoff``
================== ================================ ===================================

Sign-off's ``rebuilt`` check compares each committed view with the one that
the run built. The HLU integration notes give the pin map, the clocks and
their measured insertion delay and skew, the port budgets, reset and scan,
the register map, the M7 band, the supply ring and feed points, power and
the Vt mix.

Figures
-------

All from r13's sign-off run; r13r gave the same.

============================== ========================= ========================================
Target                         Specification             Release 1.0 (r13)
============================== ========================= ========================================
Core clock                     900 MHz at SS             setup +40.9 ps at SS, hold +7.0 ps at FF
Register port clock            250 MHz, asynchronous     included above
Scan shift                     100 MHz                   setup +890 ps at SS, hold +7.0 ps at FF
Port register skew, ``clk``    5% of the period          33.3 ps at SS (limit 55.6 ps)
Throughput                     1.4 keys per cycle        1.654 at window depth 8
Latency without conflicts      10 cycles at most         8
Cells                          about 50,000              62,603 in the final layout
SLVT share                     32% at most               10.74%
Outline                        1.5:1, 48% utilization    die 406.62 x 271.08 um, 48.04% at the
                                                         floorplan
Static IR drop                 3% per rail (21 mV)       17.0 mV VDD (2.43%), 16.9 mV VSS (2.41%)
Power on the workload          no limit                  137.0 mW at TT, macros 128.6 mW
Timing exceptions              each with a reason        19, covering 8,440 of 41,046 endpoints
DRC and LVS                    clean                     pass (230 of 1,148 windows sampled)
============================== ========================= ========================================

Open items
----------

``signoff/pending`` is empty and the release run passed, so no sign-off item
is open. Outside sign-off's bars:

- The clock tree step's slew repair chains repeaters in front of a whole
  leaf. The skew stage mends the port registers that this leaves late; the
  tree step itself is unchanged.
- The block has not been timed flat with the chip. Hold inside it is
  +7.0 ps at FF, and flat timing can read hold a few picoseconds worse than
  the block alone, so that margin is small.
- The window's last place is never used. The room rule of the readies keeps
  the window at ``WINDOW_DEPTH`` - 1 keys at most, 7 at depth 8 (HLU design
  plan, Window depth), so one entry's storage and conflict logic serve no
  function. In r13 the place, ``u_window.g_position[7]``, takes at least 623
  cells of the final layout. These are its 100 scan flops (92 stored bits,
  the valid bit and seven conflict bits), its clock gate, the 9 buffers of
  its gated clock, 419 gates and 94 repair and hold buffers. The registers
  were found by instance name, and the gates and buffers as the cells whose
  loads all lie in those registers' inputs or whose inputs all come from
  their outputs, by a script that reads r13's synthesized and final
  netlists. Logic that the place shares with other places is not counted, so
  the figure is a lower bound. In the synthesized netlist the same count is
  561 (101 registers and gates, 460 gates and buffers). The place is not
  removed in this release.

Known limits
------------

- The macro ``fakeram7_256x256`` has a typical-only timing view and no
  layout. Every arc through a macro is an estimate at SS and FF, DRC and LVS
  take the macros as black boxes from their LEF pins, and the chip's GDS
  merge must supply their layout.
- Each macro's power is its Liberty figure plus the specification's 5.45 mW,
  so about 8 mW, with its clock running every cycle. Power and static IR drop
  rest on that figure. The workload's activity comes from a simulation
  without cell delays, so glitch power is left out.
- The static IR drop is the block's own, from the strap ends that a chip
  supply ring can reach. The chip's drop up to those points comes on top of
  the block's 3% (HLU integration notes, Supply). Dynamic drop and
  electromigration were not analysed; the kit gives no current limits.
- The DRC deck ran on a random sample of the die's windows, and the rules
  that stock blocks of the kit also break were not judged. The kit has no
  LVS deck, so LVS traced metal and vias to the cells' pins and extracted no
  devices, and it has no antenna rules.
- The timing models carry no on-chip variation derates and leave out paths
  inside the block, the crossings between ``clk`` and ``reg_clk``, the
  earliest clock-to-output and the output slew (HLU integration notes,
  Hand-off views). The chip must keep the margins given there, above all for
  hold at its capturing registers.
- The crossings between ``clk`` and ``reg_clk`` were checked for structure,
  not for mean time between failures. Scan was checked by shifting through
  every chain in simulation; no test patterns or fault coverage were made.
- Four mutants survive the mutation check: three change no output, and one
  needs 16.8 million cycles, which ``make bench-counter-top`` runs outside
  the sign-off bench (HLU verification, Mutation check).

Release 1.1, in preparation
---------------------------

Release 1.1 adds the read-only register ``OCCUPANCY`` at ``0x038`` (HLU
interface, Registers) by functional ECO 1 on the layout of release 1.0 (HLU
functional ECO 1). ``rtl/`` and the scripts of release 1.0 are unchanged, so
``make signoff`` still rebuilds release 1.0 and signs it off as above. The
design, testbench and reference model change by patches in ``eco/``, the
ECO's layout steps run on the 1.0 final database, and ``signoff/hlu_eco1.toml``
signs the result off with the block's limits, a ``[frozen]`` table and the
ECO's own goals.

The hand-off constraints of both releases now stand alone. Release 1.0's
views named the sign-off machine's ``sdc.tcl``, which pipe integration cannot
read. They now give the clock propagation and each port budget's reference
pin directly, ``make check-handoff-sdc`` reads every view in a plain OpenSTA
session, and the views in ``views/`` were written again from r13's database.
The abstract and timing models of release 1.0 are unchanged.

The ECO's scripts have run on r13's database, as runs e1 and e2
(``runs/e1_eco1_first_runs.rst``). Release 1.1 is made once one ``make
signoff`` from a clean checkout has built both releases and signed both off,
its figures are recorded, ``signoff run --release`` has passed on both
configurations and the release commit is tagged v1.1.
