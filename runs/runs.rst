Runs
====

Each row is one run of the flow on the full design. Slack is in ps at the SS
corner with 5% derates and the specification's uncertainty. Placement figures
come from OpenROAD's estimated parasitics, and global route is the congestion
estimate made at the end of placement. Cells are standard cells without taps,
fill and decap. Hold, DRC and antenna figures need a clock tree and routing
and are blank until a run reaches them.

==== ========================= ===== ======== ========== ===== ======== ===== ======= ========== =======
Run  Stage reached             Depth WNS (ps) TNS (ps)   Hold  Overflow DRC   Cells   Area (um2) SLVT
==== ========================= ===== ======== ========== ===== ======== ===== ======= ========== =======
r01  Synthesis                 12    +177.8   0          ..    ..       ..    62,947  8,082      16.2%
r02  Placement                 12    -330.6   -778,942   ..    ..       ..    63,922  9,297      9.96%
r03a Placement, global route   8     +5.9     0          ..    0        ..    50,622  8,108      10.07%
r03b Placement, global route   12    +4.2     0          ..    0        ..    53,817  8,649      10.87%
r03c Placement, global route   16    +1.5     0          ..    0        ..    58,239  9,206      7.66%
r06  Clock tree                8     -20.0    -242       +14.9 ..       ..    60,532  9,132      8.53%
r07a Global route              12    -14.6    -93        +11.5 0        ..    58,135  9,317      10.41%
r07b Global route              12    -2.0     -2         +15.0 0        ..    62,227  9,597      9.52%
r08  Global route              8     +0.6     ..         +15.0 0        ..    54,784  ..         ..
r09  Detailed route, GDS       8     -31.6    -642       -4.3  0        0     54,938  8,870      9.42%
r10  ECO, GDS, sign-off        8     +7.2     0          +1.0  0        0     55,139  8,891      9.57%
r11t ECO, GDS, sign-off        8     +10.3    0          +4.8  0        0     62,560  9,257      10.25%
r11  Died in detailed route    8     +0.3     ..         +15.0 0        2     62,883  9,287      10.65%
r12  ECO, GDS, sign-off        8     +16.0    0          +6.4  0        0     62,607  9,267      10.74%
r12s Skew stage, sign-off      8     +21.3    0          +6.2  0        0     62,603  9,266      10.74%
r13  Clean run, sign-off PASS  8     +21.3    0          +6.2  0        0     62,603  9,266      10.74%
r13r Repeat, release PASS      8     +21.3    0          +6.2  0        0     62,603  9,266      10.74%
e1   ECO 1 on r13, sign-off    8     +19.5    0          +6.1  0        0     62,875  9,292      10.75%
e2   ECO 1 on r13, sign-off    8     +20.6    0          +6.2  0        0     62,875  9,292      10.75%
r14  1.0, release PASS         8     +21.3    0          +6.2  0        0     62,603  9,266      10.74%
r14  ECO 1, release PASS       8     +20.6    0          +6.2  0        0     62,875  9,292      10.75%
s0   Placement, global route   8     +3.7     0          ..    0        ..    58,532  8,610      11.47%
s1   Placement, global route   8     +3.8     0          ..    0        ..    60,004  8,807      11.18%
t1i  Clock tree, global route  8     +2.1     0          +14.4 0        ..    61,073  8,953      11.27%
t1j  Clock tree                8     +6.3     0          +14.9 ..       ..    62,713  9,166      11.00%
r15  ECO, GDS, sign-off        8     +5.2     0          +12.1 0        0     63,201  9,363      10.51%
r16  2.0 clean run, sign-off   8     +17.5    0          +12.3 0        0     63,180  9,359      10.56%
r16  2.0, release PASS         8     +17.5    0          +12.3 0        0     63,180  9,359      10.56%
m1   ECO 2 on r16, sign-off    8     -271.0   -4,034     +13.0 ..       15    63,180  9,359      10.56%
r17  2.0 rebuilt, sign-off     8     +17.5    0          +12.3 0        0     63,180  9,359      10.56%
r17e ECO 2 on r17, 1st round   8     -141.9   -1,461     +13.0 ..       474   63,180  9,359      10.56%
m2r  ECO 2 mended, 1st round   8     -96.4    -721       +13.0 ..       451   63,180  9,359      10.56%
r18  2.0 flow, sign-off PASS   8     +12.7    0          +12.1 0        0     63,156  9,354      10.58%
r18e ECO 2 on r18, sign-off    8     -377.2   -4,400     +12.6 ..       377   63,156  9,354      10.58%
r19  2.0 flow, new machine     8     +17.5    0          +12.3 0        0     63,180  9,359      10.56%
r19e ECO 2 on r19, 1st round   8     -96.4    -721       +13.0 ..       451   63,180  9,359      10.56%
r20  r19's build, sign-off     8     +17.5    0          +12.3 0        0     63,180  9,359      10.56%
==== ========================= ===== ======== ========== ===== ======== ===== ======= ========== =======

