==============================
velella-rp engineering changes
==============================

Two functional changes are made after netlist freeze, each as an ECO on a routed
database. ECO 1 rounds the rate cut to nearest. ECO 2 carries ECO 1 and lets a
waiting CNP go ahead of a scheduler request that is held on a bank conflict.
The base RTL and scripts are not edited. Each change is a patch in ``eco/``
that make applies to a copy of ``rtl/`` and ``tb/`` under ``build/eco1`` or
``build/eco2``, and the layout change is made by ``flow/eco.tcl`` on the routed
database before it. The limits, the frozen parts of the layout and the budget
of 200 added and 400 moved cells are those of *velella-rp specification*,
section Engineering changes.

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Revision
     - Patches
     - Layout starts from
     - Sign-off configuration
   * - ECO 1
     - ``eco1_rounding``, ``eco1_bench``
     - the base's routed database
     - ``signoff/velella_rp_eco1.toml``
   * - ECO 2
     - those of ECO 1, ``eco2_cnp_precedence``, ``eco2_bench``
     - the routed database of ECO 1
     - ``signoff/velella_rp_eco2.toml``

Both configurations hold the layout to the base's routed database, so the cell
counts of ECO 2 include those of ECO 1.

Rate-cut rounding (ECO 1)
=========================

The cut of a CNP becomes::

    rc' = max(p.rate_min, floor((c.rc * (131072 - c.alpha) + 65536) / 131072))

A result that lies exactly halfway rounds up. Every other rule of *velella-rp
interface*, section Rate arithmetic, stays as it is. Truncation drops the
fraction of every cut, which on a slow flow adds up to whole rate units within a
few CNPs. Rounding leaves no such drift, as the cases below show.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - c.rc (Mb/s)
     - c.alpha
     - Exact cut
     - Truncated
     - Rounded
   * - 100
     - 512
     - 99.61
     - 99
     - 100
   * - 21
     - 32768
     - 15.75
     - 15
     - 16
   * - 14
     - 32768
     - 10.5
     - 10
     - 11
   * - 828
     - 14911
     - 733.83
     - 733
     - 734

Six CNPs on a flow at 40 Mb/s with alpha 0 and a shift of 4 leave it at 26 Mb/s
when each cut is rounded and at 23 Mb/s when each is truncated. The rounded
flow then holds rt = 30 and alpha = 21043.

The change lies in the cut's last stage, in X2. The adder that sums the two
carry-save words of the product is kept, and bit 16 of the product is added to
the truncated quotient by a row of half adders behind it. The clamp compares
the truncated quotient with ``rate_min``. That is exact, because a quotient
below ``rate_min`` reaches at most ``rate_min`` when it is rounded.

CNP precedence (ECO 2)
======================

In a cycle in which the round robin would issue the scheduler request and that
request waits on a bank conflict (its read would find the write buffer of its
bank pair full with another write arriving), the CNP at the head of the lane's
CNP queue issues instead, if the CNP is free to go: it is not held by the set
hold, the miss-queue and CMU room rules let it issue, and its own bank pair has
no conflict. The rules of *velella-rp specification*, section Arbiter, are
otherwise unchanged.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Candidate that waits
     - What may issue ahead of it
   * - Scheduler request on a bank conflict
     - A CNP that is free to go. Its bank pair differs from the request's.
   * - CNP on a bank conflict
     - Nothing. The arbiter stalls as in the base.
   * - Replay, install or timer event on a bank conflict
     - Nothing. The arbiter stalls as in the base.
   * - Candidate held by the set hold
     - It is skipped, as in the base.

A set belongs to one bank pair, so a CNP never goes ahead of a request of its
own set, and the events of one flow keep the order in which they were issued.
A request that has already issued is ahead of the CNP in the pipeline, and the
set hold and bypass treat the CNP as in the base. An overtaking CNP takes the
CNP's turn of the round robin, so once its bank pair is free the waiting
request issues before the next CNP. The CNP reads and writes another bank pair
and does not lengthen the request's wait.

At the ports this adds one row to *velella-rp interface*, section Where
requests meet:

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - A send request that waits on a bank conflict and a CNP of another bank
       pair behind it
     - The CNP may be applied first. Its fetch, if it misses, may leave on
       ``cmuN_req`` before the request's.

