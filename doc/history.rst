==============================
velella-rp releases and status
==============================

velella-rp is built and signed off in seven levels. The base, ECO 1 and ECO 2
are the three revisions, each made on the routed database of the one before.
The spare level ``velella_rp_spare`` is ECO 2's routed layout with a pool of
spare cells in its fill, and it is the revision that goes to masks. ECO 3
``velella_rp_eco3`` is made on the spare level in metal only. The 1 GHz grade
``velella_rp_1g`` of ECO 2 and the compact derivative ``velella_rp_compact``,
which carries ECO 3's function on a smaller die, are laid out anew from
synthesis. A release is a commit whose design and flow gave SIGNOFF PASS on
every level in one clean ``make signoff``, followed by the release runs on the
same layouts. Runs are those of the run records, *Layout runs*.

Releases
========

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 22 40

   * - Release
     - Commit
     - Design and flow
     - Clean ``make signoff``
     - Levels
   * - 1.6
     - 1206d56
     - 407435b
     - run 27
     - the seven levels of release 1.5, with the testbench changed
   * - 1.5
     - 348bac2
     - 25aaa2e
     - run 25, repeated in run 26
     - those of release 1.4 and the compact derivative
   * - 1.4
     - 7287d68
     - be7ca0d
     - run 21
     - those of release 1.3, the spare level and ECO 3
   * - 1.3
     - a4db844
     - b0c0529
     - run 19
     - the three revisions and the 1 GHz grade
   * - 1.2
     - 79a3766
     - ab99740
     - run 16
     - base, ECO 1 and ECO 2
   * - 1.1
     - b0a4ea8
     - 9074f28
     - run 15, under the release bars
     - base, ECO 1 and ECO 2
   * - 1.0
     - 566f630
     - 7ab7c06
     - run 13
     - base, ECO 1 and ECO 2

Release 1.6
-----------

Release 1.6 changes the testbench. Its random helpers are static class methods
behind ``let`` declarations of the same names, ``#0`` stands at the top of the
traffic block and of ECO 3's CNP stream, and every call with several draws in
its arguments draws them into locals from left to right (commit b398839). Both
simulators are now checked on every bench run, and the sign-off's bench,
coverage and mutant checks are measured again on all seven levels, because
Verilator now draws the same contexts as the simulator. The metal-only stage's
shared procedures and timing set-up move to ``flow/eco_common.tcl``. No layout
changes.

Release 1.6 is commit 1206d56, which records its release runs. Its design and flow
are those of commit 407435b, whose clean ``make signoff`` in a fresh clone with
an empty build folder gave SIGNOFF PASS on all seven levels, with every DEF equal
to release 1.5's (run 27). Commit 434aceb holds its record rows. The figures
that the changed testbench measures again are:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Sign-off bench, coverage and mutants
     - Release 1.5
     - Release 1.6 (run 27)
   * - Workload grants in lane 0 of ECO 3, sign-off bench
     - 2,242 (run 24)
     - 5,743
   * - Coverage of lines and branches, every level
     - 99.9%, 98.9% (runs 21 and 25)
     - 99.9%, 98.9%
   * - Mutants caught, of 30 and of 20 in control logic, every level
     - 29, 19 (runs 21 and 25)
     - 29, 19, the same two survivors
   * - Lane events per 1000 cycles, base and ECO 3
     - 950.2, 949.5 (run 26)
     - 948.3, 959.8
   * - Power at the workload, TT, base and ECO 3 (estimate)
     - 105.7, 105.8 mW (run 26)
     - 107.3, 107.4 mW

The figures of every level are in the record of run 27.

Release 1.5
-----------

Release 1.5 adds the compact derivative ``velella_rp_compact`` to the levels of
release 1.4. Its design and flow are those of commit 25aaa2e, whose clean
``make signoff`` gave SIGNOFF PASS on all seven levels (run 25). The commits
after it change documents, records and one comment of the derivative's
settings. A clean ``make signoff`` of commit 4e4d6bf rebuilt the seven layouts
byte for byte, and the release runs followed on the same layouts (run 26).
Release 1.5 is commit 348bac2, which records those release runs. The six levels
of release 1.4 are those of release 1.4 byte for byte.

Release 1.4
-----------

Release 1.4 adds the spare level ``velella_rp_spare``, the revision that goes to
masks, and ECO 3 ``velella_rp_eco3``, made on it in metal only, to the levels of
release 1.3. Its design and flow are those of commit be7ca0d, whose clean
``make signoff`` gave the released figures, followed by the release runs on the
same layouts (run 21). Release 1.4 is commit 7287d68, which records those
release runs. The base, ECO 1, ECO 2 and the grade are those of release 1.3 byte
for byte, and the change stage takes the pool's start places, chains and hold
margin only where a patch or the spare level asks for them. The commits after
be7ca0d add run records and documents only.

