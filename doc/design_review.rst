========================
velella-rp design review
========================

The plan of the block was reviewed before design work by working concrete cases
through it, with only the requirements and the plan to hand. The throughput,
latency, macro area, pin counts and scheduler budget were recomputed and held.
Their derivations are in *velella-rp specification*, section Sizes and margins.
The findings below were shown with a failing case, and the plan was then fixed.
A serious finding is closed only by the run that covers it. Runs are testbench
runs (``+test=NAME``) unless stated otherwise.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 9 40 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A timer event for a way and a request for the flow held there issue
       one cycle apart. The arbiter compared flows and a timer event carries
       none, so the request read the context before the timer event wrote it,
       and its write undid the alpha decay or increase. In the other order a
       granted packet was not debited.
     - The set hold covers all event kinds, and X0 compares set and way with
       the W register and the write buffer.
     - ``hazards``
   * - DR-2
     - serious
     - A flow cut to 7 Mb/s and retried every microsecond gained floor(7/8) =
       0 bytes of credit per refill while its refill time moved on, so it was
       not granted again.
     - The credit is kept in bits, so rate times microseconds is exact.
     - ``rate``
   * - DR-3
     - serious
     - With the byte counter in kilobytes, 64-byte and 512-byte packets added
       nothing, and the byte stage did not step for small packets.
     - The byte counter counts bytes.
     - ``rate``
   * - DR-4
     - serious
     - A 16-bit microsecond refill time wraps every 65.5 ms. A flow written
       back for 65.6 ms came back with 64 us of refill and was denied.
     - A 20-bit refill time (1.05 s) in a re-derived layout, and a stated
       outcome for a context away longer than that.
     - ``rate``
   * - DR-5
     - serious
     - A fetch was outstanding when ``rst_n`` alone was asserted. After the
       reset the flow missed again and the old fill answered the new miss,
       which could later install stale state with two fetches outstanding.
     - The CMU shares the core reset and sends no fill for a request accepted
       before it.
     - ``core_reset``, ``model_cases`` (MC-L7)
   * - DR-6
     - serious
     - ``rst_n`` fell between edges. The ready flops, which have no
       asynchronous reset, were still high at the next edge while the queue
       behind them reset, so a request was taken and lost.
     - Reset is synchronous on assertion and release. Ready outputs clear one
       synchronizer stage before the logic behind them.
     - ``core_reset``
   * - DR-7
     - serious
     - Fills for two flows of one empty set issued as installs one cycle
       apart. Both read the tags before either wrote, both took way 0, and one
       replay overwrote the other flow's context. An event of a victim flow
       one cycle after its install could also hit the old tag.
     - The install picks its victim and writes its tag at C, the tag port is
       left free for that write, and the set hold covers installs.
     - ``miss``
   * - DR-8
     - minor
     - The alpha update reached 0x10000 after 139 CNPs at g = 1/16 and
       wrapped to 0, after which a CNP cut nothing.
     - alpha saturates at 0xFFFF.
     - ``rate``
   * - DR-9
     - minor
     - An asynchronously reset Gray register could change many bits at once
       and be sampled as a mix. Time also stands still during a timebase
       reset, which the plan did not allow for.
     - The core keeps its own microsecond count. The crossing was later
       replaced by a toggle (R2-3).
     - ``tb_reset``
   * - DR-10
     - minor
     - The ``tb_clk`` domain has a few dozen flops and ``clk`` about 12,000,
       so 16 balanced chains that do not mix clocks cannot exist.
     - Chains 0 to 14 are balanced on ``clk`` and chain 15 holds the
       ``tb_clk`` domain.
     - Scan shift simulation through every chain
   * - DR-11
     - minor
     - A CNP 9 us after the last refill halved the rate first, so the next
       request refilled all 10 us at the lower rate (62.5 KB instead of
       118.75 KB at 100 Gb/s).
     - An event that changes the rate first refills at the old rate.
     - ``rate``
   * - DR-12
     - minor
     - The single-flow target has 0.33 events per kilocycle of margin. Timer
       events on the flow's set take its slots, and a sweeper that issues a
       set's four ways back to back gives 286.
     - Timer events take their turn in the round robin with the request and
       the CNP and win it after waiting 64 cycles, the sweep visits sets in
       turn at an even pace, and the single-flow figure is measured with the
       sweeper running.
     - ``workload``, ``sweep_load``

