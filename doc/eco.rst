==============================
velella-rp engineering changes
==============================

Three functional changes are made after netlist freeze, each as an ECO on a
routed database. ECO 1 rounds the rate cut to nearest. ECO 2 carries ECO 1 and
lets a waiting CNP go ahead of a scheduler request that is held on a bank
conflict. ECO 3 carries both and keeps the target rate at a CNP unless a timer
step has raised the rate since the last cut. It is made in metal only, on the
mask revision's spare cells (*velella-rp specification*, section Spare cells).
Each change is a patch in ``eco/``
that make applies to a copy of ``rtl/`` and ``tb/`` under ``build/eco1``,
``build/eco2`` or ``build/eco3``. The layout changes of ECO 1 and ECO 2 are made
by ``flow/eco.tcl`` on the routed database before them, which also places the
spare pool, and that of ECO 3 by ``flow/eco_metal.tcl``. The limits, the frozen
parts of the layout and the budget of 200 added and 400 moved cells are those
of *velella-rp specification*, section Engineering changes.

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
   * - Spare level
     - those of ECO 2 (the function is ECO 2's)
     - the routed database of ECO 2
     - ``signoff/velella_rp_spare.toml``
   * - ECO 3
     - those of ECO 2, ``eco3_target``, ``eco3_bench``
     - the spare level's routed database, in metal only
     - ``signoff/velella_rp_eco3.toml``

The configurations of ECO 1 and ECO 2 hold the layout to the base's routed
database, so the cell counts of ECO 2 include those of ECO 1. The spare level
is held to ECO 2's routed database and ECO 3 to the spare level's, so the pool
and the third change are counted together from ECO 2 as one change.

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
     - all 11 pass
     - fails on the base RTL: the cut of 100 Mb/s at alpha 512 is 99
   * - ECO 2
     - all 11 pass
     - fails on the RTL of ECO 1, in both lanes

Both revisions ran on the testbench that the base passes, with the victim
check of the miss run, the 1 ps time precision, the timebase reset check and
the reference model's bound of 16,384 states of a flow.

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
of the start moves. The wires of every changed net are removed, and the global
route is updated. Late paths of the change then take faster threshold voltages
(see Timing repair below). Fill, detailed routing and extraction follow as in
the base flow.

New flops
---------

A new flop is clocked from the leaf of the nearest flop whose clock comes from
the same port or clock gate, and it takes that flop's scan enable. In the scan
chains it goes behind the register of the shortest chain of its clock within
40 um, and where that register ends its chain, the new flop goes ahead of it
instead. Every chain therefore still ends on a register that reset clears, so
``scan_out`` is known after reset, and the ``clk`` chains stay within a flop of
each other. A patch that adds many flops at once names each flop's chain, and
the flop then goes behind the nearest register of that chain. The spare pool
does so (run 20): taken one by one under the 40 um rule, its 18 flops left the
chains 888 to 890 flops long, and taken one by one into a shortest chain
anywhere, three of them went to lane 1's chains, up to 227 um from their
neighbours, and 14 pins broke the slew limit. The chain list is rewritten with the layout, and the scan shift
simulation reads it.

Hold is then mended where the change can make it short: at the data and scan
inputs of new flops, at the scan input behind each of them, and at the
endpoints of hold paths through the changed nets. An endpoint under 5 ps of
hold slack at the fast corner, in either mode, by the global route's estimate,
gets a ``BUFx2`` (RVT) at its input, placed in fill like the added cells, and
the check is repeated for up to six rounds. The 5 ps lie below the start's own
worst hold slack (+8.0 ps), so a change that adds no flop and no short path
gets no buffer. The spare pool asks for 10 ps at its flops' links instead,
because a flat timing run at the chip reads hold inside a block a few ps worse
than the block alone, and with 5 ps the mask revision kept only +3.8 ps at
sign-off on such a link (run 20). The hold buffers count as added cells.

Neither revision adds a flop, so the rule was tried on the base of run 09 with
a test patch of 17 flops, one fed from the last register of each chain and one
more in a clock-gated domain. Five of them went ahead of the last register of
their chain, the gated ones joined the leaves of their own clock gates, and the
scan shift simulation passed on all 16 chains with every chain end unchanged.
Under the earlier rule a flop went behind the last register of its chain and
its output was left open, and the same simulation failed on those chains.

``make eco-scan-case`` repeats the test on the current base, and ``make
signoff`` runs it. It writes the
patch from the base's routed database and chain list and lays it out under
``build/checks/eco_scan_case``. It fails when the stage's final hold slack is
negative, when a new flop is not listed once on a leaf of the base, when the
``clk`` chains differ by more than one flop, when a chain end changed, when the
scan shift fails or when a control output is unknown after reset. The results
of runs 14 and 16 are below, against run 13, whose stage repaired no hold and
chose the chain of the nearest flop. Up to run 15 the stage's final figure read
the extracted parasitics for the scenes of mode ``func`` alone, so the hold
slack of runs 13 and 14 is that of mode ``func``. From run 16 it covers both
modes, with ``scan_en`` left free in mode ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Test change of 17 flops
     - Run 13
     - Run 14
     - Run 16
   * - Hold buffers added
     - 0
     - 3
     - 3
   * - Worst hold slack, the stage's extracted timing
     - -18.7 ps (``func``)
     - +8.0 ps (``func``)
     - +8.8 ps (both modes)
   * - Flops on ``clk`` chains
     - 887 to 891
     - 888 to 889
     - 888 to 889
   * - Chains whose last register changed
     - 0
     - 0
     - 0
   * - Cells of the base moved
     - 0
     - 0
     - 0

In runs 14 and 16 every chain passed the scan shift, and the four-state run
found no unknown control output in 774 ``clk`` edges. In run 14 four flops went
ahead of the last register of their chain. ``make eco-scan-case-fails`` shows that the checks
fail on the base's chain list, which lacks all 17 flops, on a list with the
last two registers of every chain swapped, on a netlist that clocks one new
flop from a net of its own, on a list with two registers moved from chain 0 to
chain 1 (886 to 890 flops) and on a log whose final hold slack is -18.7 ps.

The new stage gave both revisions byte for byte the same DEF as before
(SHA-256 ``a6af3465`` for ECO 1 and ``03ea110f`` for ECO 2), since neither adds
a flop and no endpoint of either change is under 5 ps of hold. Run 15 built them
again from a clean checkout with this stage and signed both off under the
release bars, with every figure equal to run 13's. Run 16 laid both out again
on its new base, whose flow times mode ``shift`` with ``scan_en`` free, and
neither got a hold buffer.

Timing repair
-------------

The start is timed by the global route's estimate before it is edited. Its
worst setup slack at the slow corner, plus 10 ps, is the target for the paths
of the change. The 10 ps cover the estimate, which read the rerouted nets of
ECO 1 up to 7 ps faster than extraction did. A path of the change passes an
added cell, a net that an added cell reads, or a rewired pin. It is late when
it ends under the target, or under its endpoint's slack in the start where that
is lower.

Late paths are mended by threshold voltage alone (RVT to LVT, LVT to SLVT).
The faster twin has the cell's footprint and pins, so no cell or wire moves for
timing. In each round every added cell on a late path is swapped first, because
it counts as added and not as resized. A late path without such a cell has the
one cell of the start swapped that most late paths share. Registers, clock
gates and cells within 10 ps of a hold limit keep their threshold voltage.
Where an endpoint stays late once no cell of its worst path is left, its other
paths of the change that end under the target are made faster as well, because
extraction can reorder paths that the estimate puts a few ps apart. Paths that
the change does not pass are left alone. The earlier rule swapped the cells of
paths anywhere in the die that the estimate put under 10 ps, the base's own
paths included.

Threshold voltage ran out on the grant path of ECO 2 in lane 0, whose cells were
all SLVT already. A path that is still late then has cells on it take the next
larger drive of the same function (AO331x1 to AO331x2, BUFx2 to BUFx3). The
added cells are tried first, then the cells of the start. A larger cell keeps
its origin and covers the fill on its right, so no cell of the start moves. Only
an added cell may grow to the left instead. A cell without that much fill beside
it keeps its size. Registers, clock gates and cells within 10 ps of a hold limit
are not sized. A larger drive is kept only where its endpoint gets faster and the
worst path of the design does not get slower, because its input load slows the
driver ahead of it. The nets of every resized cell are routed again. The log
gives the sizing in one line::

   eco: 0 added cells and 9 cells of the start took a larger drive in 15 tries,
   59 more had no fill beside them, 9 fill cells made room (2 BUFx2 to BUFx3,
   1 OR3x1 to OR3x2, 1 AND3x1 to AND3x2, 1 INVx5 to INVx6, 2 AND2x2 to AND2x4,
   2 INVx1 to INVx2)

Those are the figures of ECO 2 on the ECO 1 of run 11, with cell names
shortened here. The two added cells of the worst path that have a larger twin
(AO331x1 and INVx1) had no fill beside them. The slack below is the flow's own,
after extraction at the slow corner for setup and the fast one for hold.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - ECO 1
     - ECO 2 before sizing
     - ECO 2 with sizing
   * - ``u_lane0.u_sch_queue.count[1]`` setup (ps)
     - not a path of the change
     - -2.9
     - +33.1
   * - ``u_lane0.u_sch_queue.in_ready`` setup (ps)
     - not a path of the change
     - +1.7
     - +38.9
   * - Worst setup (ps)
     - +29.0
     - -2.9
     - +29.0
   * - Worst hold (ps)
     - +8.0
     - +8.0
     - +8.0
   * - Cells of the start upsized
     - 0
     - 0
     - 9

ECO 1 has no late path left after its threshold swaps, so sizing leaves it as
it was. In the flow's own timing the worst setup path of ECO 2 is then that of
ECO 1 in lane 1 (``u_lane1.u_rate_pipe.w_context[3]``). Sign-off's frozen
and slack checks passed on the sized ECO 2 of run 12, with setup at +46.3 ps
and hold at +7.7 ps over every mode and corner, and no cell of the base moved.

The log gives the footprint of each run in two lines, such as those of ECO 2
in the trial below::

   eco: 34 cells added (34 gates of the change, 0 flops in existing clock leaves
   and scan chains), 0 moved, 0 removed, 238 resized (88 RVT to SLVT, 55 RVT to
   LVT, 95 LVT to SLVT) on paths through the change under the target
   eco: 13 added cells took a faster threshold voltage, 39 fill cells made room,
   24 old cells left without loads

Footprint
---------

The layout counts are the log's, against the database that each revision
starts from, in the last development build of run 28.

.. list-table::
   :header-rows: 1
   :widths: 30 42 14 14

   * - Class
     - Reason
     - ECO 1
     - ECO 2
   * - Cells added, gates
     - logic of the change, less dead gates reused (34 and 0)
     - 136
     - 18
   * - Cells added, flops
     - registers of the change
     - 0
     - 0
   * - Cells moved
     - none, because the start is locked
     - 0
     - 0
   * - Cells resized, threshold voltage
     - late paths of the change
     - 27
     - 5
   * - Cells resized, drive
     - late paths of the change whose cells were all SLVT
     - 0
     - 0
   * - Added cells at a faster threshold voltage
     - the same, counted as added
     - 53
     - 8
   * - Fill cells removed
     - room for the added and the larger cells
     - 143
     - 20
   * - Old gates left without loads
     - logic that the change replaced
     - 40
     - 42

Sign-off's frozen and slack checks hold both revisions to the base, so the
counts of ECO 2 include those of ECO 1: 154 cells added and none moved, against
200 and 400. By the flow's extraction ECO 1 keeps +28.6 ps of setup and +9.2 ps
of hold, and ECO 2 +23.8 ps and +9.2 ps.

Pins, outline, clock tree and placement are unchanged, and the router left no
violation.

Setup of ECO 2
--------------

The precedence term changes the condition of the scheduler request, which the
arbiter keeps as a net of its own (``sch_ok``) and the layout keeps as it is
connected. The search gives the readers of each lane's ``sch_ok`` a new net,
built from the old one and the term: 6 gates in lane 0 and 12 in lane 1, and no
gate level in front of the registers behind the grant. The term's path, from
the decode of the CNP's bank conflict through the new ``sch_ok`` and the round
robin to the grant, costs those registers about 100 to 115 ps in lane 0 and 60
to 85 ps in lane 1. The worst paths by the project's own extraction at the slow
corner, in the last development build of run 28, were:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Registers behind the grant
     - Base, lane 0
     - ECO 2, lane 0
     - Base, lane 1
     - ECO 2, lane 1
   * - Arbiter slot
     - 187.0 ps
     - 83.1 ps
     - 179.1 ps
     - 93.2 ps
   * - CNP queue
     - 137.0 ps
     - 23.8 ps
     - 158.6 ps
     - 75.9 ps
   * - Miss queue
     - 143.0 ps
     - 39.1 ps
     - 157.4 ps
     - 97.0 ps
   * - Scheduler queue
     - 37.9 ps
     - 39.4 ps
     - 53.9 ps
     - 33.1 ps

The revision's worst setup path is lane 0's, into the CNP queue (+23.8 ps). The
scheduler queue's worst paths start at its ports and do not pass the grant.

Target rate at a CNP (ECO 3)
============================

At a CNP the target rate takes the current rate only if the context's timer
stage is not 0, that is, if a timer step has raised the rate since the last cut.
Otherwise it keeps its value, so that repeated CNPs with no timer step between
them recover toward the rate before the first cut. The rule is given bit exact
in *velella-rp interface*, section Rate arithmetic. In the RTL the CNP's write
of ``rt`` in X2 is qualified by a four-bit OR of the context's timer stage, so
no flop is added. The 1 GHz grade keeps ECO 2's function.

The change arrives after the mask revision's base layers are fixed, so it is
made in metal only, from the spare cells of the spare level
(*velella-rp specification*, section Spare cells). No cell is added, moved,
removed or resized, and the fill stays as it is.

Verification of ECO 3
---------------------

``eco3_bench`` sets the reference model's CNP to the new rule and adds the run
``+test=target``, which checks the whole written-back context in both lanes
after each of these cases: two CNPs with no timer step between them, back to
back and apart, a CNP at timer stage 0 (rc 1000, rt 1200, where the target
stays 1200), a CNP after a byte step alone, CNPs at timer stages 1, 2, 4, 8
and 15, CNPs after timer steps, the stage saturated at 15 included, and a
stream of CNPs with timer events issued three cycles before and after them,
so that the same-flow bypass carries the context in both orders. The rate run
of ECO 1 checks the target after six cuts with no timer step, which is now 40
where it was 30.

``make eco3-bench`` runs all 12 bench runs, which pass, and then the target run
on ECO 2's RTL, which fails in both lanes (``two CNPs back to back without a
timer step: target rate at the CNP is 60000, expected 80000``). CI runs it. On
the RTL with the bench patches, coverage is 99.9% of lines and 98.9% of
branches, and 29 of 30 mutants and 19 of 20 in control logic are caught, the
same two survivors as ECO 2's (runs 20 and 21). No mutant of the draw lands in the
changed lines, so 13 mutants were made there by hand (each stage bit held at 0,
the test inverted, the condition held at 0 and at 1, among others), and the
target run catches all of them.