Release 1.3
-----------

Release 1.3 is commit a4db844. It adds the 1 GHz grade ``velella_rp_1g`` to the
three revisions of release 1.2. Its design and flow are those of commit
b0c0529, whose clean ``make signoff`` gave its figures, followed by the release
runs on the same layouts (run 19). The three revisions are those of release 1.2
byte for byte, and their flow files take the grade's settings only where the
grade sets them. The commits after b0c0529 up to a4db844 add run records and
documents only.

Release 1.2
-----------

Release 1.2 is commit 79a3766. Its design and flow are those of commit ab99740,
whose clean ``make signoff`` gave its figures, followed by the release runs on
the same layouts (run 16). The RTL and the patches are those of release 1.1.
The layout flow now times mode ``shift`` with ``scan_en`` free, so that the
clock-tree and route stages repair hold at the registers behind the clock gates
in shift, and its final reports and the ECO stage's last figure read the
extraction for both modes. The layouts therefore differ from those of release
1.1, with setup 2.9 to 3.8 ps better at sign-off and hold at +8.0 ps in place
of +7.7 ps. ``make signoff`` also runs the test change of new flops. The
commits after ab99740 up to 79a3766 add run records and documents only.

Release 1.1
-----------

Release 1.1 is commit b0a4ea8. Its design and flow are those of commit 9074f28,
whose clean ``make signoff`` under the release bars gave SIGNOFF PASS on all
three revisions (run 15). It has the layouts of release 1.0 byte for byte. It
changes the ECO stage, which now mends hold at new flops and keeps the chains
within a flop of each other, and the hand-off. The shift SDC leaves ``scan_en``
free, so that OpenSTA times the registers behind the clock gates, the Liberty
views cover both modes, and ``make signoff`` reads every revision's views back
(run 14). The commits after 9074f28 up to b0a4ea8 add run records and documents
only.

Release 1.0
-----------

Release 1.0 is commit 566f630, on the design and flow of commit 7ab7c06 (run
13).

Sign-off
========

The mended levels' figures come from one ``make signoff`` of commit fb4e07d in a
fresh clone with an empty build folder (run 31). Its design and flow are those
of commit 4de1b3f, and its bench holds the miss run's case of commit 1fbbc2a.
Every DEF equals run 28's, and the whole sign-off of each of the seven levels
gave SIGNOFF PASS, with 29 of 30 mutants caught on every level. Every own check
passed on each layout, the test change of 17 flops passed on the base with hold
+9.2 ps, the hand-off views of all seven read back in OpenSTA without a miss,
and ``make signoff`` ended with ``make signoff passed``. Every recorded figure
equals run 30's, so runs/signoff.csv holds the rows of commit afaf7ed. The
release runs of the base and ECO 1 passed on the same layouts, and those of the
other five levels have not been run.

The mended levels are therefore signed off, but not released. Releases 1.5 and
1.6 hold the layouts of the arbiter that leaves the timer event out of the round
robin. Their sign-off and release runs are runs 25 to 27, and their figures are
in those records.

Closed items
============

- The specification, the interface, the review table, the engineering changes
  and the integration notes are written (doc/), with two Murphi models of the
  miss and replay protocol (``make model``, outside CI).
- The RTL is frozen at commit 0a597c9, with 47,465 cells at miss-queue depth 16.
- The testbench has eleven runs, in Verilator and the simulator, on RTL and gate
  netlists, with a bit-exact reference model, coverage and mutants.
- The base is laid out to GDS with its floorplan, macros, pins, supply grid,
  scan chains that end on reset registers, clock tree, routing and fill (run
  11). The flow's mode ``shift`` is timed with ``scan_en`` free, so that repair
  reaches the registers behind the clock gates in shift too (run 16).
- Both engineering changes are patches, proved equal to their RTL as gate
  patches and laid out on the routed database without moving a cell of the start
  (runs 12 and 16).
- The engineering-change stage puts new flops on existing clock leaves and the
  shortest nearby scan chain and mends hold at them with buffers. This is shown
  on a test change of 17 flops (``make eco-scan-case``, runs 14 and 16), which is
  part of ``make signoff``.
- The hand-off views of all three revisions and the grade are built by ``make
  handoff`` (GDS, LEF, netlist, SPEF at SS and FF, Liberty views of both modes
  at SS and FF, and a stand-alone SDC for each mode). They are read back in
  OpenSTA one mode and corner a session (``make handoff-readback``, runs 14, 16
  and 19).
