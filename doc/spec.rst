========================
velella-rp specification
========================

velella-rp is the reaction point of a dual-port 400 Gb/s RoCE NIC. It holds the
DCQCN rate state of the flows that are cached from host memory and tells the
transmit scheduler, for each send request, whether the flow may send the packet.
The block is one flat ASAP7 design, ``velella_rp``, at 900 MHz. It contains two
identical lanes, one per port, a configuration unit and a timebase, in about
50,000 standard cells and 20 SRAM macros. Cell counts are estimates until
synthesis.

What is seen at the ports and registers, including the context layout and the
bit-exact arithmetic, is specified in *velella-rp interface*. Figures that come
from runs are kept in the run records.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 56

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - Both lanes, configuration, the core side of the timebase
   * - ``tb_clk``
     - ``tb_clk``
     - 6.4 ns (156.25 MHz)
     - Timebase accumulator, asynchronous to ``clk``
   * - shift
     - ``clk``, ``tb_clk``
     - 10 ns (100 MHz)
     - Both domains, in mode ``shift`` only

The core clock is 1.5 times the minimum-frame rate of one 400 Gb/s port. An
84-byte minimum frame (64 bytes plus preamble and gap) arrives at 595.2 Mpps,
and 1.5 times this is 893 MHz, rounded up to 900 MHz. At 900 MHz a port at full
rate offers 0.661 send requests per cycle, and the lane must also take CNPs,
timer events, installs and replays.

The block has two modes, ``func`` and ``shift``, with one SDC each. In
``shift`` all flops are on scan chains and both clocks run at 100 MHz. Timing
is signed off at the slow corner (SS, 0.63 V, 100 C) and, for hold, also at the
fast corner.

Lane
====

Each lane serves one port and has its own scheduler, CNP and context-memory
ports. Lane 0 takes the west half of the die and lane 1 the east half.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``rp_req_queue``
     - Scheduler request queue and CNP queue, each with skid space so that
       ``ready`` is a register
   * - ``rp_arbiter``
     - Picks one event a cycle and applies the set hold, the bank-conflict
       check and the issue rules
   * - ``rp_miss_queue``
     - ``MQ_DEPTH`` entries, each holding a missed event and room for one
       128-bit fill context
   * - ``rp_tag_store``
     - Two ``fakeram7_256x34`` macros, two ways each
   * - ``rp_ctx_store``
     - Eight ``fakeram_256x64`` macros as four bank pairs, with one write
       buffer per bank pair
   * - ``rp_rate_pipe``
     - Operand register, rate cut, alpha average, increase steps, token
       refill and grant decision, W register
   * - ``rp_sweeper``
     - Issues alpha and increase timer events across the cache
   * - ``rp_cmu_if``
     - Ordered request queue for fetches and write-backs, fill register

Pipeline
--------