Second review
=============

The fixed plan was reviewed again for its protocol, timebase, boundary timing
and resets.

.. list-table::
   :header-rows: 1
   :widths: 7 9 40 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R2-1
     - serious
     - A flow was installed while its queued events waited behind other
       work. A second install in the set chose the new flow's way as its
       victim, so the flow was evicted before its events replayed.
     - A way whose flow has entries in the miss queue is not a victim, and
       replays go ahead of installs.
     - ``miss``, ``model_cases`` (MC-L1, MC-P1), protocol models
   * - R2-2
     - serious
     - A fill arrived and waited for its install. A miss of the same flow in
       between found no fetch outstanding and fetched again, so two fills of
       the flow returned.
     - A fetch is outstanding until its install has written the tag, and an
       event that joins the miss queue never fetches.
     - ``miss``, ``model_cases`` (MC-L2, MC-P2), protocol models
   * - R2-3
     - serious
     - A timebase reset returned the Gray count to 0 in one step, and the core
       count, advanced by the change of the synchronized count, jumped forward.
     - A single toggle crosses to ``clk``, so lane time stops during the reset,
       advances at most one microsecond and does not move back.
     - ``tb_reset``
   * - R2-4
     - serious
     - The scheduler budget of 389 ps inside the block left out the clock
       insertion delay to the port registers, which adds to the output path as
       seen by the scheduler.
     - Port budgets count from the mean register clock arrival, as the
       sign-off measures them. The ``sch`` registers have an insertion delay of
       at most 250 ps at the slow corner, and the scheduler's clock is matched
       to it. The routed base measures 204.5 to 238.5 ps, 54.4 ps from the
       mean (run 09).
     - The project's clock report (``make clock-report``)
   * - R2-5
     - serious
     - A core reset alone left the neighbours undefined. The scheduler waited
       for tags that would not be answered, and the management sender could
       continue a packet from its middle.
     - The specification states the neighbours' duties. The scheduler
       abandons its outstanding tags and the sender restarts at a packet
       boundary.
     - ``core_reset``

Protocol models
===============

The model checking of the miss and replay protocol, described in *Protocol
models*, found one fault in the decided rules and settled one rule that they
left open.

.. list-table::
   :header-rows: 1
   :widths: 7 9 40 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M-1
     - serious
     - An install that evicts a valid flow queues its write-back at X0 in the
       same cycle as a miss in another set queues its fetch at C. The room
       rule counted only fetches for a new event and only the queue for an
       install, so both passed the arbiter with one free slot and a request
       was lost.
     - A new event or an install issues only while the CMU request queue has
       room for every request that events past A can still queue, and one
       more.
     - ``model_cases`` (MC-P9), pipeline model
   * - M-2
     - serious
     - A write with no read on its bank pair went straight to the bank while
       the write buffer held an older write of the same context. A later
       event of that context then took the older entry from the buffer.
     - A full buffer retires first and the new write takes its place.
     - ``model_cases`` (MC-P11), pipeline model

1 GHz speed grade
=================

The plan of the 1 GHz grade (*velella-rp specification*, section 1 GHz speed
grade) was reviewed before its first layout, and its findings were fixed in
the plan. Runs 17 and 18 are layout runs, described in the run records.