- The 1 GHz grade ``velella_rp_1g`` (runs 17 to 19) is ECO 2's RTL with the
  request queues' valid taken off their data enables, synthesized and laid out
  anew with its own constraints and settings on ECO 2's outline, pins and M7
  strap offset. Its ``sch`` port registers are tuned into their 50 ps window
  under 250 ps, the SRAM clocks are a level up, and hold is repaired on global
  routes only, which leaves 3,678 hold buffers where ECO 2 has 5,120.
- The spare level ``velella_rp_spare`` (runs 20 and 21) has 18 groups of ten
  LVT spares (tie cell, inverter, buffer, two NAND2, two NOR2, AO22, XOR2 and a
  scan flop). They are planned from ECO 2's routed layout around each lane's X2
  stage, operand select and arbiter and at the queues, outside the most
  congested tenth of the tiles and clear of the placement regions, and placed
  in fill with no cell of ECO 2 moved. The spare flops sit on existing clock
  leaves and on chains assigned together, so that the chains stay within one
  flop, with 14 hold buffers. That is 194 cells added of the 200 that one change
  may add.
- ECO 3 ``velella_rp_eco3`` (runs 20 and 21) has its RTL and bench patches, and
  the bench's new run fails on ECO 2's RTL in both lanes. The change stage's
  search, which may now build a changed net's function from its old one for
  part of its readers, found a gate patch of 8 gates. It is mapped onto 10
  spares of two X2 groups and rewired in metal only on the spare level, with 24
  nets rerouted and nothing added, moved or resized, and its layout's netlist is
  proved equal to its RTL.
- The compact derivative ``velella_rp_compact`` (runs 22 and 23) is ECO 3's RTL
  synthesized anew on a die of 40,182 um2 (54.98% at floorplan). Both lanes' tag
  columns face each other across a centre channel, which was chosen at
  placement and global route over tags in the north band (-31.7 ps against
  -73.3 ps, every band less busy). The macro columns are moved clear of the M7
  straps, and the south pins stand at six tracks (0.288 um) in the mask
  revision's order. The mask revision's pool of 180 spares is placed by a stage
  of its flow after detailed placement with no cell moved. The ``sch`` twins of
  BUFx4 and stronger are tuned into their window on a tree one level deeper
  than the base's, and its hand-off views are read back in OpenSTA.
- The two simulators end every bench run alike. Up to release 1.5, ECO 3's
  target run ended differently in the simulator and in Verilator, and every
  Verilator run of the bench drew degenerate contexts. Verilator 5.046 drops the
  result of the testbench's random helper where the call stands inside an
  expression, and the bench patch's CNP stream raced the port driver at the
  falling edge (run 24). The sign-off's bench, coverage and mutant checks
  therefore ran on contexts with no credit and the lowest rates (workload:
  2,242 grants against 5,743 in lane 0 of ECO 3, run 24), and the project's own
  bench runs in the simulator stood in. Release 1.6 makes the change that run 24
  verified on a scratch copy. The random helpers are static class methods
  behind ``let`` declarations, ``#0`` stands at the top of the traffic block and
  of ECO 3's CNP stream, and calls with several draws draw into locals from left
  to right (commit b398839). ``make bench-agree`` compares all 23 bench runs (11
  of the design, 12 of ECO 3) in the simulator and in Verilator, and it passed
  on all of them in run 27. ``make bench-agree-fails`` rebuilds release 1.5's
  bench and still finds the disagreement (run 27). Neither check stands in
  the pending list any more.
- The metal-only stage (``flow/eco_metal.tcl``) repeated two small procedures
  and the timing set-up of the change stage (``flow/eco.tcl``). Both now read
  them from ``flow/eco_common.tcl``. The released-DEF check of run 27 compared
  all seven DEFs with release 1.5's and found them equal, ECO 3's included.

- The arbiter takes new events by a round robin of the scheduler request, the
  CNP and the timer event, the last winner setting the next order, with the
  64-cycle rule and ECO 2's overtaking rule kept (commit c61d465, after
  freeze). Release 1.6 took a timer event only at age 63 or when neither other
  event could issue, so under a saturating load a sweep took at least 65,536
  cycles. The bench's ``sweep_load`` test fails in all eight phases on that
  arbiter (``make sweep-load-fails``) and passes on every level's RTL. Every
  level was laid out again (run 28): ECO 1 adds 136 cells to the base and ECO 2
  18 more, the spare level 180 spares and 8 hold buffers, and ECO 3 uses 8
  spares of groups 00 and 09 with 22 nets rerouted. All seven gave SIGNOFF PASS
  in run 30.