The arbiter counts a scheduler request as not ready while a free CNP can go
ahead of its bank conflict. Nothing else in the arbiter changes.

Verification
============

Each revision's testbench is the base's with its bench patch. ECO 1 sets the
reference model's cut to round and checks the cases of the table above. ECO 2
adds a case to the hazards run in both lanes. Five requests to resident flows
of bank pair 0 (sets 0 to 16) fill its write buffer, so the sixth, a miss in
set 24, waits. Two CNPs for bank pair 1 follow, a hit in set 1 and a miss in
set 5, and the second one's fetch must leave before the waiting request's.

``make eco1-bench`` and ``make eco2-bench`` run every bench run of the revision
in the simulator, and then run the run that holds the new case on the RTL
before the change, where that case must fail with its own message. The
patched netlist of each layout change is proved equal to the revision's RTL
with the scan outputs left out, before the layout is touched.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Revision
     - Bench runs
     - New case before the change
   * - ECO 1
     - 9 of 11 pass. backpressure and tb_reset fail as they do on the base.
     - fails on the base RTL: the cut of 100 Mb/s at alpha 512 is 99
   * - ECO 2
     - 8 of 11 pass. tb_reset fails as on the base. workload and config
       stop where the reference model would have to follow more than 4096
       states of one flow (4689 and 6127).
     - fails on the RTL of ECO 1, in both lanes

The failures listed are those of the testbench at the time of writing, and no
run has shown a difference from the reference model.

Layout change
=============

The layout change works from three netlists: the one written from the routed
database, the one synthesized from the revision's RTL with the base's choices
of operators, and the patched one that results. ``scripts/eco_diff.py``
matches the synthesized netlist to the database's by function. Both are
simulated on the same patterns from the ports, registers and macros, and
every match that is not one of structure is proved by an SMT solver. Where
one old net can take a new function that gives every register behind it its
new input, the readers of that net move to a net with the new function.
Otherwise the changed registers get the new gates in front of them, and gates
that the change leaves without loads take the place of added gates of their
kind. The rest of those stay in place, without loads. The patch fails when it
would add more than 200 cells.

``flow/eco.tcl`` then edits the database. Each added cell takes the nearest run
of fill, within eight rows of the cells that it connects to, that is as wide as
it, and every other cell is locked while the placement is legalized, so no cell
of the start moves. A new flop would take the clock leaf and the scan chain of
the nearest flop on its clock, right behind it in the chain. The wires of every
changed net are removed, and the global route is updated. Cells on paths that
end under 10 ps of slack then take the next faster threshold voltage (RVT to
LVT, LVT to SLVT), a footprint twin, so no cell or wire moves for timing.
Fill, detailed routing and extraction follow as in the base flow.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO 1 on the base
     - ECO 2 on ECO 1
   * - Cells added
     - 133
     - 34
   * - Dead gates reused, old gates left without loads
     - 29, 17
     - 4, 24
   * - Nets given a new function
     - 0
     - 2 (118 register inputs each)
   * - Cells to a faster threshold voltage
     - 64
     - 615
   * - Worst setup slack, slow corner, after extraction
     - 21.5 ps
     - 0.7 ps
   * - Routing violations
     - 0
     - 0

The base had 34.1 ps of setup slack at the same corner. ECO 2's thin margin is
on the scheduler queue's pop, behind the arbiter's grant. These figures come
from the project's own extraction, on a base that was still being closed.

Sign-off's checks of the frozen parts, equivalence, structure and slack passed
for both revisions on that base.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off figure
     - ECO 1
     - ECO 2
   * - cells_added (at most 200)
     - 133
     - 167
   * - cells_moved (at most 400)
     - 0
     - 0
   * - cells_removed
     - 0
     - 0
   * - cells_resized
     - 24
     - 519
   * - nets_rerouted
     - 341
     - 469
   * - Setup slack, slow corner, functional mode
     - 34.8 ps
     - 16.2 ps
   * - Hold slack, fast corner
     - 5.3 ps
     - 5.3 ps

Pins, outline, clock tree and placement were unchanged in both. Both
revisions were then signed off whole on the base of run 09 (run 10 of the run
records): ECO 2 gives SIGNOFF PASS, and ECO 1 passes every check but the
record, whose row it lacked and has since been written.