.. list-table::
   :header-rows: 1
   :widths: 7 9 40 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - GR-1
     - serious
     - The draft let the grade's RTL add up to two cycles of response
       latency, but the testbench of the released revisions fails any
       uncontended response that is not exactly 9 cycles and fixes the
       context memory unit's cycles, so such a change could only end as a
       miss.
     - The grade keeps every cycle of the released pipeline. An RTL change is
       a restructuring inside a stage, made only where a report calls for it.
     - the released testbench at 1.0 ns on the grade's RTL (sign-off bench
       of ``velella_rp_1g``), run 17
   * - GR-2
     - serious
     - The grid chooses its M7 strap offset from the macro edges, and those
       straps are the block's supply pins. A macro moved for timing moves the
       supply pins, and the frozen pins check skips supply terminals, so the
       grade would pass and not drop in.
     - The grade keeps ECO 2's strap offset, pitch and width, and an own
       check compares its supply pins with ECO 2's layout.
     - ``make supply-pins`` and ``supply-pins-fails``
   * - GR-3
     - serious
     - The draft budgets scaled every port budget with the period (650, 400,
       500 and 450 ps). With the scheduler's grant loop still at 722 ps, the
       chip would miss by 72 ps while the block passed.
     - The budgets stay at 722, 445, 555 and 500 ps, and the port paths are
       rebuilt first.
     - the grade's constraints against the limits (sign-off ``sdc``), runs 17
       and 18
   * - GR-4
     - serious
     - The grade shared the flow scripts with the released revisions, so a
       flow change for the grade could reach them and renew their records.
     - The grade has its own settings and constraints, and ``make signoff``
       fails unless the released DEFs equal those of release 1.2.
     - ``make released-defs`` and ``released-defs-fails``
   * - GR-5
     - serious
     - The sign-off allows port registers 5% of the period from the mean
       arrival, 50 ps at 1 GHz, while the ``sch`` registers sat 50.6 ps from it
       and the own clock report read the 900 MHz constraints.
     - The grade's tree is built for the 50 ps bound, and the clock report
       reads the grade's constraints.
     - ``make own-checks-1g`` (clock report), run 18
   * - GR-6
     - minor
     - The cell setting of 100,000 was called a ceiling, but the sign-off
       allows 1.5 times the setting.
     - The setting stays at twice the planned 50,000 cells, and is called a
       setting.
     - sign-off ``size``
   * - GR-7
     - minor
     - The scaled macro powers were rounded down (2.22 and 1.33 mW).
     - Rounded up to 2.23 and 1.34 mW.
     - sign-off ``ir``

Spare cells and the metal-only change
=====================================

The plan of the spare cells and the third engineering change in metal only
(*velella-rp specification*, section Spare cells) was reviewed against the
released project and the sign-off's rules for frozen layouts before the pool
was placed, and its findings were fixed in the plan. Run 20 is the
development layout run of both levels, and run 21 the clean run that signs
them off.

.. list-table::
   :header-rows: 1
   :widths: 7 9 40 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SP-1
     - serious
     - The draft pool had about 100 spare scan flops with their clock pins
       tied and on no chain. The floorplan and scan check fails on every scan
       flop that no chain lists, the scan shift check stops before its
       simulation, and the third level's frozen clock tree would never allow
       such a flop to be connected to a clock leaf.
     - Each spare flop joins an existing clock leaf and the nearest chain of
       its clock by the ECO stage's rule for new flops, with D tied. The spare
       level's frozen clock tree excepts the spare flops by name, with the
       reason.
     - the scan shift of every chain with the 18 spare flops
       (``scan-final``) and the floorplan and scan check
       (``check-floorplan``) on the spare level's layout, and the spare
       level's frozen clock tree (sign-off ``frozen``), which excepts the
       spare flops by name, runs 20 and 21
   * - SP-2
     - serious
     - The footprint of an ECO (at most 200 cells added and 400 moved) is
       counted from the frozen design. The draft placed about 1,100 spares
       and ties on ECO 2's routed layout after netlist freeze, and the third
       level counted none of them only because it started from the spare
       layout.
     - The pool and the third change are one engineering change, held to
       200 cells added, ties and hold buffers included, and 400 moved,
       counted from ECO 2 as goals of the spare level. The third level adds
       nothing.
     - the spare level's goals of at most 200 added and 400 moved from ECO 2,
       and ECO 3's goals of 0 added and 0 moved (sign-off ``goals``), runs 20
       and 21
   * - SP-3
     - minor
     - The grade was defined by the function of the delivered revision. A
       flow with timer stage 0, ``rc`` 1000 and ``rt`` 1200 takes a CNP. The
       mask revision with the third change keeps ``rt`` at 1200, and the
       grade sets it to 1000.
     - The grade keeps ECO 2's function (release 1.3), and the documents say
       that the third change reaches it only as a new layout.
     - ``make released-defs`` (the grade's DEF equals release 1.3's), and
       *velella-rp specification*, section 1 GHz speed grade, and
       *velella-rp interface*, section Rate arithmetic

Compact derivative
==================

