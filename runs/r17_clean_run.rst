r17: clean rebuild of release 2.0 and the ECO 2 lane on it
==========================================================

r17 rebuilt release 2.0 from a clean clone of main and ran ECO 2's lane on
the result. It is not the release run of release 2.1: the ECO layout has
router violations and misses setup (below), and its sign-off steps did not
all run. Release 2.0's level ``hlu`` ends ``SIGNOFF PASS`` on r17, with the
same figures as r16; its ``--record`` rewrote r16's rows of
``runs/signoff.csv`` with equal values, so the file does not change.

What ran
--------

- A clean clone of commit 569d18f, with ``build/`` a link to an empty folder
  (``/var/cache/hlu2-r17`` on the build machine), ran ``make handoff RUN=r17
  THREADS=7`` from 08:08. It stopped in detailed route when the build
  volume filled with trial databases of run m2. Once space was freed, the
  same command went on from the saved global-route database and reached the
  GDS and the hand-off views at 10:28. r17's final netlist and DEF are byte
  for byte r16's (same checksums), and its stage figures equal r16's: setup
  +17.5 ps and hold +12.3 ps on the flow's extraction, 63,180 cells, SLVT
  10.56%.
- The clone was then brought to commit 9737a82 (the ECO lane of run m2),
  and ``make signoff RUN=r17 THREADS=7 SIGNOFF_FLAGS=--record`` started at
  10:31. Its first phase found the flow up to date (``flow pass``) and ran
  the patched synthesis (``eco-prepare pass``); ``handoff`` passed up to
  date, and ``eco-flow`` began. The loop over the phases was then stopped,
  so that release 2.0's sign-off and own checks could run beside the ECO's
  route instead of after it, and those steps ran by hand as
  ``make signoff-step STEP=...`` on the same build, at commits a66c789 and
  a36cc55 (``hlu_eco2``'s ``files.synth`` variable, step ``eco-rtl``, its
  pending row and its ``nets_rerouted`` goal; nothing that release 2.0's
  steps read).

Release 2.0 on r17
------------------

================== ======= =====================================================
Step               Outcome Result
================== ======= =====================================================
flow               pass    up to date
handoff            pass    up to date
signoff            pass    ``SIGNOFF PASS hlu``: 30 passed; setup +43.6 ps (SS),
                           hold +11.4 ps (FF), IR 19.5 mV, 138.4 mW, as r16
scan-shift         pass    8 chains at release 2.0's lengths, 152 s
fourstate          pass
gds-layers         pass    40 layers in use, none of M8, M9, V7 to V9 or Pad
measure            pass    SLVT 10.56%
clock-report       pass    clk at SS: mean 292.0 ps, spread 58.9 ps, macros
                           41.1 to 51.7 ps ahead, as r16
abstract           pass    892 supply pin shapes, 0 mismatches
floorplan          pass    11,407 items
exceptions         pass
================== ======= =====================================================

ECO 2 on r17
------------

The lane (``make meco ECO=eco/2`` inside step ``eco-flow``) cut the cones at
83 boundaries (52 frozen nets, 31 register outputs), 28,460 frozen gate nets
being late or not timed, and ABC mapped them onto the spare masters. The
assignment ran seven passes; the seventh repeated the sixth:

======= ===== =========================================
Pass    Share Worst slack of the mapped cells, SS (ps)
======= ===== =========================================
1       1.0   -35.2
2       0.5   -467.0
3       0.5   -175.1
4       0.5   -105.3
5       0.5   +90.9
6       0.5   +112.6
7       0.5   +112.6
======= ===== =========================================

These are placement-parasitic estimates (run record m2). The mapping:

========================== ====== ===== ==============
Master                     Mapped Taken Free in reach
========================== ====== ===== ==============
SDFHx1                         16    16             33
NOR2x1                        131    69             64
INVx1                          68    61             68
NAND2x1                        42    42             67
BUFx4                          21    13             11
AOI22x1                        11    26             60
OAI22x1                        10    58             60
XNOR2x1                         0     6             62
XOR2x1                          0     8             89
Total                         299   299            514
========================== ====== ===== ==============

283 gates and 16 flops; 21 buffers and 14 gate copies split fanout; 9
spares give constants; 414 nets changed pins and 3 were removed, so
``nets_rerouted`` is at most 417. Of the changed nets, 41 only lost pins;
38 of those keep their wiring less what lands on those pins, and 376 nets
were routed.

.. image:: r17_eco2.png

The picture is the ECO layout after the route's first round, used spares in
red and free ones in green.

The route's first round (16 iterations on M2 to M5) ended with 474
violations. Its second round routed afresh the 159 nets that a violation
named and the 205 with a pin within 1.5 um of one; after ten iterations it
stood at 1,335 violations, and it was stopped there (step ``eco-flow``
fails), since it was not beating the first round and the first round had
already shown the fault below.

The first round's wiring, spliced and read back by hand outside the step
(``flow/meco/splice.py``, ``join.py`` and ``final.tcl`` as the lane runs
them), gives on the flow's extraction a worst setup slack at SS of
-141.9 ps (TNS -1,460.6 ps), on a path from a peak flop through the
comparator with hops to groups g27 and g28, and hold at FF of +13.0 ps. The
estimate had been +112.6 ps: the routed wires in the crowded spare window
are longer than the placement estimate's Steiner trees.

Sign-off's ``equiv``, ``rtl``, ``frozen``, ``gatesim`` and ``goals`` ran on
that layout (``signoff run signoff/hlu_eco2.toml --only ...`` in the trial
checkout, with ``build/feco/2/layout/hlu/final.odb`` the spliced database):

========= ======= ==========================================================
Check     Outcome Result
========= ======= ==========================================================
equiv     pass    6 of 6 items, against the patched synthesis
rtl       pass    6 of 6 items, against the patched RTL, with the patched
                  synthesis as ``files.synth`` (m1 had failed this check)
frozen    fail    8 of 10 items: V5 and M6 change on net ``_00005_``, a VIA56
                  gone from (174.012, 103.888)
gatesim   pass    24 of 24 items, the peak runs on the ECO netlist among them
goals     fail    cells added, removed, moved and resized 0; nets_rerouted 417
                  against the 346 that the configuration held then (417
                  from a36cc55 on)
========= ======= ==========================================================

``_00005_`` is ``command_address[3]``'s output, wired on M6. The mapping had
taken it as a register boundary without looking at the list of nets wired
above M5, and the route of the net on M2 to M5 dropped its upper wiring.
Commit 80e03be mends the mapping (run record m2, The lane after r17); the
new mapping was not routed within r17.

Not run
-------

``eco-handoff``, ``eco-signoff`` as a whole, the ECO's own checks
(``eco-scan-shift``, ``eco-fourstate``, ``eco-gds-layers``,
``eco-clock-report``, ``eco-floorplan``, ``eco-ir``), ``counter-top`` and
``check-fails``: the ECO layout does not route, and the time left for the
run did not allow them. Release 2.1's views were not built.