Cycle 0 is the cycle in which a send request is valid on its port. An
uncontended hit has its response valid on the port in cycle 9.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Cycle
     - Stage
     - Work
   * - 1
     - IN
     - Port register at the north edge (request queue head)
   * - 2
     - A
     - Arbitration, set hold, bank-conflict check, miss-queue and CMU-queue
       room check, tag macro address
   * - 3
     - T
     - Tag read, registered beside the tag macros
   * - 4
     - C
     - Tag compare and hit way, miss-queue lookup by flow, fetch of a miss,
       victim choice and tag write of an install, data macro address
   * - 5
     - X0
     - Data read, set and way compare against the W register and the bank
       pair's write buffer, bank-pair select and bypass, operand register
   * - 6
     - X1
     - Partial products and compression of the rate-cut and refill
       multiplies, alpha and increase terms, lane time sampled
   * - 7
     - X2
     - Final adds of both multiplies (the rate cut's last stage), refill,
       grant decision
   * - 8
     - W
     - New context written to its bank pair or write buffer, response leaves
       the rate pipeline, status counters
   * - 9
     - OUT
     - Response register at the north edge

An event at X0 in cycle n is at W in cycle n+3. The same-location loop is
therefore X0, X1 and X2, and a second event on one context can enter X0 three
cycles after the first, when it takes the first event's result from the W
register.

Set hold and bypass
-------------------

The arbiter holds an event whose set was issued one or two cycles earlier. This
applies to flow events (set = flow bits 7:0), timer events and installs alike,
so two events that meet on one context, or an install and an event on its set,
are always at least three cycles apart. A held candidate is skipped and the
round robin moves to the next one.

X0 compares the cache location (set and way), not the flow, with two sources:

- the W register, which holds the event three cycles ahead, and
- the bank pair's write buffer, which holds a write that lost its bank to a
  read and has not yet retired.

When both match, the W register is the newer write and is taken. These are the
only bypass sources. An event issued four or more cycles after a write to its
location either reads the written word from the macro or takes it from the
write buffer, which cannot retire while reads of its bank pair go on.

Bank pairs and write buffers
----------------------------

Each bank pair is two ``fakeram_256x64`` macros that share an address, one for
context bits 63:0 and one for bits 127:64, and has one port. Reads at C have
priority, and each bank pair has a one-entry write buffer. A write at W is
placed as follows:

- with no read on the bank pair and the buffer empty, it goes to the bank pair,
- with a read on the bank pair, it goes to the buffer,
- with no read on the bank pair and the buffer full, the buffer retires to the
  bank pair and the new write takes its place in the buffer.

A full buffer with no write arriving retires in the first cycle without a read
to its bank pair. The new write must not go straight to the bank pair past a
full buffer, because a later read of that context would then take the older
entry from the buffer, and the entry would later overwrite the bank.

A candidate whose read would find its bank pair's buffer full while another
write to that bank pair arrives is held, because neither write could then be
placed. The arbiter predicts the buffer two cycles ahead for this, counting
each event at T and C as a read and each event at X1, X2 and W as a write.

The base arbiter stalls while its chosen candidate waits on such a bank
conflict, and nothing else issues in that cycle. The second engineering change
alters only this rule.

Arbiter
-------

Candidates are taken in this order of priority:

1. miss-queue replays, oldest first,
2. installs (fills waiting in the miss queue), oldest first,
3. a round robin of the scheduler request, the CNP and the timer event.

A timer event that has waited 64 cycles wins the round robin. Two room rules
keep the queues from overflowing:

- A new event issues only while the miss-queue occupancy plus the port events
  in T and C is below ``MQ_DEPTH``, so that it has an entry if it misses.
- A new event or an install issues only while the CMU request queue has room
  for every request that events past A can still queue, and one more. Those
  are a fetch for each port event in T or C and a write-back for each install
  in T, C or X0. An install and a miss in another set can queue a write-back
  and a fetch in the same cycle, so counting fetches alone loses a request.

The tag macros have one port, so nothing issues in the cycle in which an
install is at C and writes its tag.

A scheduler request and a CNP for one flow offered in the same cycle are
ordered by the round robin. Events of one flow complete in the order in which
they were issued.

Context cache
=============

Each lane caches 1,024 contexts in 256 sets of four ways. The flow number is
split into set (bits 7:0) and tag (bits 23:8).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Store
     - Organisation
   * - Tags
     - Tag macro 0 holds ways 0 and 1, macro 1 holds ways 2 and 3, both
       addressed by set. A 34-bit word holds way A in bits 16:0 and way B in
       bits 33:17, each as {valid, tag[15:0]} with valid in the top bit.
   * - Contexts
     - Bank pair b holds the sets whose bits 1:0 equal b, at word address
       {set[7:2], way[1:0]}. Macro 2b holds context bits 63:0 and macro 2b+1
       holds bits 127:64.

The 128-bit context layout is given in *velella-rp interface*, section Context
layout. It accounts for all 128 bits, keeps the token credit in bits and the byte
counter in bytes so that no unit drops a fraction that accumulates, and keeps
the refill time in microseconds over 20 bits (1.05 s).

Misses, fills and installs
==========================

The lane keeps at most one fetch outstanding per flow. A fetch counts as
outstanding from the miss that sent it until its install has written the tag.

Miss
   At C, an event whose flow has any entry in the miss queue joins the queue
   behind those entries, even on a hit, and sends no fetch. Otherwise a miss
   allocates an entry and queues one fetch. The entry is reserved before the
   fetch is sent, so a fill can always be accepted.

Fill
   A fill is written, in the cycle in which it arrives, into the entry that sent
   its fetch, found by flow. That entry is an install candidate from the next
   cycle. Fills may return in any order.

Install
   The install picks a victim way at C. Any invalid way is taken first.
   Otherwise a pseudo-random way (from an LFSR) is taken among the ways that
   have no event in X0 to W, no write-buffer entry and no flow with entries,
   waiting or replaying, in the miss queue. If no way is eligible the install
   is cancelled at C and retried later. It cannot starve, because the replays
   that block it go first. The install writes the new tag at C and reads the
   victim context from the bank pair without bypass, which the exclusion of
   ways with writes in flight makes current. If the victim way was valid the
   context is queued as a write-back at X0. The fill context is written
   unchanged at W.

Replay
   The flow's queued events then replay in order. Each replay hits at C and
   leaves the miss queue there. A flow with entries in the miss queue cannot be
   chosen as a victim, so a replay never misses.

The pseudo-random way comes from an 8-bit LFSR (x^8 + x^6 + x^5 + x^4 + 1),
which is set to 1 by the core reset and then steps in every core cycle. Its two
low bits give a start way, and the victim is the first eligible way counting up
from the start way, with way 0 following way 3. The LFSR is of maximal length,
so in any 255 consecutive cycles it passes once through each nonzero state, and
the start way is way 0 in 63 of them and each of ways 1, 2 and 3 in 64. In a
full set whose four ways are all eligible the start way is the victim. Installs
at C a fixed number of cycles apart, where that number has no factor 3, 5 or
17, therefore meet every state once in any 255 successive installs, and each
way is the victim 63 or 64 times. This is what the victim choice guarantees,
and the testbench run ``+test=miss`` checks it in both lanes. Other timings
have no such bound. Installs into one set a multiple of 255 cycles apart meet
the same start way, and with all ways eligible they evict the same way each
time.

Timer events address a set and way, not a flow. On an invalid way they are
dropped at C.

The CMU request queue is one ordered FIFO of fetches and write-backs. A
write-back is queued at X0 of its install. An event of the victim flow is held
by the set hold until three cycles after the install, so its miss at C comes
two cycles after the write-back was queued, and the context memory unit, which
handles requests in order, returns the written-back context.

Responses leave at W and are registered at OUT. A request that misses is
answered after its replay, so responses of different flows can leave out of
order. Responses of one flow leave in request order.

This replay and ordering protocol is the main hazard of the block. It is
model-checked in two models, one of the link messages and one of the lane
pipeline cycle by cycle, described with their sizes, results and omissions in
*Protocol models*. The models fixed the room rule of the CMU request queue, the
order in the write buffer, the cycle in which a fill becomes an install
candidate and the victim read given above. Each counterexample of the models is
a directed case of the testbench run ``+test=model_cases``.

In the pipeline as specified, three rules never decide the outcome: the victim
exclusion of flows with queued events, an event joining the miss queue on a
hit, and the write-back queued at X0 rather than at W. Replays go ahead of
installs and new events, and the set hold keeps other events of the set out
while a flow replays, so an install or a new event of the set reaches C only
after the last replay has left the miss queue. The rules are kept, because an
arbiter change such as the second engineering change could let an install or
an event pass a replay, and the link model fails without the first two.

Rate arithmetic
===============

The lane applies DCQCN to each context. The exact formulas are in *velella-rp
interface*, section Rate arithmetic. In outline:

- Every request, CNP and timer event first refills the token credit at the old
  current rate for the microseconds since the last refill, bounded by the
  bucket.
- A request is granted when the credit covers the packet, which is then
  debited. Granted bytes step the byte stage once the byte threshold is
  reached.
- A CNP sets the target rate to the current rate, cuts the current rate by a
  factor of (1 - alpha/2) and moves alpha to (1 - g)·alpha + g, with the gain
  g = 2^-k.
- A timer event decays alpha unless a CNP arrived since the last one, and every
  (``INCREASE_DIVIDE`` + 1)-th timer event steps the timer stage.
- A stage step applies fast recovery, additive increase or hyper increase, with
  both rates clamped at the line rate.

The rate cut is a 19 by 16 bit multiply, because rc(131072 - alpha) equals
rc·2^17 - rc·alpha. The refill is a 19 by 20 bit multiply of the current rate
(Mb/s, which is bits per microsecond) by the elapsed microseconds. Both are
split over X1 and X2. The first engineering change makes the cut round to
nearest, which adds 65536 before the final shift in X2. The third keeps the
target rate at a CNP while the timer stage is 0.

Sweeper
=======

The sweeper issues one timer event every ``TIMER_INTERVAL`` cycles, and a value
of 0 stops it. It makes each timer event ``TIMER_INTERVAL`` cycles after the one
before, or as the one before issues if that is later. It visits each of the 1,024 contexts of its lane once per sweep,
in an order in which consecutive timer events go to different bank pairs (for
example set 0 way 0, set 1 way 0, set 2 way 0, set 3 way 0, set 0 way 1, and so
on). At the reset interval of 48 cycles a sweep takes 49,152 cycles (54.6 us).
The sweeper's refills also bound the elapsed time of each resident context to
one sweep while it runs.

Configuration
=============

The configuration unit, ``rp_cfg``, sits at the east edge. It parses packets
from the 64-bit management stream, holds the parameter registers and the status
counters, and answers on ``cfg_out``. The packet format and register map are
given in *velella-rp interface*, section Configuration.

Each lane keeps a registered copy of the parameters. Pipeline registers carry
the parameters to both lanes and carry lane 1's CNPs from the west edge across
the die, so no configuration or CNP wire spans the die in one cycle. A write
reaches both lanes' copies before its response leaves.

Timebase
========

The timebase, ``rp_timebase``, runs on ``tb_clk``. A phase accumulator adds 4
each cycle modulo 625, which gives 156.25 ``tb_clk`` cycles per microsecond.
Each wrap flips a toggle flop. The toggle crosses to ``clk`` through a two-flop
synchronizer in ``rp_time``, and each observed change advances the core's
20-bit microsecond count by one. A pipeline register copies the count to each
lane. A single toggle bit is crossed, so the crossing cannot sample a mix of
old and new bits, and the count can only step forward by one.

Lane time steps at the fourth rising edge of ``clk`` after the ``tb_clk`` edge
that flips the toggle, or at the fifth when the synchronizer's first flop misses
the change at the first edge. The synchronizer takes two edges, the count one
and the lane copy one. A toggle change during a core reset is not counted, so
the count leaves reset at 0 and first steps at the next change.

Resets
======

``rst_n`` (core) and ``tb_rst_n`` (timebase) are active low and asynchronous at
the port. Each passes through a three-flop synchronizer, ``rp_reset_sync``, in
its own domain and is then used synchronously, on assertion and on release,
because the ASAP7 scan flops have no asynchronous reset. Stage 2 gives
``rst_early`` and stage 3 gives ``rst_logic``.

Every ready output is cleared by ``rst_early`` and can be set only when
``rst_early`` and ``rst_logic`` are both released. A ready output therefore falls one edge before the logic
behind it enters reset and rises only after it has left reset, so no port
accepts a transfer while the logic behind it is in reset. In ``scan_mode`` the
synchronizers are bypassed and reset comes straight from the port.

A core reset alone clears the queues, the pipeline, the miss queue, the CMU
queue, the counters and the parameters, and clears the core's microsecond count
to 0. A 256-cycle sweep then writes all tag words invalid, with all ready
outputs low. Cached contexts that were not written back are lost. The
neighbours on ``rst_n`` act with the block:

- the context memory unit drops all requests that it accepted before the
  reset, so it sends no fill for those fetches and does not store those
  write-backs,
- the scheduler abandons its outstanding tags, and
- the management sender abandons a partial packet and restarts at a packet
  boundary.

Because the count restarts at 0 while the contexts in host memory keep their
old refill times, the first event of each context after a core reset gets an
arbitrary elapsed time, and the bucket bounds its credit.

A timebase reset alone clears the accumulator and the toggle. Clearing the
toggle can flip it once, so lane time advances by at most one microsecond when
the reset is asserted, then stands still while it is held, and resumes when it
is released. Lane time does not move back. Refills during the reset see no
elapsed time.

The reset behaviour at each port is listed in *velella-rp interface*, section
Resets.

Test
====

All flops are scan flops. There are 16 chains, stitched after placement by
location. Chains 0 to 14 are on ``clk`` and balanced in length, about 890
flops each at ``MQ_DEPTH`` = 16. Chain 15 holds the ``tb_clk`` domain, 14
flops, because chains that do not mix clocks cannot be balanced across
two domains of such different size. No chain ends on the first stage of a
synchronizer. Chains 0 to 7 enter and leave on the west edge and chains 8 to
15 on the east edge, next to the timebase.

Clock gates are the kit's ICG cell behind ``rp_clock_gate``, with the test
enable on ``scan_en``, so that gated flops shift. ``scan_mode`` bypasses
the reset synchronizers. ``scan_out`` is tied low in the RTL and is driven by
the chains once they are stitched.

Floorplan
=========

The die is a rectangle near 3:2, wider than tall. It is sized for 46% starting
utilization, defined as the standard-cell area of the netlist at floorplan
(scan flops included) plus the macro area, over the core area. The outline is
frozen at RTL freeze from the netlist's cell area.

Bands and macros
----------------

Lane 0 takes the west half and lane 1 the east half, mirrored about the
vertical centre line. Each lane has three bands.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Band
     - Contents
   * - North
     - ``sch`` port registers within 20 um of the north edge, request queues,
       arbiter, sweeper, the two tag macros of the lane
   * - Middle
     - The eight data macros as four columns, each column one bank pair of two
       macros stacked 2.16 um apart (86.16 um)
   * - South
     - Operand select, rate pipeline, W stage, miss queue, CMU interface

The four columns of a lane form two facing pairs. Each pair has a channel of
about 20 um between its columns that holds the pair's write buffers, read
select and write-data multiplexers. Macros are placed R0 or MY only, so that
their M4 pins face their channel. The south band lies below the channel mouths.
The response returns north through the gap between the lane's two column
pairs. The two tag macros sit against the north edge above the inner columns,
one on each side of that gap, with their pins facing it. Along a row, the gap
between two macros or between a macro and the core edge is either covered by
the keep-outs or at least 14 um plus the keep-outs, because a shorter row
segment gets no well tap. Macros never abut, because the router's spacing
rule for wide metal applies between their obstructions and to the pins next
to a shared edge. The inner columns of the two lanes therefore stand 0.24 um
apart at the centre line, and the two macros of a column one grid step of
2.16 um apart, which keeps their pins on the M4 tracks.

The configuration unit and the timebase sit at the east edge and the CNP port
registers at the west edge.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Ports
     - Pins
   * - North
     - ``sch0_*``, ``sch1_*`` (82 each), ``clk`` and ``rst_n`` at the centre
     - 166
   * - South
     - ``cmu0_*``, ``cmu1_*`` (309 each)
     - 618
   * - West
     - ``cnp0_*``, ``cnp1_*`` (26 each), ``scan_in[7:0]``,
       ``scan_out[7:0]``, ``scan_en``, ``scan_mode``
     - 70
   * - East
     - ``cfg_in_*``, ``cfg_out_*`` (67 each), ``tb_clk``, ``tb_rst_n``,
       ``scan_in[15:8]``, ``scan_out[15:8]``
     - 152

Each lane's ``sch`` and ``cmu`` pins lie over that lane's half. Pins on the
north and south edges are on M5, and pins on the east and west edges on M4.
The south edge is the densest. A lane's 309 ``cmu`` pins take 119 um of its
131 um at a pitch of 0.384 um (eight M5 tracks).

Clock and power
---------------

The clock enters at the north centre, is buffered to the die centre and is
balanced from there to both lanes. Macro clock pins join the register tree, not
a separate macro tree. ``tb_clk`` enters at the east edge and has its own small
tree.

The supply grid uses the M1 and M2 rails, M5 and M6 straps that also cross the
macros, and M7 straps that carry the block's supply pins and feed the IR
analysis. Signal routing uses M1 to M7. SLVT cells are at most 28% of cells and
LVT is unrestricted.

Sizes and margins
=================

Macro area and outline
----------------------

A ``fakeram_256x64`` is 16.72 by 42.0 um (702.24 um2) and a
``fakeram7_256x34`` is 8.93 by 42.0 um (375.06 um2). Sixteen data macros and
four tag macros take 11,235.8 + 1,500.2 = 12,736 um2.

At 46% utilization the core area is (S + 12,736 um2) / 0.46 for a standard-cell
area S. The plan's core of about 262 by 175 um (45,850 um2) corresponds to
S = 8,350 um2, or 0.17 um2 per cell at 50,000 cells. The synthesized netlists
so far have about 8,380 um2 of cells with scan flops, which gives a core of
262.3 by 175.0 um (see the run records).

A lane's half is 131 um wide. Its four columns take 4 x 16.72 = 66.9 um and its
two channels 40 um, which leaves 24 um for the gap between the column pairs
and the margins. The middle band is 86.16 um tall. The north band is the 42 um
height of a tag macro plus its keep-out and a few microns of rows, about 47 um,
which leaves about 41 um for the south band.

Scheduler port budget
---------------------

The scheduler's grant loop takes 722 ps of input and output delay, so 1,111 -
722 = 389 ps of the cycle remain inside the block, and 356 ps after the 33 ps
of setup uncertainty. Port budgets count from the mean clock arrival at the
block's registers, which is how the sign-off measures them. A port register
whose clock arrives later than the mean loses that difference on its output
paths, and one whose clock arrives earlier loses it on its input paths.

The output path (register, route, port buffer) is the longer one. The
slow-corner RVT library, with a minimum-size register, a BUFx2 port buffer,
a 4 fF load and the route taken as 0.173 fF/um of lumped capacitance, gives
these estimates:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Register to port buffer
     - Output path
     - Margin of the 356 ps
   * - 0 um
     - 108 ps
     - 248 ps
   * - 20 um
     - 151 ps
     - 205 ps
   * - 100 um
     - 270 ps
     - 86 ps
   * - 200 um
     - 411 ps
     - -55 ps

The ``sch`` registers are therefore placed within 20 um of the north edge. The
port path then uses well under half of the in-block budget, and the remaining
205 ps cover the route's resistance, the 5% derates and the offset of the
register's clock arrival from the mean.

The block's answer itself does not cross the die in this budget, because the
request is registered at IN and the response at OUT, both at the north edge.

Clock insertion delay of the scheduler ports
--------------------------------------------

The clock insertion delay from the ``clk`` pin to the clock pins of the
``sch`` port registers must be at most 250 ps at the slow corner, and each of
their arrivals must lie within 56 ps (5% of the period) of the mean register
arrival. The scheduler's clock must arrive at the block's mean register
arrival, so the integrator matches the scheduler's clock latency to this
insertion delay. The project's own clock report gives the insertion delay of
the ``sch`` registers at the slow and fast corners after the clock tree is
built, and fails when either bound is missed. The figures are in the run
records.

Throughput
----------

Over randomly spread resident flows the bank pairs limit the issue rate. Each
event reads its bank pair at C and writes it at W four cycles later, and the
banks of successive events are independent and uniform over four.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Arrangement
     - Events per cycle
   * - No write buffers, stall on each read-write collision
     - 0.800
   * - Write buffers
     - 0.963
   * - Write buffers and set hold
     - 0.954
   * - Required
     - 0.8

Without write buffers a read is stalled whenever the write arriving in its
cycle is to its bank pair. With an issue rate x that happens with probability
x/4, so x = 1 - x/4 and x = 0.8, with no margin. With the write buffers a stall
needs a full buffer, a write arriving to that bank pair and a read to it in one
cycle. Counting the buffer states and the writes in flight cycle by cycle gives
0.963. The set hold adds a stall when a set repeats within two issues (about 1
in 128 over 256 sets), which gives 0.954.

A single flow is limited by the same-location loop to one event per three
cycles. With events issued in cycles 3k, its reads at C fall in cycles 3k+2 and
its writes at W in cycles 3k+6, that is 2 and 0 modulo 3, so they do not meet
on the bank pair. Each timer event on the flow's set takes one of the flow's
three-cycle slots, and there are four per sweep. At a sweep of P cycles the
rate is 1000/3 - 4000/P events per kilocycle, which is 333.25 at the reset
interval (P = 49,152) against the required 333.

The miss-queue depth does not change these figures, because hits do not use the
miss queue.

Response latency
----------------

An uncontended hit is answered in 9 cycles (IN in cycle 1 to OUT in cycle 9),
two cycles inside the 11 that the requirements allow. The two spare cycles are
held for wire transport if a pipeline register has to be added on the path
from W to OUT or from IN to A.

Cell count and miss-queue depth
-------------------------------

The plan estimated about 50,000 cells. Each miss-queue entry holds an event and
a 128-bit fill context, so the miss queue is the largest single consumer of
cells. ``MQ_DEPTH`` (legal 8 to 32) is chosen from the cell count of trial
synthesis at each depth, recorded in the run record *Cell count by miss-queue
depth*. An entry costs about 611 cells in each lane. The depth nearest the
planned size is 16, which lies 2,535 cells below it, against 2,547 above it at
depth 20.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``MQ_DEPTH``
     - Cells
     - Registers
   * - 8
     - 38,742
     - 10,178
   * - 12
     - 43,250
     - 11,734
   * - 16 (chosen)
     - 47,465
     - 13,324
   * - 20
     - 52,547
     - 14,944
   * - 32
     - 68,088
     - 19,998

RTL freeze
----------

The RTL is frozen at commit 0a597c9 (the files under rtl/ and the file list
of design.json). At freeze the block synthesizes to 47,465 cells with 13,324
registers at ``MQ_DEPTH`` 16. The outline that 46% starting utilization gives is
a core of 262.44 by 174.96 um (aspect 1.500) inside a die of 266.76 by
179.28 um. The measured utilization is 45.99% at floorplan and 48.2% after
routing, by the sign-off's count of cells, taps and macros over the core.
After freeze an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

Engineering changes
===================

After netlist freeze three changes arrive as ECOs on the routed database.
Macros, pins and the clock tree stay frozen, and each ECO adds at most 200
cells and moves at most 400. New flops join existing clock leaves and scan
chains.

1. Rate-cut rounding. The cut rounds to nearest instead of truncating (see
   *velella-rp interface*, section Rate arithmetic). The change lands on the
   rate cut's last multiply stage in X2, the lane's tightest path.
2. CNP precedence. A CNP waiting in a lane's arbiter goes ahead of a scheduler
   request that is stalled on a bank conflict.
3. Target rate at a CNP. At a CNP the target rate takes the current rate only
   if the timer stage is not 0, that is, if a timer step has raised the rate
   since the last cut. Otherwise the target rate keeps its value, so repeated
   CNPs with no timer step between them recover toward the rate before the
   first cut (see *velella-rp interface*, section Rate arithmetic). The
   change comes after the base layers of the mask revision are fixed, so it
   is made in metal only on the spare level (section Spare cells).

The base layout keeps at least 60 ps of setup slack at the slow corner on the
rate cut's last stage and on the arbiter's grant, and keeps the placement
density near both low enough to add 200 cells without moving more than 400.
The rounding adds a row of half adders, estimated at about 47 ps in RVT, which
fits in the 60 ps reserve. The slack reached is in the run records.

1 GHz speed grade
=================

The grade ``velella_rp_1g`` is ECO 2, with the first two engineering changes,
laid out anew for a core clock of 1 GHz. It drops into the place of
ECO 2: the function, the cycles of every port, the outline, the signal and
supply pins, the corners and every other target stay as above, and only the
period of ``clk`` changes. The 900 MHz revisions stay as released.

The grade keeps ECO 2's function, as released in release 1.3, and does not
carry the third engineering change. ECO 3, made in metal on the mask
revision, and the grade therefore differ in the target rate at a CNP that
finds the timer stage at 0 (see
*velella-rp interface*, section Rate arithmetic). The third change can reach
the grade only as a new layout of it.

Clocks and budgets
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Period
     - Note
   * - ``clk``
     - 1.0 ns
     - core clock of the grade
   * - ``tb_clk``
     - 6.4 ns
     - unchanged
   * - shift
     - 10 ns
     - unchanged

The uncertainty (33 ps setup, 8 ps hold), the 5% derates and the corners are
those of the 900 MHz revisions. The one-cycle bounds on the timebase toggle,
the core reset and the scan outputs follow the period.

The neighbours' delays are not known to shrink, so the port budgets stay at
722, 445, 555 and 500 ps and the block absorbs the whole speed-up:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Interface
     - External delay
     - Left in the block
     - After uncertainty
   * - ``sch``
     - 722 ps
     - 278 ps
     - 245 ps
   * - ``cnp``
     - 445 ps
     - 555 ps
     - 522 ps
   * - ``cmu``
     - 555 ps
     - 445 ps
     - 412 ps
   * - ``cfg``
     - 500 ps
     - 500 ps
     - 467 ps

The arrivals of the ``sch`` port registers must lie within 50 ps (5% of the
period) of the mean register arrival, and their insertion delay stays at
most 250 ps at the slow corner. With the base's tree of 8 levels the mean
arrival came near 280 ps, which left a window of about 20 ps, so the grade's
tree aims at an edge of 65 ps in place of 55 ps and takes 7 levels, with its
mean near 270 ps and a window of about 30 ps. The buffers that clock these
registers a level ahead are tuned as on the base, each to bring its registers
35 ps ahead of the mean.

The grade's layout differs from the released one in a few settings, each
derived in the run records:

* the clock tree aims at an edge of 65 ps at the register clock pins;
* the SRAM clock buffers are fed a level above the nearest leaf, so the SRAMs
  are clocked about a buffer ahead of the registers that drive them, against
  the 50 ps hold of their inputs;
* hold is repaired on global routes only, to 8 ps;
* a request-queue or response register that placement leaves deeper than
  16 um from the north edge is pulled up to that depth once the tree is
  built, within the 20 um of section Scheduler port budget.

The macro powers of the IR analysis scale with the clock to 2.23 mW for each
256x64 macro and 1.34 mW for each 256x34 macro.

What stays equal
----------------

* Outline, signal pins and their order equal those of ECO 2's routed layout.
  The sign-off holds them by its frozen check against that layout.
* The M7 straps, which are the block's supply pins, keep ECO 2's offset of
  4.128 um from the core edge, pitch of 10.8 um and width of 0.544 um. The
  frozen check does not cover supply pins, so the project's own check
  compares the VDD and VSS pin shapes with ECO 2's routed layout.
* The cycles of every port and of the context memory unit. The testbench of
  the released revisions is used as it is, at the grade's clock.

Macros, the lower grid, placement and the clock tree may differ, because the
grade is a new layout from synthesis and not an engineering change.

RTL of the grade
----------------

An RTL change of the grade is a restructuring inside a stage, made only where
a report shows a path that no layout measure closes. The grade has one. The
request and CNP queues load their head and skid entries whenever those are
not needed, and not only on a push, so ``in_valid`` reaches only the count
and ``in_ready``. In the trial layout of ECO 2's RTL at 1 GHz, the 72 late
endpoints were all paths from ``sch*_req_valid`` into the request queues,
the worst 25.7 ps short, most of them through the valid's fan-out into the
enables of the 48-bit head and skid entries. The queues behave exactly as
before at their ports. The 900 MHz revisions keep their RTL.

Spare cells
===========

The mask revision, ``velella_rp_spare``, is ECO 2's routed database with a
pool of spare cells placed in its fill. Chip integration takes this level to
masks. Its function, pins, outline and supply grid equal ECO 2's, and every
cell of ECO 2 keeps its place, because only fill gives way to the spares. A
change that comes once the base layers are fixed is made in metal only, by
connecting spares. The third engineering change, ``velella_rp_eco3``, is made
in this way on the spare level's routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 24 40 18

   * - Level
     - Starts from
     - Held equal to its start
     - Cells added, moved
   * - ``velella_rp_spare``
     - ECO 2's routed database
     - Placement, pins, pin order, outline, and the clock tree with the spare
       flops excepted
     - at most 200, 400
   * - ``velella_rp_eco3``
     - the spare level's routed database
     - Base layers, pins, pin order, outline, clock tree
     - 0, 0

Groups
------

The pool has 18 groups of ten cells, 180 cells in all. Every spare is LVT, so
that a path built from spares does not rely on a threshold swap, which a
metal-only change cannot make. A group contains the following cells:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Cell
     - Count
     - Use
   * - ``TIELOx1``
     - 1
     - Drives every gate input of the group and the flop's D
   * - ``INVx2``
     - 1
     - Inverter, or a repeater on a long wire
   * - ``BUFx4``
     - 1
     - Buffer on a long wire
   * - ``NAND2x1``
     - 2
     - NAND, or an inverter with both inputs joined
   * - ``NOR2x1``
     - 2
     - NOR, or an inverter with both inputs joined
   * - ``AO22x1``
     - 1
     - AND with the B pair left on the tie net, OR with the two pins of each
       pair joined, or AND-OR
   * - ``XOR2x1``
     - 1
     - XOR
   * - ``SDFHx1``
     - 1
     - Scan flop on an existing clock leaf and scan chain

A spare of group NN is named ``spare_gNN_`` followed by its role (for example
``spare_g01_ao22`` or ``spare_g01_nand2_0``), and the group's tie net is
``spare_gNN_tie``.

Places
------

Each lane has nine groups. They stand densest at X2, where the first and third
changes land, at the arbiter, where the second lands, and at the operand
select, where the wires around the bank pairs set timing.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Anchor
     - Groups per lane
     - Centre taken from
   * - X2 stage
     - 3
     - The cells that the third change's gate patch connects to
   * - Operand select
     - 2
     - The X1 operand registers
   * - Arbiter
     - 2
     - The arbiter's registers
   * - Request queue
     - 1
     - The scheduler request queue's registers
   * - Miss queue
     - 1
     - The miss queue's registers

The core is divided into tiles of 8 um. Each group takes the tile nearest to
its anchor, counted in tiles, that meets all of these rules:

- its fill adds up to at least three group widths, and one run of fill is at
  least two flop widths long,
- it lies outside the top tenth of tiles by routed use of M2 to M4, measured
  on ECO 2's routed layout, and
- at least one tile lies between it and every other group.

Of two tiles equally near, the one with more fill is taken. Each cell of the
group then takes the nearest run of fill to the centre of the tile's fill. The
congested tiles are left out because a change in metal only needs free tracks
at the spares that it uses.

Ties and the spare flop
-----------------------

In each group the tie cell drives every gate input and the flop's D, and the
gate outputs are left unconnected. No input floats, and an unused gate never
switches.

The spare flop is a scan flop on ``clk`` like every other. It is clocked from
the leaf of the nearest flop on ``clk`` and joins a scan chain of ``clk``
behind the nearest register of that chain, as the engineering-change stage
places every new flop (*velella-rp engineering changes*, section New flops).
The 18 chains are chosen together, by a least-cost assignment of flops to
chains: each ``clk`` chain must end within one flop of the others, and the sum
of the distances from each flop to the nearest register of its chain is the
least that allows it. Hold buffers are added at the scan links that have less
than 10 ps of hold by the global route's estimate, twice the margin of an
ordinary change, because the chip's flat timing reads hold inside the block a
few ps worse. The ``clk`` chains then hold 18 flops more than ECO 2's, 888 or
889 each, and chain 15 is unchanged. Test patterns for the mask revision are
made from its chain list, not from ECO 2's.

Each spare flop adds a sink to an existing leaf, so the spare level's frozen
clock tree excepts the spare flops by name. A spare flop keeps its leaf and
chain when a later change uses it, and that change then needs no change to the
clock tree.

Using a spare
-------------

A change in metal only moves a spare's inputs from the tie net to the change's
nets and gives its output loads. No cell is added, moved, removed or resized,
and the fill stays as it is. The group nearest to the cells that a function
connects to, with the gates in stock, is used. Each gate serves the uses
listed in section Groups.

Timing is met by the choice of group, the spare buffers and inverters and the
routing alone, since no cell can be sized, swapped to another threshold
voltage or added. Every target of this specification applies to both levels
at 900 MHz, at SS and FF, in both modes, as it does to ECO 2.

Footprint
---------

The pool and the third change together are one engineering change, counted
from ECO 2's routed layout against the 200 cells added and 400 moved of
section Engineering changes. The pool adds 180 cells, tie cells included, and
moves none, which leaves 20 cells for the hold buffers at the spare flops' scan
links, of which 8 are used (run 28). The third change adds and moves nothing. The spare level's sign-off
holds its goals at 200 added and 400 moved from ECO 2, and that of ECO 3 at 0
added and 0 moved from the spare level.

Third engineering change in metal
---------------------------------

In the RTL the third change qualifies the CNP's term of the target's load
(``rt_loads`` in X2) with a four-bit OR of the context's timer stage and adds no
flop. The timer stage saturates at 15 and never wraps to 0, and a byte step
raises only the byte stage, so the OR is 0 only when no timer step has come
since the last CNP.

The gate patch is found on ECO 2's netlist. In each lane the decode of a CNP
keeps its other readers, and its reader in the target's load moves to a new
net::

    CNP AND NOT (timer stage = 0)

In ECO 2's cells this is an AND4 of the timer stage's inverted register outputs
and a NOR2 of the AND4 with the inverted decode, so the patch has two gates a
lane, four in all, and rewires two pins. On the pool each lane uses four spares
of one X2 group, eight in all:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Spares
     - Function
   * - Two ``NAND2x1`` and a ``NOR2x1``
     - Timer stage = 0, from the inverted register outputs
   * - ``NOR2x1``
     - CNP and timer stage not 0, from timer stage = 0 and the inverted
       decode, which drives the rewired pin

The nets of the used spares and of the rewired pins are routed again.

Compact derivative
==================

The compact derivative, ``velella_rp_compact``, carries ECO 3's function on a
new layout for the smaller slot of the NIC's cost-down chip. Its RTL and
testbench are those of ECO 3, the frozen RTL with the patches of all three
engineering changes, synthesized and laid out anew, so its cells, macro places,
clock tree and scan chains are its own. The slot takes a die of at most
40,200 um2, near 3:2, with every interface on the same edge as in the released
levels.
The released levels stay as they are, and the derivative keeps its settings,
constraints and sign-off configuration in files of its own.

The rest of this specification applies to the derivative unchanged: clocks and
modes, port names and budgets, corners, uncertainty and derates, the macro
powers and the 3% IR limit on each rail, routing on M1 to M7 and the SLVT
share. Its locked limits are those of the base with the slot's die area as a
goal in place of the released die area. The figures of this section are from
the final layout of run 23, the derivative's layout with its spare pool, unless
another run is named.

Outline
-------

The die is fixed at the goal on the site and row grids, and the starting
utilization follows from the netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Figure
     - Derivative
     - Released levels
   * - Core
     - 239.652 by 160.380 um (4,438 sites, 594 rows)
     - 262.44 by 174.96 um
   * - Die
     - 243.972 by 164.700 um
     - 266.76 by 179.28 um
   * - Die area
     - 40,182 um2
     - 47,825 um2
   * - Core aspect
     - 1.494
     - 1.500
   * - Starting utilization
     - at most 55.5%, 54.98% in run 23
     - 46%

The starting utilization is defined as in section Floorplan. For this level it
must not exceed 55.5%, which replaces the 46% of the released levels, and the
derivative's floorplan check fails a layout above it. The released levels and
their floorplan check keep 46%. The outline is not sized from the netlist,
because a few tens of um2 more standard-cell area would then push the die over
the goal. The ceiling is derived in section Sizes and margins of the
derivative.

Floorplan of the derivative
---------------------------

Lane 0 takes the west half and lane 1 the east half, mirrored about the
vertical centre line, as in the released levels. Their arrangement does not fit
this core. With the tags as a fifth macro column a lane's half is too narrow
for the channels, and with the tags in the north band the south band is too
short for the rate pipeline. The floorplan is therefore derived again from the
data flow.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Band
     - Height
     - Contents
   * - North
     - 33.18 um
     - ``sch`` port registers within 20 um of the north edge, request queues,
       arbiter, sweeper
   * - Middle
     - 86.16 um
     - Four data columns of each lane, both lanes' tag columns and the
       channels between them
   * - South
     - 41.04 um
     - Operand select, rate pipeline, W stage, miss queue, CMU interface

From the west edge, lane 0 has data column 0 against the core edge, the outer
data channel, data columns 1 and 2 back to back, the inner data channel, data
column 3, and the tag column back to back with column 3. Each data channel
holds the write buffers, read select and write-data multiplexers of the two
columns that face it. The tag column is two tag macros stacked as a bank pair
is. Lane 1 is the mirror image, so the two tag columns face each other across
one centre channel that serves both lanes' tag pins. The parameter and time
copies of each lane are held in a region in its inner data channel, halfway up
the middle band, because the pair gap that holds them in the released levels is
closed here.

The tags stand in the middle band because a tag read at T is compared at C, and
the compare gives the address of the data macros, so the tags belong beside the
data columns. Back to back with the inner data columns, the tag columns need no
channel of their own inside a lane and share one across the centre line. The
south band then keeps the height that it has in the released levels, where the
operand select, the rate pipeline and the W stage stand.

The other arrangement that fits keeps the tags in the north band and moves each
lane's miss queue into the north band over the lane's outer half, which leaves
a south band of 25.92 um. Both were placed and globally routed in run 22, before
either was routed in detail. With the tags in the north band the worst setup
slack at placement was -73.3 ps against -31.7 ps, at lane 1's request queue and
``sch1_rsp_flow`` outputs, and every band was busier in the trial global route.
The centre arrangement was therefore kept, and the north-band arrangement was
not routed.

Macros are placed R0 or MY with their pins toward their channel and never abut.
Along a row every gap between macros, or between a macro and the core edge, is
either inside the keep-outs or wide enough for a tapped row. Columns that stand
back to back are at least two steps of the 0.108 um grid (0.216 um) apart. The
macro widths are not whole steps, so the layout has 0.236 um between them, and
0.250 um between lane 1's tag column and its column 3. The macros stand as
follows, in um from the core's west edge, with the lower macro of every column
at 41.04 um and the upper one at 85.20 um from the core's south edge. Runs 22
and 23 place them alike.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Column
     - Lane 0
     - Orientation
     - Lane 1
     - Orientation
   * - Data column 0
     - 0.000
     - MY
     - 222.912
     - R0
   * - Data column 1
     - 33.912
     - R0
     - 189.000
     - MY
   * - Data column 2
     - 50.868
     - MY
     - 172.044
     - R0
   * - Data column 3
     - 85.752
     - R0
     - 137.268
     - MY
   * - Tags
     - 102.708
     - MY
     - 128.088
     - R0

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Gap
     - Lane 0
     - Lane 1
   * - Outer data channel
     - 17.192 um
     - 17.192 um
   * - Data columns 1 and 2
     - 0.236 um
     - 0.236 um
   * - Inner data channel
     - 18.164 um
     - 18.056 um
   * - Data column 3 and tags
     - 0.236 um
     - 0.250 um
   * - Centre channel, shared
     - 16.450 um
     - 16.450 um

Lane 1's column 0 ends 0.020 um inside the core's east edge, within its
keep-out. The channels differ between the lanes because the columns are moved
clear of the M7 straps (section Clock and supply grid of the derivative).

Pins of the derivative
----------------------

Every pin stays on the edge and layer of section Pins, each lane's ``sch`` and
``cmu`` pins over its half, in the order of the mask revision along every edge.
The sign-off configuration holds that order against the spare level's routed
layout. The north, west and east edges keep the pitches of the released levels.
The south edge is too short for its pitch of eight M5 tracks, so the ``cmu``
pins take six tracks (0.288 um). The floorplan check fails a layout in which
two south pins stand closer than 0.288 um, and the closest south pins of run
23 are 0.288 um apart.

The pin stage counts a pitch in whole M5 tracks of 0.048 um with a small
tolerance, because 0.288 / 0.048 falls just under six in floating point. A
plain floor put the south pins of run 22 at five tracks (0.240 um). The
positions of the pins are given in *velella-rp integration notes*, section
Compact derivative.

Clock and supply grid of the derivative
---------------------------------------

The clock enters at the north centre and is built as in the released levels,
but the back-to-back columns leave the tree no room for buffers down the middle
of a lane. The tree therefore takes 8 levels and 33,461 um of wire, where the
base's takes 7 and 27,136 um, and every register is clocked about 18 ps later
(249.1 to 271.4 ps by the tree builder, against 231.0 to 253.8 ps).

The ``sch`` port registers keep the bounds of section Clock insertion delay of
the scheduler ports at the slow corner: an insertion delay of at most 250 ps,
and an arrival within 55.6 ps (5% of the period) of the mean arrival of all
registers. With the mean near 280 ps the two bounds leave a window of about
25 ps, and the registers' own spread is 15 to 24 ps. Their clock buffers
(twins) are therefore sized by load and then tuned on placement estimates to
bring their registers ahead of the mean, and each may be fed from up to three
levels above its leaf. Feeding a twin higher loads the upper tree and moves the
mean later, which narrows the window. The grade's band, which pulls
request-queue and response registers toward the north edge after the tree is
built, is not used, because the registers that it moved came late again.

Every twin is a BUFx4 or stronger. A weaker buffer (BUFx2) may only be a lead
buffer between a twin and its feed, with the twin as its one load. Weak twins
fed from high up can meet the arrival target with a slow edge at their
registers, and the placement estimate does not show it. In the first layout
of run 23, BUFx2 and BUFx3 twins drove up to 40 registers each. Their edge was
estimated at 14 to 35 ps but came to 84.7 ps at the slow corner after
extraction, and sign-off failed the clock slew at 90 ``sch`` port registers
(74.0 ps at the typical corner against 60 ps). A level may also bound the
twins' edge at their registers by the estimate, and the derivative bounds it
at 55 ps. Where no choice keeps within the bound, the choice with the fastest
edge is taken.

With strong twins the offset from the mean moves about 6 ps later between the
placement estimate and extraction, against 3 ps on the grade. The twins' own
loads on the upper levels also move the mean, so the derivative tunes them in
three passes, each aimed 38 ps ahead of the mean that the pass before left. In
run 28 one pass aimed 46 ps ahead left the ``sch`` port registers at 216.4 to
245.9 ps, and three passes at 38 ps left them at 218.2 to 231.3 ps, 45.7 ps
ahead of the mean, by the flow's extraction.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Own clock report, extracted, run 30
     - Slow corner
     - Fast corner
     - Bound
   * - ``sch`` port registers, earliest
     - 218.2 ps
     - 134.2 ps
     - 
   * - ``sch`` port registers, latest
     - 231.3 ps
     - 144.0 ps
     - 250 ps at the slow corner
   * - Mean arrival of all 13,350 registers
     - 263.9 ps
     - 166.2 ps
     - 
   * - Largest ``sch`` offset from the mean
     - 45.7 ps
     - 32.0 ps
     - 55.6 ps

The report passes with 18.7 ps to spare on the insertion delay and 9.9 ps on
the offset from the mean. A change to the derivative's netlist, placement or
tree must still be judged again by the own clock report, because the window
is about 40 ps wide. The worst register clock edge of the layout is 41.0 ps at
the typical corner in sign-off. The sign-off figures of the derivative are given in *velella-rp
integration notes*, section Compact derivative.

As on the 1 GHz grade, each SRAM's clock buffer is fed a level above the
nearest leaf, and hold is repaired on global routes only, to 8 ps.

The supply grid has the layers, widths, pitches and roles of the released
levels. The M7 straps, which carry the block's supply pins, are laid out for
the new die at an offset of 3.696 um from the core's west edge to the first VSS
strap.

A strap that straddles the edge of a macro's grid gets via arrays from both
grids, closer together than the V6 spacing rule allows, so no strap may lie
across such an edge. With columns back to back, no offset clears every edge.
The offset is therefore taken from the two columns at the core edges, which
cannot move, and the macro stage moves every other column outward from the
centre line by 0.108 um grid steps until its grid edges are clear. This moves
lane 0's column 2 four steps west and lane 1's five steps east, and column 1
of each lane follows.

Spare cells of the derivative
-----------------------------

The derivative goes to masks as a layout of its own, so it carries the mask
revision's pool: 18 groups of ten LVT cells with the make-up, names and ties of
section Spare cells. Its spares are placed by a stage of its own flow after
detailed placement and before the clock tree, so each spare flop is an ordinary
sink of the tree and member of a chain, and no clock-tree exception names it.
The rules of section Places apply to the derivative's own layout, with these
differences:

- the spares take free sites instead of fill, and the derivative's cells may be
  legalized around them,
- each X2 group takes the usable tile nearest to any cell that writes ``rt`` in
  X2, that is, any cell on a path from the X2 target register or from the
  ``rt`` or timer stage field of the X2 context to the ``rt`` field of the W
  register, because those cells can stand on both sides of a bank pair and
  their centre can fall on the macros,
- the congested tiles are the top tenth by routing use of M2 to M4 in the trial
  global route of the placed layout.

A spare flop's clock pin is on the root net ``clk``, and the tree builds it
into a leaf with the registers around it. The nearest register's clock net is
not used, because it can come from a clock gate. The flop takes the scan enable
of the nearest register of its chain, and the chains are assigned as in
section Ties and the spare flop. The spare flops' scan links keep the mask
revision's hold margin of 10 ps after extraction, while the rest of the
derivative is repaired to 8 ps. The route stage mends them to 12 ps by the
global route's estimate, because links mended to 10 ps there read 9.2 ps after
extraction. The spare-cell check holds each spare within 6 um of its group's
planned centre, with none in use.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Anchor, run 23
     - Lane 0 groups
     - Lane 1 groups
     - Distance of the group
   * - Cells that write ``rt`` in X2
     - 00, 01, 02
     - 09, 10, 11
     - 3.4 to 10.9 um from the nearest writer
   * - Operand select
     - 03, 04
     - 12, 13
     - 15.7 to 25.7 um from the centre
   * - Arbiter
     - 05, 06
     - 14, 15
     - 6.0 to 11.8 um from the centre
   * - Request queue
     - 07
     - 16
     - 14.7 and 8.4 um from the centre
   * - Miss queue
     - 08
     - 17
     - 29.3 and 2.2 um from the centre

In run 23 the chosen tiles have a routing use of 0.32 to 0.76 in the trial
global route, at or under the bound of 0.76 that leaves out the top tenth. The
180 spares were placed with no cell of the layout moved, the farthest 2.21 um
from its group's planned centre. The spare flops joined ``clk`` chains of 888
or 889 flops. The route stage added 4 hold buffers on their links, and the
worst link reads 15.7 ps after extraction. The spare-cell check finds 180 of
180 spares unused, within 6 um of their centres.

Sizes and margins of the derivative
-----------------------------------

The macro area (12,736 um2), the scheduler port budget, the throughput and the
response latency are those of section Sizes and margins, because the macros,
RTL, clocks and port budgets are unchanged.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The core is 4,438 sites of 0.054 um by 594 rows of 0.27 um, 38,435 um2. The die
adds 2.16 um on every side, 40,182 um2, 18 um2 below the goal. For a
standard-cell area S at floorplan the starting utilization is
(S + 12,736 um2) / 38,435 um2.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist
     - S
     - Utilization
   * - Smallest so far (run 01)
     - 8,368 um2
     - 54.91%
   * - ECO 3's RTL (runs 22 and 23)
     - 8,396.8 um2
     - 54.98%
   * - Largest so far (run 17, the 1 GHz grade's trial)
     - 8,441 um2
     - 55.10%
   * - Ceiling
     - 8,596 um2
     - 55.5%

The ceiling admits the largest S that synthesis has given and about twice the
spread seen so far (73 um2) above it, so an ordinary synthesis run passes and
a netlist that has grown past that fails. Run 23's netlist stands 199 um2
under it. After layout the same measure, with the clock tree, repair buffers
and spares and without taps, fill and decaps, gives 57.31% in run 23 (9,292.3
um2 of cells).

An outline sized at 55% from S follows the netlist. The largest core that fits
the goal on 594 rows is 239.76 um wide, so such an outline fits only while S
stays below 8,413 um2. At S = 8,441 um2 the core would need 38,504 um2, that is
240.084 um (4,446 sites) on 594 rows, and the die would be 244.404 by
164.700 um, 40,253 um2, over the goal.

Width of a lane
~~~~~~~~~~~~~~~

A lane's half of the core is 119.826 um. A data column is 16.72 um wide and a
tag column 8.93 um. Every macro pin face needs a channel that holds a tapped
row of 14 um with the 1.08 um keep-outs on both sides, 16.16 um, to which the
macro stage adds two grid steps (16.376 um). In the arrangement of the released
levels the inner columns stand 0.24 um apart at the centre line, half of which
(0.12 um) falls to each lane.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Tags
     - Width of a lane
     - Fits
   * - Fifth column, narrowest channels
     - 0.12 + 4 x 16.72 + 8.93 + 0.24 + 3 x 16.16 = 124.65 um
     - no
   * - Fifth column, 20 um data channels
     - 0.12 + 4 x 16.72 + 8.93 + 0.24 + 2 x 20 + 16.16 = 132.33 um
     - no
   * - Back to back at the centre
     - 4 x 16.72 + 8.93 + 2 x 0.216 + 16.376 / 2 = 84.43 um, and 35.40 um
       for the two data channels
     - yes

At the centre the two data channels of a lane share 35.40 um, 17.70 um each
before the columns are moved clear of the straps. The layout has 17.192 um
outside and 18.164 um (lane 0) or 18.056 um (lane 1) inside.

Band heights
~~~~~~~~~~~~

The core is 160.38 um tall. A column of two 42 um macros one row-grid step
(2.16 um) apart is 86.16 um tall. A north band that holds the tags needs the
42 um of a tag macro, its 0.54 um keep-out and a few rows, about 47 um as in
the released levels, which leaves 160.38 - 86.16 - 47 = 27 um for the south band
against 41 um in the released levels. With the tags in the middle band, the
south band keeps 41.04 um and the north band takes the remaining 33.18 um, more
than the 20 um in which the ``sch`` registers must stand.

South edge
~~~~~~~~~~

The pins of a lane are spread between 4.32 um from the die corner and 4.32 um
from the centre line, a stretch of 113.35 um. A lane's 309 ``cmu`` pins span
308 pitches, 118.27 um at eight tracks (0.384 um), which does not fit, and
88.70 um at six tracks (0.288 um).

M7 strap offset
~~~~~~~~~~~~~~~

Straps of either net stand every 5.4 um and are 0.544 um wide. A strap is clear
of a macro grid edge when its centre lies more than 0.322 um (half its width
and 0.05 um) from that edge, and a macro's grid edges lie 0.54 um, half the
keep-out, outside the macro. The four grid edges of the two core-edge columns
leave three windows of offset, modulo 5.4 um, of which the widest runs from
2.894 to 4.538 um. The offset of 3.696 um is the step of the supply grid stage
nearest the middle of that window.

Spare pool
~~~~~~~~~~

A group takes 4.536 um of one row (1.22 um2), so the 18 groups take 22.0 um2,
0.06% of the core.