The cells of t1i are those after the clock tree, before global route's repair.
Detailed routing of r08 had not finished when it was recorded. The r03 slack
is that of the functional paths; the scan controls' setup is
judged in the shift mode (r02). The r01 slack has ideal clocks and no wires.
The r07 slack is taken after repair on global-route parasitics, without the
reset ports, and the cells and area are those of the clock tree before that
repair. From r09 on, slack, hold and DRC are those of the final database with
OpenRCX parasitics (hold at FF), DRC is the detailed router's count, and the
sign-off figures are in each record (r10 at sign-off: setup +21.5 ps, hold
+3.5 ps). m1's slack and hold are those of
``flow/meco/final.tcl`` on its read-back database, its DRC count the
scratch route's; r17e's likewise, on the route's first round spliced by
hand, and m2r's (run m2, the mapping of commit 80e03be on r16's database)
from ``make meco-final`` with one route round. r18 at sign-off: setup
+39.0 ps, hold +11.6 ps, ``scan_en`` timed in shift mode
(``runs/r18_clean_run.rst``). r18e's slack, hold and DRC count are those of
``flow/meco/final.tcl`` and of the route's first round, which the lane kept;
at sign-off it has setup -427.6 ps, hold +11.6 ps and 408 router violations
(``runs/r18e_eco2.rst``). r19, a clean ``make signoff`` on a newly set-up
build machine, rebuilt r16's layout, not r18's; at sign-off: setup
+43.6 ps, hold +11.4 ps, every check passed but ``rebuilt`` (r18's committed
views); r19e is ECO 2's lane on it, with m2r's figures
(``runs/r19_spacing.rst``); at sign-off r19e has setup -86.9 ps and 485
router violations. r20 is ``make signoff`` at commit 3e40e3f, whose views
are r19's, on a copy of r19's build with every stage up to date: ``SIGNOFF
PASS hlu`` with setup +43.6 ps and hold +11.4 ps, ``SIGNOFF OPEN
hlu_eco2``, and ``signoff: OPEN`` (``runs/r20_present_machine.rst``). r11's row gives the global-route slack, the clock-tree database's cells and
the router's count after its 48th iteration; the run died in detailed route
with the working session. r12 at sign-off: setup +29.0 ps, hold +7.2 ps, one
clock item open (port-register skew, ``runs/r12_clean_run.rst``); r12s, r12
after the skew stage: setup +40.9 ps, hold +7.0 ps, every design and layout
check passing.

Records
-------

- r01_trial_synthesis.rst: first synthesis and cell count.
- r02_first_placement.rst: first placement, scan controls in the flow
  constraints, and the one-hot selects.
- r03_window_depth.rst: placement at window depths 8, 12 and 16, and the
  choice of depth 8.
- r04_ir_estimate.rst: first static IR estimate with feed points at the M7
  strap ends.
- r05_ir_grid.rst: the cause of r04's figure, the corrected drop at the
  strap ends, and the grid that the limit would need.
- r06_clock_tree.rst: clock tree at depth 8, and where the hold buffers go.
- r07_global_route.rst: global route at depth 12, logic kept out of the band
  gaps, layer adjustments and repair at global route.
- r08_final_configuration.rst: depth 8 from a clean checkout with every fix,
  through global route into detailed routing.
- r09_first_signoff.rst: first routed layout (0 router violations), GDS,
  and the first full sign-off run in both modes.
- r10_eco_signoff.rst: the ECO stage on r09's routed database (setup, hold
  with shift mode's write data, slew, clock-pin slew, port buffers), its
  route, the sign-off run that met timing, slew, clocks, DRC and LVS, the
  drop maps, and the RTL freeze.