Gate patch
----------

The search of section Layout change runs on ECO 2's routed netlist with
composition allowed (``--compose``, used for ECO 3 only). A changed net may
then take a new net for only those of its readers that lead to changed
registers alone, and that net's function may be built from its old one and one
or two nets of either netlist. In each lane the decode of a CNP feeds the
target's load ``rt_loads`` and the selects of the other fields. Its reader in
``rt_loads`` moves to a new net, and its other readers keep the old one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Gate, each lane
     - Function
     - Reads
   * - Timer stage is 0
     - AND4
     - the inverted outputs of the four ``tstage`` bits of ``x2_context``
   * - A CNP, and a timer step since the cut
     - NOR2
     - the AND4, the inverted decode of a CNP

That is 4 gates and 2 rewired pins for both lanes, and the patched netlist is
proved equal to ECO 3's RTL. On ECO 2's routed layout the 2 rewired pins reach
38 registers, the 19 ``rt`` bits of each lane's W register, whose worst slack
was +134.6 ps of setup at the slow corner and +29.8 ps of hold at the fast
corner (run 28). Those figures set where the spare groups of X2 stand: 60 ps
or more of setup leave room for a few gates and some tens of um of wire, so the
groups go to the nearest uncongested tiles of the cells that the patch connects
to, and hold needs no buffer.