The plan of the compact derivative (*velella-rp specification*, section
Compact derivative) and its locked limits were reviewed before its first
layout, against the released project (its floorplan, sizes and margins, run
records and integration notes) and the macro and technology LEFs, for faults
against the budgets and at the boundaries. The findings were fixed in the plan.
The port budgets at SS and FF, the clock window and the 250 ps insertion bound,
the IR drop on the smaller area, the south edge's pitch of 0.288 um and the
check that keeps the released layouts were recomputed and held. Run 22 chose
the floorplan and routed a first layout without the spare pool. Run 23 is the
derivative's layout with its pool, routed, with the project's own checks
passing. Its final layout gives SIGNOFF PASS from the development build and
again in the clean ``make signoff`` of all seven levels (run 25). Its release
runs are still to run. The first layout of run 23
failed the clock slew at the ``sch`` port registers (74.0 ps at the typical
corner against 60 ps), which no finding below covers. That failure changed
the rules for the twins of those registers but not the plan's architecture
(*velella-rp specification*, section Clock and supply grid of the
derivative).

.. list-table::
   :header-rows: 1
   :widths: 7 9 40 30 14

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CD-1
     - serious
     - The draft put a lane's two tag macros as a fifth column in the middle
       band. Every pin face needs a channel that holds a tapped row with its
       keep-outs (16.16 um), so a lane needs 0.12 + 4 x 16.72 + 8.93 + 0.24 +
       3 x 16.16 = 124.65 um even at the narrowest channels, and 132.33 um
       with 20 um data channels, against its half of 119.83 um.
     - Two arrangements that fit were kept open: both lanes' tag columns face
       to face across one shared centre channel of at least 16.16 um, with
       narrower data channels, or the tags in the north band with the miss
       queue moved north, which leaves a south band of about 27 um. The
       choice is made at placement and global route.
     - run 22 (both arrangements placed and globally routed with no
       overflow, the centre one kept at -31.7 ps of setup against -73.3 ps),
       and run 23 (the centre arrangement routed with 0 violations, centre
       channel 16.45 um)
   * - CD-2
     - serious
     - The specification sets 46% starting utilization, which at S =
       8,400 um2 gives the released die of 47,825 um2, so 46% and a goal of
       40,200 um2 cannot both hold on one level.
     - The smaller outline is the derivative's own requirement, in its locked
       limits and in the specification for that level alone. The released
       levels and their floorplan check keep 46%, and the derivative's
       floorplan check has its own target.
     - ``make check-floorplan-compact`` and ``make own-checks-compact`` in
       run 23, both passing: 54.98% at floorplan under the ceiling of 55.5%,
       57.31% after layout, die 40,182 um2, south pins at least 0.288 um
       apart
   * - CD-3
     - serious
     - An outline sized at 55% from the plan's S of 8,400 um2 fits the goal
       only while S grows by less than 13 um2. Synthesis has given S from
       8,368 to 8,441 um2, and at
       8,441 um2 the snapped 55% die is 244.40 by 164.70 um, 40,253 um2, over
       the goal.
     - The die is fixed at the goal on the grids (core 239.652 by 160.38 um,
       die 243.97 by 164.70 um, 40,182 um2), and the utilization follows from
       S under a ceiling.
     - runs 22 and 23 (die 40,182 um2, 54.98% at S = 8,396.8 um2, under the
       floorplan check's ceiling of 55.5%, which admits S up to 8,596 um2)
   * - CD-4
     - minor
     - The pool's rules anchored the X2 groups on cells of ECO 2's netlist and
       read congestion from ECO 2's routed layout, neither of which the
       derivative has before its clock tree. The hold repair at 8 ps would
       also drop the 10 ps that the mask revision keeps at the spare flops'
       scan links.
     - The X2 groups anchor on the derivative's own cells that write ``rt``
       in X2, congestion is read from its trial global route after placement,
       and the spare flops' scan links keep 10 ps.
     - the spare stage and the spare-cell check in run 23, passing: X2
       groups 3.4 to 10.9 um from the nearest writer of ``rt``, tiles at or
       under the trial route's top tenth (0.76), links mended to 12 ps at
       global route and 15.7 ps at worst after extraction, 180 of 180 spares
       unused within 6 um of their centres