- r11_ir_attempts.rst: three attempts at the static IR limit (feed points,
  grid, floorplan) judged by an estimate on placed databases (r11a to r11d).
- r11t_trial.rst: trial of the closure flow (flop mapping, port and slew
  repair before routing, shift-mode hold after the tree), its small ECO, the
  exception table and a full sign-off run.
- r11_clean_run.rst: the clean rebuild with the new grid, whose detailed
  route converged slowly (2 violations after 48 iterations, about five
  hours).
- r12_clean_run.rst: the clean rebuild with r11's feed points and r11t's
  amount of supply metal, routed in nine iterations, signed off with one
  clock item open (port-register skew), and the skew stage that mends it
  (r12s).
- r13_clean_run.rst: one uninterrupted ``make signoff`` from a clean
  checkout that ended ``SIGNOFF PASS``, with its repeat r13r, whose
  ``signoff run --release`` passed against the record.
- e1_eco1_first_runs.rst: the first runs of functional ECO 1 on r13's
  database. e1 failed sign-off on one port that the ECO's logic read without
  its buffer, and e2 ran again with the import fixed.
- r14_clean_run.rst: one uninterrupted ``make signoff`` from a clean
  checkout that built release 1.0 and functional ECO 1 on its database and
  ended ``SIGNOFF PASS`` for both configurations with ``--release``: the run
  of release 1.1.
- s1_spares_place.rst: the first placement of release 2.0 with spare cells
  (s1), against the same placement without them (s0).
- t1_clock_tree.rst: the tree-stage runs that built the release 2.0 clock
  tree to its plan, from the builder's tree of release 1.0 to a mean of
  304 ps and a spread of 54 ps at SS on placement estimates.
- r15_trial.rst: the first full run of release 2.0 from a clean checkout,
  with the clock tree's figures on the final layout and the spread that
  missed its target by 4.3 ps.
- r16_clean_run.rst: the release run of release 2.0 from a clean checkout,
  with every clock target met on the final layout, sign-off failing only on
  the views that were still release 1.0's, and the release commit's own
  ``make signoff`` with ``--release`` on its build. ``r16_port_arcs.txt``
  holds its port paths against release 1.0's, by port group and corner.
- m1_eco2_layout.rst: the first layout of metal-only ECO 2 on r16's database,
  the route attempts on M2 to M4 that led to opening V4 and M5, its masks,
  its setup miss from the loaded address decode, and its sign-off run.
- r17_clean_run.rst: release 2.0 rebuilt from a clean clone, byte for byte
  r16's and ``SIGNOFF PASS`` again, and ECO 2's lane of run m2 on it: the
  assignment's passes, the route's 474 violations, setup -141.9 ps once
  routed, and sign-off's ``frozen`` failure on V5 and M6 that led to commit
  80e03be.
- r18_clean_run.rst: the clean ``make signoff`` with ``scan_en`` timed in
  shift mode, ``SIGNOFF PASS`` at commit 1f3fbbb with its own views: its
  stages and restarts, the ECO stage's three ``DRT-1231`` stops, the
  scan-enable paths on sign-off's extraction and across its databases with
  the new and the old constraints, and its layout's departure from r16's at
  global route.
- r18e_eco2.rst: ECO 2's lane on r18's layout, the layout that ``make
  signoff`` builds on the present machine: its mapping and two route rounds,
  sign-off of ``hlu_eco2`` and ECO 2's own checks, whose misses are the
  figures of ``signoff/pending``.
- r19_spacing.rst: a clean ``make signoff`` on a newly set-up build
  machine, which rebuilt release 2.0's layout, and the own spacing deck on it
  and on ECO 2's layout over it.
- r20_present_machine.rst: ``make signoff`` with the hand-off views and
  ECO 2's goal of the layout that the present machine builds, on r19's
  build, ending ``signoff: OPEN``, and global route on this machine run again
  with the math library's CPU paths masked and with fewer CPUs.
- m2_eco2_mapping.rst: trials of ECO 2's cut, spare assignment and route on
  r16's database: why m1 missed setup, the estimated slack of each way of
  assigning spares, and the route's violations at each density, which led
  to the lane's cut of 30 um and 600 ps and its assignment in passes.
