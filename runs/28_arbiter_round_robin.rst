Run 28: the arbiter's round robin, and every level laid out again
=================================================================

The arbiter took a timer event only at age 63 or when neither the scheduler request nor the CNP could issue,
so under a saturating load every sweep took at least 65,536 cycles whatever ``TIMER_INTERVAL`` was set to.
The bench's new test ``sweep_load`` requires counter 3 of each lane to rise by at least span /
``TIMER_INTERVAL`` - 3 at intervals 48 and 16, with requests alone and with CNPs too, and fails in all eight
phases on that pick (commit d017b74). The pick now takes the three new events in a round robin whose state is
the last winner of the three (commit c61d465). The RTL change reaches every level, so each was laid out again
from synthesis, and ECO 1, ECO 2, the spare pool and ECO 3 were made again on the new base. This record covers
the development builds in ``build/`` on this machine (15 cores, runs of four threads), each from an empty
folder or from the stage that changed. Figures are the flow's own extraction unless sign-off is named.

The test
--------

``make sweep-load-fails`` applies the generated patch of the mend in reverse and runs the design's run
``+test=core_reset +then=sweep_load`` on release 1.6's arbiter::

   lane 0: counter 3 rose by 138 in 8000 cycles at a timer interval of 48 under requests alone, expected at least 163
   lane 1: counter 3 rose by 137 in 8000 cycles at a timer interval of 48 under requests alone, expected at least 163
   lane 0: counter 3 rose by 124 in 8000 cycles at a timer interval of 48 under requests and CNPs, expected at least 163
   lane 0: counter 3 rose by 173 in 8000 cycles at a timer interval of 16 under requests alone, expected at least 497
   lane 0: counter 3 rose by 124 in 8000 cycles at a timer interval of 16 under requests and CNPs, expected at least 497
   sweep-load-fails: all eight phases of the two lanes fall short on release 1.6's arbiter

On the mended RTL the rises are 167, 167 and 167, 166 at 48, and 501, 501 and 501, 500 at 16, and all 11 runs
of the design and 12 of ECO 3 pass. The test runs after ``core_reset`` in one run, because the sign-off takes
at most 12 runs and ECO 3's description has 12.

Layout, first build
-------------------

The first build of the mended RTL met timing on the base (+53.6 ps setup, +7.9 ps hold) and failed or missed
elsewhere:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Level
     - What came out
     - Cause
   * - ECO 1
     - sign-off hold -0.1 ps at FF, ``sch0_req_flow[0]`` to ``u_lane0.u_sch_queue.skid_data[22]``, where the
       flow read +8.8 ps
     - the constraints pick the register at the mean clock arrival as they are read, and the flow read them
       before any parasitics: its reference came 142.6 ps at FF, sign-off's 133.3 ps
   * - ECO 2
     - 84 gates, -413.4 ps at lane 0's CNP queue, a path 20 gates deep
     - the precedence term enters the request's condition, which the round robin reads in three places, and
       the search rebuilt the round robin's decode around it
   * - ECO 3
     - no spare group holds the patch (9 gates, 172 pins rewired)
     - synthesis had folded lane 1's select of the 19 ``rt`` bits into the bit multiplexers
   * - Compact
     - sch registers 216.4 to 245.9 ps, 71.8 ps ahead of the mean (at most 55.6)
     - the twins' tuning aimed once at the mean before any twin was in, and each twin's loads moved it: at
       the clock tree stage the twins came 41 to 68 ps ahead in the order in which they were tuned

Fixes
-----

- The layout reads its modes again on the parasitics of each repair and report (commit 267a0a2). On the ECO 1
  above the flow's reading then fell from +8.8 to -0.5 ps, next to sign-off's -0.1 ps.
- The RTL keeps the conditions of the three new events (``sch_ok``, ``cnp_ok``, ``timer_ok``) and the target's
  load (``rt_loads``) as nets of their own (commits c61d465 and 58addf1), ECO 3's RTL patch qualifies the new
  net's CNP term, and the layout keeps those nets as connected (commit fe6783a). In one build timing repair
  had folded lane 0's ``sch_ok`` into its readers, and ECO 2 came out at 79 gates and -353.2 ps.
- The change search may read the target's own old net, and an old gate whose used output the layout left
  unconnected no longer stands for a new gate (commit 16af505). Without the first, lane 0 of ECO 2 took 75
  gates, -148.5 ps setup and -4.8 ps hold, because its new condition reads a net equal to the old one.
- The spare mapping builds an AND or an OR of two inverted signals as one NOR2 or NAND2 (commit a27b702).
- The sch twins tune in passes, each aimed at the mean that the one before left, and the tree builder's slew
  aim is a setting (commit ec66fa5). The compact derivative tunes in three passes 38 ps ahead.
- The base's outline is fixed at the released block's (commit f2888ec): sized from the new netlist, the core
  came a site pair wider and the die 47,844 um2, over the slot's 47,825 um2. The grade's supply pins then
  missed ECO 2's by that site.
