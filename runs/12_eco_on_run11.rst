Run 12: engineering changes on the base of run 11
=================================================

Both revisions were laid out again by ``flow/eco.tcl``, ECO 1 on the routed base of run 11 and ECO 2 on ECO 1,
from patches computed afresh against the new base. The bench patches apply to the current testbench unchanged,
and every bench run of both revisions passes on it (``make eco1-bench eco2-bench``). Each new directed case still
fails before its change::

   ERROR cycle 28537 (31705163): rounded cut of 100 Mb/s at alpha 512 (99.61) is 99, expected 100
   ERROR cycle 28101 (31220767): lane 0: the CNP did not go ahead of the request that waited on its bank pair

Setup of ECO 2
--------------

In run 10, ECO 2 kept only 16.2 ps of setup, at the scheduler queue's pop, although the 60 ps reserve for the
change had been met with 140.6 ps at the arbiter's grant. The reserve sat on the wrong endpoint. The precedence
term enters lane 0 at the request qualifier and adds five gates in series (AO33, AO331, INV, AOI21, OAI21) in
front of the grant gate, so the grant arrives about 170 ps later and every register behind it loses about
165 ps. Those registers (the pop, replay_info, the CNP skid and the slot) had 150 to 181 ps in the base, which
is where the reserve must be read. Lane 1 takes the same function through 11 gates instead of 27 and keeps
+66 ps there. The patch search found no later net in lane 0 that carries the whole new function (the qualifier
alone covers its 118 changed pins), so the entry stays.

The earlier stage swapped the threshold voltage of every cell on a path that the estimate put under 10 ps,
anywhere in the die, which resized 519 cells. The stage now swaps only cells on paths through the change that end
under the start's worst slack plus 10 ps, and where every cell of such a path is SLVT already it gives cells the
next larger drive into the fill beside them, so that no cell of the start moves. On the run 11 base, ECO 2 came
out of the swaps alone at -2.9 ps in the flow's own extracted timing, on ``u_lane0.u_sch_queue.count[1]``, and
sign-off's slack check read +16.8 ps (``build/signoff/eco2_11_slack``). Nine cells of the start then took a larger
drive::

   eco: 0 added cells and 9 cells of the start took a larger drive in 15 tries, 59 more had no fill beside them, 9 fill cells made room
   eco: 34 cells added (34 gates of the change, 0 flops in existing clock leaves and scan chains), 0 moved, 0 removed, 394 resized (140 LVT to SLVT, 203 RVT to SLVT, 51 RVT to LVT) on paths through the change under the target, 9 upsized

New flops of a change join the leaf of the nearest flop on the same clock or clock gate, and go ahead of that
flop where it ends its chain, so that every chain still ends on a reset register. Neither change adds a flop, so
``make eco-scan-case`` lays out a test change of 17 flops on the base and shows them in existing leaves and
chains, with every chain shifting and every chain end unchanged.

Sign-off
--------

The figures are those of the clean run (run 13), whose layouts equal the ones described here byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1, run 10
     - ECO 2, run 10
     - ECO 1, run 12
     - ECO 2, run 12
   * - Cells added (at most 200)
     - 133
     - 167
     - 132
     - 166
   * - Cells moved (at most 400)
     - 0
     - 0
     - 0
     - 0
   * - Cells resized
     - 24
     - 519
     - 25
     - 422
   * - Setup slack, SS (ps)
     - +34.8
     - +16.2
     - +39.8
     - +46.3
   * - Hold slack, FF (ps)
     - +5.3
     - +5.3
     - +7.7
     - +7.7
   * - Own checks on the layout
     - not run
     - not run
     - pass
     - pass

ECO 2's counts hold those of ECO 1, because both configurations are judged against the base. Its resized cells
are the threshold swaps of both stages and the nine larger drives.

Open
----

The stage mends setup only. In the test change of ``make eco-scan-case`` a new flop fed straight from a chain's
last register, on an earlier clock leaf, missed hold by 15.9 ps in the flow's own timing, and nothing repaired
it. Neither real change adds a flop, and sign-off's hold check passed on both. The test change also leaves chain
10 at 891 flops against 887 to 889 elsewhere.