- The miss run holds one flow's events in falling entry order, so that its
  replays must follow allocation age (commit 1fbbc2a). It catches mutant 29, a
  stuck age bit of lane 1's miss queue, which survived every run of ECO 2's
  bench in run 30, on ECO 2, ECO 1, ECO 3, the grade and the base in both
  simulators, and the unmutated benches of those five levels pass all 56 runs.
  In run 31 the sign-off caught 29 of 30 mutants on every level.

Open items
==========

- No release holds the mended levels. Only the base's and ECO 1's release runs
  have been made (run 31).
- ECO 2's precedence term changes the request condition, which the arbiter
  keeps as the net ``sch_ok``. The patch takes that net with 18 gates, and the
  term costs the registers behind lane 0's grant about 100 to 115 ps and lane
  1's 60 to 85 ps. ECO 2 keeps +38.5 ps at sign-off, from lane 0's arbiter slot
  into its CNP queue (run 30).
- Two mutants survive the testbench, and no test derived from the specification
  can reach them. A clock inverted at one fill register's clock gate captures
  the same value half a cycle early, which no port shows without real gate
  delays, because its data and its enable come from registers of the same
  clock. A second fill for one fetch, which the context memory unit never sends,
  is the only case that tells the stuck fill flag apart. The stuck victim LFSR
  bit of run 09 is caught by the miss run, which checks what the victim choice
  guarantees (*velella-rp specification*, section Misses, fills and installs).
  A stuck feedback bit 5 of that LFSR keeps each way's share within one of the
  real sequence's and was caught only from some starting points. On the changed
  testbench both stuck values fail the miss run in both simulators (run 27), but
  that trial does not show a catch from every start.
- Capture in test mode (``scan_mode`` high, ``scan_en`` low) and the switching
  of ``scan_en`` itself have no mode in sign-off, whose mode ``shift`` holds
  ``scan_en`` at 1. The layout flow's mode ``shift`` and the hand-off shift SDC
  leave ``scan_en`` free and time both, so the flow repairs their hold, and the
  read-back of the hand-off views in OpenSTA gives hold +8.8 ps at FF (run 16).
  No sign-off check covers them.
- The hand-off SPEF files of SS and FF hold the same extraction, because the kit
  has one set of extraction rules. It is the layout tool's own extraction, which
  gives more capacitance than sign-off's, so the read-back of the hand-off views
  lies up to 13.6 ps below sign-off at setup (ECO 2) and 0.1 to 1.2 ps above it
  at hold at FF. With sign-off's parasitics, the hand-off netlist and SDC give
  sign-off's slacks within 1.2 ps (run 31).
- The SRAM timing views are typical only, so paths through the macros, the power
  figure and the IR drop are estimates.
- The grade's ``sch`` window depends on its tree's depth. At the 55 ps slew aim
  the trees of run 28 took 8 levels and the window fell to 17 to 30 ps, so every
  tree but the compact derivative's aims at 65 ps and takes 7. The grade keeps
  setup +5.7 ps and hold +1.5 ps at sign-off (run 30).
- The grade's remaining hold buffers have causes that the layout does not remove
  (run 18). These are scan links, whose SI hold and the 8 ps uncertainty exceed a
  flop's fast clock-to-output, input ports whose minimum delay counts from the
  mean arrival, and the 50 ps input hold of the typical-only SRAM views.
- The spare level and ECO 3 keep +2.7 ps of hold at sign-off (run 30), on a
  spare flop's scan link.
- The spare flops' chains are assigned by the pool's plan, not by the change
  stage's rule of the shortest chain within 40 um, which left the chains two
  flops apart for 18 flops (run 20). An ordinary change keeps that rule.
- The compact derivative's ``sch`` window is about 40 ps wide with its tree of
  run 28. Tuned in three passes, its ``sch`` registers came 218.2 to 231.3 ps,
  45.7 ps ahead of the mean, so the report passes by 9.9 ps on the mean bound
  and 18.7 ps on the 250 ps limit. Its hold is +5.4 ps by the flow's extraction.
- ECO 3 reaches the 1 GHz grade only as a new layout of the grade, which has not
  been made, so the mask revision with ECO 3 and the grade differ in the target
  rate at a CNP.

Test and sign-off runs
======================