- The base's twins are sized and tuned as the grade's, and every level bounds the tuned twins' edge at 55 ps
  (commit f2888ec). One BUFx8 twin a leaf had clocked 45 registers at 268.9 ps.
- Every tree but the compact derivative's aims at a 65 ps edge (commit 08cfe8c), which gives the base and the
  grade 7 levels in place of 8.
- The change stage puts no added cell into fill inside a placement region (commit c0e147f). On the base of the
  65 ps aim the legalizer moved ECO 1's cells out of lane 1's parameter-copy region, one of them 150.8 um into
  lane 0, and ECO 1 came to -71.4 ps (sign-off -59.3 ps).

The grade's tree took 8 levels in these builds, with a mean of 270.4 to 282.6 ps, which leaves the sch
registers between 250 ps and 50 ps ahead of the mean a window of 17 to 30 ps. These clock settings were laid
out, the first two on earlier placements and the last four from one placement:

.. list-table::
   :header-rows: 1
   :widths: 46 8 18 14 14

   * - Grade, clock settings
     - Levels
     - sch registers (ps)
     - Ahead of the mean (ps)
     - Setup, hold (ps)
   * - release 1.6's (one pass, 35 ps ahead, fed up to 2 levels up)
     - 8
     - 232.8 to 253.9
     - 49.8
     - +11.0, +4.7
   * - three passes, 35 ps ahead, slew bound 55 ps
     - 8
     - 224.0 to 254.0
     - 55.4
     - +0.5, -0.5
   * - fed up to 3 levels up, 38 ps ahead, slew bound, one pass
     - 8
     - 216.4 to 270.7
     - 72.7
     - -22.0, +3.5
   * - the same in three passes
     - 8
     - 230.2 to 256.3
     - 48.6
     - not read
   * - release 1.6's, tree aimed at 65 ps
     - 7
     - 228.9 to 244.5
     - 43.0
     - +3.1, +1.5
   * - three passes, 3 levels up, tree aimed at 65 ps
     - 7
     - 222.7 to 245.0
     - 49.5
     - +5.2, +1.1

The 65 ps aim with release 1.6's tuning is kept. Its setup and hold margins are thin in the flow's reading
(the worst setup path is a scheduler input into ``u_lane1.u_sch_queue``, the worst hold path a scan input).

Result
------

The last development build (flow of commit c0e147f) gave, by the flow's own extraction:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Level
     - Setup
     - Hold
     - Notes
   * - Base
     - +37.9 ps
     - +9.2 ps
     - tree of 7 levels at the 65 ps aim, sch registers 210.1 to 222.9 ps, 40.2 ps ahead of the mean;
       rate-cut reserve 96.2 and 120.0 ps, grant reserve 137.0 and 158.6 ps
   * - ECO 1
     - +28.6 ps
     - +9.2 ps
     - 136 cells added, 0 moved
   * - ECO 2
     - +23.8 ps
     - +9.2 ps
     - 18 more cells, worst path into lane 0's CNP queue
   * - Spare level
     - +24.4 ps
     - +2.8 ps
     - 180 spares and 8 hold buffers
   * - ECO 3
     - +24.4 ps
     - +2.8 ps
     - 8 spares, 22 nets rerouted, 0 cells added or moved
   * - 1 GHz grade
     - +4.1 ps
     - +1.9 ps
     - sch registers 231.3 to 245.2 ps, 40.1 ps ahead of the mean
   * - Compact
     - +31.8 ps
     - +5.4 ps
     - sch registers 218.2 to 231.3 ps, 45.7 ps ahead of the mean

Sign-off's timing and clock checks were run on some intermediate builds only: the compact derivative's layout
above passed slack and clocks (setup +41.0 ps, hold +5.0 ps), the base of the 55 ps aim passed slack (+47.9 ps,
+9.4 ps), and the grade of the 65 ps aim before the slew bound passed slack (+5.3 ps, +1.1 ps) and failed
clocks on a 77.3 ps edge at 24 sch registers, which the bound on the twins' edge answers. The first whole
sign-off of these layouts is run 29. The spare level's hold (+2.8 ps) and the grade's setup and hold are thin.

CI (``.ci/run`` in a clean clone of commit 856ac1a with PATH and HOME alone) passed 26 of 26 steps, the new
``sweep-load-fails`` included, in 34.1 minutes beside run 29's layouts and read-back of the hand-off views, over
the 20-minute aim on a loaded machine.

Run 29, ``make signoff`` of commit 4de1b3f in a fresh clone with an empty build folder, rebuilt all seven DEFs
equal to those of this build (the DEF check passed on every level) and passed the test change of new flops
(hold +9.2 ps), and all 28 hand-off views read back in OpenSTA. It was stopped at the end of the session
during the base's whole sign-off, before any level's verdict, so it has no record of its own.

The picture is the spare level of this build, with its spare groups ringed.

.. image:: 28_spare.png
   :width: 600