Mapping onto spares
-------------------

``scripts/spare_map.py`` writes each new net of the patch as one expression of
old nets and builds it from the pool's types. The NOR2 stays a NOR2, and stage
0 becomes two NAND2 and a NOR2. The four gates of a lane go to the group that
has them in stock and lies nearest, on average, to the six cells that they
connect to.

.. list-table::
   :header-rows: 1
   :widths: 14 18 40 28

   * - Lane
     - Group
     - Spares used
     - Mean distance to the connected cells
   * - 0
     - ``spare_g00``
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - 21.9 um
   * - 1
     - ``spare_g09``
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``
     - 41.2 um

``flow/eco_metal.tcl`` moves the spares' inputs from their tie nets to the
patch's nets, gives their outputs new nets, moves the two readers to the last
NOR2s, takes out the wires of every net whose pins changed and routes them
again: 22 nets, with the tie nets that lost loads. The log's footprint is 8
spares used, 0 cells added, 0 moved, 0 removed and 0 resized, and the detailed
route ends with no violation. The layout's netlist is proved equal to ECO 3's
RTL (``build/eco3/metal_proved``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - The 38 registers behind the change, run 28
     - Spare level
     - ECO 3, global route
     - ECO 3, extracted
   * - Worst setup slack, slow corner
     - +134.6 ps
     - +122.3 ps
     - +135.2 ps
   * - Worst hold slack, fast corner
     - +29.8 ps
     - +30.5 ps
     - +29.8 ps

The change's paths start at the ``tstage`` registers and pass four spares and
their wires, and the design's worst setup path is not one of the change's
(+24.4 ps by the flow's extraction, as on the spare level). No spare buffer or inverter was needed
for timing.

The compact derivative has ECO 3 in its RTL and a spare pool of its own, with
none of its spares in use (*velella-rp specification*, section Spare cells of
the derivative). A later change in metal only on the derivative takes its
spares from that pool and not from the mask revision's. In the final layout
of run 23, which passes sign-off from the development build, its X2 groups
stand 3.4 to 10.9 um from the nearest cell that writes ``rt`` in X2, and the
spare flops' scan links have at least 15.7 ps of hold slack after extraction.
The clean ``make signoff`` of run 25 rebuilt that layout byte for byte and
gave SIGNOFF PASS.