``make ci``, which CI runs through ``.ci/run``, runs the sign-off's lock,
design, bench, coverage and mutant checks on the RTL, synthesis and its
equivalence, the layout flow through placement with the placed netlist's
equivalence, the early sign-off on the placed layout, the floorplan and scan
check, and the project's own checks on their known bad inputs. For the 1 GHz
grade it runs the sign-off's lock, design and bench checks and the early
sign-off of its placed layout. It runs ECO 3's bench in the simulator, with the
new case failing on ECO 2's RTL, and ECO 3's target run in both simulators. For
the compact derivative it runs the placement with the placed netlist's
equivalence, the early sign-off of its placed layout, the sign-off's lock and
design checks and its own floorplan check with the bad case that must fail it.
The derivative's RTL and testbench are ECO 3's, so CI leaves the sign-off's
bench of it to ``make signoff``. It ends with a line ``ci: N passed, N
failed``.

``make signoff`` rebuilds the three revisions, the spare level, ECO 3, the 1 GHz
grade and the compact derivative from a clean checkout to GDS with their
hand-off views. It fails unless the seven DEFs equal those of run
28 (``make released-defs``). It lays out the test change of 17 flops on the
base (``make eco-scan-case``), which shows them joining existing clock leaves
and scan chains with hold met, and reads the views back in OpenSTA (``make
handoff-readback``). It then runs the whole sign-off of each level with
``--record`` and the project's own checks on each layout (``make
own-checks-base``, ``-eco1``, ``-eco2``, ``-1g``, ``-spare``, ``-eco3``,
``-compact``). It shows the released-DEF, supply-pin and spare-cell checks
failing on changed DEFs of ECO 1, the spare level and the compact derivative, a
moved strap and four faulty copies of the spare level. Last, it compares the two simulators on every
bench run of the design and of ECO 3 (``make bench-agree``) and shows that
check failing on release 1.5's bench, which it takes from the repository's
history (``make bench-agree-fails``). It also shows the ``sweep_load`` test
failing on release 1.6's arbiter (``make sweep-load-fails``). ``make
signoff SIGNOFF_FLAGS=--release`` signs off under the release bars instead,
which compare every figure with the committed record, and ``make release`` runs
those sign-offs alone. ``make model`` runs the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 44 14 20 22

   * - Run
     - Commit
     - Result
     - Time
   * - ``make ci`` in a clean clone, environment of PATH and HOME alone
     - 883ac72
     - 24 of 24 steps passed
     - 19.8 minutes
   * - ``make ci`` beside the derivative's sign-off and run 25
     - 359d307
     - 24 of 24 steps passed
     - 19.5 minutes
   * - ``make ci`` in a clean clone beside the release runs of run 26
     - 4e4d6bf
     - 24 of 24 steps passed
     - 17.9 minutes
   * - ``make signoff`` of six levels (run 21)
     - be7ca0d
     - SIGNOFF PASS
     - 107 minutes
   * - Release runs of six levels (run 21)
     - be7ca0d
     - passed
     - 92 minutes
   * - ``make signoff`` of seven levels (run 25)
     - 25aaa2e
     - SIGNOFF PASS
     - 172.8 minutes
   * - ``make signoff`` of seven levels (run 26)
     - 4e4d6bf
     - SIGNOFF PASS
     - 127.2 minutes
   * - Release runs of seven levels (run 26)
     - 4e4d6bf
     - passed
     - 116 minutes
   * - ``make signoff`` of seven levels (run 27)
     - 407435b
     - SIGNOFF PASS
     - 139.4 minutes
   * - Release runs of seven levels (run 27)
     - 407435b
     - passed
     - 108 minutes
   * - ``make ci`` in a clean clone beside the release runs of run 27
     - 434aceb
     - 25 of 25 steps passed
     - 19.9 minutes
   * - ``make ci`` in a clean clone, environment of PATH and HOME alone, beside run 29
     - 856ac1a
     - 26 of 26 steps passed
     - 34.1 minutes
   * - ``make ci`` in a clean clone, environment of PATH and HOME alone, beside run 30
     - 4c30797
     - 26 of 26 steps passed
     - 32.1 minutes
   * - ``make ci`` in a clean clone, environment of PATH and HOME alone, with the miss run's new case
     - 789e2ef
     - 26 of 26 steps passed
     - 36.4 minutes
   * - ``make signoff`` of seven levels (run 30)
     - 4c30797
     - SIGNOFF PASS on every level, every own check passed, ``bench-agree-fails`` stopped on its old patch (mended in 672371e)
     - 254 minutes, on run 29's build folder
   * - ``make ci`` in a clean clone, environment of PATH and HOME alone, beside run 31
     - fb4e07d
     - 26 of 26 steps passed
     - 34.8 minutes
   * - ``make signoff`` of seven levels (run 31)
     - fb4e07d
     - SIGNOFF PASS on every level, every own check passed, ``make signoff passed``
     - 281 minutes, from an empty build folder

CI aims at 20 minutes.
