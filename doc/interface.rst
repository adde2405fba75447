====================
velella-rp interface
====================

The block ``velella_rp`` serves two ports of the NIC through two lanes, N = 0
and 1. Each lane answers send requests from the transmit scheduler, takes CNPs
from the receive parser, and fetches and writes back flow contexts over a link
to the context memory unit (CMU). A management stream, shared by both lanes,
reads and writes the configuration.

Ports
=====

The top has one parameter, ``MQ_DEPTH`` (default 16, legal 8 to 32), the
number of miss-queue entries in each lane.

.. list-table::
   :header-rows: 1
   :widths: 8 26 7 7 52

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - North
     - ``clk``
     - in
     - 1
     - Core clock, 900 MHz
   * - North
     - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous
   * - North
     - ``schN_req_valid``
     - in
     - 1
     - Send request valid
   * - North
     - ``schN_req_ready``
     - out
     - 1
     - Send request accepted
   * - North
     - ``schN_req_flow``
     - in
     - 24
     - Flow (queue pair) number
   * - North
     - ``schN_req_bytes``
     - in
     - 14
     - Packet length in bytes
   * - North
     - ``schN_req_tag``
     - in
     - 8
     - Scheduler's tag, returned in the response
   * - North
     - ``schN_rsp_valid``
     - out
     - 1
     - Response valid, taken by the scheduler in the same cycle
   * - North
     - ``schN_rsp_flow``
     - out
     - 24
     - Flow of the request
   * - North
     - ``schN_rsp_tag``
     - out
     - 8
     - Tag of the request
   * - North
     - ``schN_rsp_grant``
     - out
     - 1
     - 1 when the flow may send the packet
   * - West
     - ``cnpN_valid``
     - in
     - 1
     - CNP valid
   * - West
     - ``cnpN_ready``
     - out
     - 1
     - CNP accepted
   * - West
     - ``cnpN_flow``
     - in
     - 24
     - Flow that the CNP names
   * - South
     - ``cmuN_req_valid``
     - out
     - 1
     - CMU request valid
   * - South
     - ``cmuN_req_ready``
     - in
     - 1
     - CMU request accepted
   * - South
     - ``cmuN_req_write``
     - out
     - 1
     - 1 for a write-back, 0 for a fetch
   * - South
     - ``cmuN_req_flow``
     - out
     - 24
     - Flow of the request
   * - South
     - ``cmuN_req_data``
     - out
     - 128
     - Context of a write-back, 0 for a fetch
   * - South
     - ``cmuN_fill_valid``
     - in
     - 1
     - Fill valid
   * - South
     - ``cmuN_fill_ready``
     - out
     - 1
     - Fill accepted
   * - South
     - ``cmuN_fill_flow``
     - in
     - 24
     - Flow of the fetched context
   * - South
     - ``cmuN_fill_data``
     - in
     - 128
     - Fetched context
   * - East
     - ``cfg_in_valid``
     - in
     - 1
     - Management word valid
   * - East
     - ``cfg_in_ready``
     - out
     - 1
     - Management word accepted
   * - East
     - ``cfg_in_last``
     - in
     - 1
     - Last word of a packet
   * - East
     - ``cfg_in_data``
     - in
     - 64
     - Packet word
   * - East
     - ``cfg_out_valid``
     - out
     - 1
     - Response word valid
   * - East
     - ``cfg_out_ready``
     - in
     - 1
     - Response word accepted
   * - East
     - ``cfg_out_last``
     - out
     - 1
     - Last word of a response packet
   * - East
     - ``cfg_out_data``
     - out
     - 64
     - Response word
   * - East
     - ``tb_clk``
     - in
     - 1
     - Timebase clock, 156.25 MHz, asynchronous to ``clk``
   * - East
     - ``tb_rst_n``
     - in
     - 1
     - Timebase reset, active low, asynchronous
   * - West
     - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - West
     - ``scan_mode``
     - in
     - 1
     - Test mode, resets taken straight from the port
   * - West, east
     - ``scan_in``
     - in
     - 16
     - Chain inputs, bits 7:0 west and 15:8 east
   * - West, east
     - ``scan_out``
     - out
     - 16
     - Chain outputs, bits 7:0 west and 15:8 east

On the north and south edges lane 0's ports lie on the west half and lane 1's
on the east half. Both CNP ports are on the west edge.

Handshakes
==========

A valid/ready interface transfers one item at a rising edge of ``clk`` at which
valid and ready are both high. Every output is driven straight from a register,
``scan_out`` aside, so no ready output depends on a valid input in the same
cycle.

- Once the block raises ``cmuN_req_valid`` or ``cfg_out_valid``, it holds the
  valid and its data unchanged until the transfer. A core reset is the only
  exception.
- The block makes no assumption about how a sender holds its valid. Only
  transfers count.
- ``schN_rsp_valid`` has no ready. The scheduler takes each response in the
  cycle in which it is valid.
- The block accepts all fills. ``cmuN_fill_ready`` is low only during a core
  reset and the tag sweep that follows it.
- ``schN_req_ready`` and ``cnpN_ready`` fall when their queues fill, which
  happens when the lane stalls on the miss queue, the CMU request queue or
  bank conflicts.
- A request with ``schN_req_bytes`` = 0 is granted and debits nothing.

The context memory unit handles requests in the order it accepts them, so a
fetch returns the context of the most recent write-back of that flow. It sends
exactly one fill for each fetch, in any order, with the flow of the fetch. A
fill for a flow with no fetch outstanding is outside the protocol.

The CMU keeps the contexts of the two lanes apart. The same flow number on both
lanes names two independent contexts.

Latencies
=========

Cycle 0 is the cycle in which an item is valid on its input port and is
accepted.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Latency
   * - Send request to response, hit without contention
     - 9 cycles (response valid in cycle 9)
   * - Send request to response, miss
     - after the fill, the install and the replay (no bound)
   * - CNP
     - no response
   * - Configuration request to response
     - not fixed, responses in request order
   * - Configuration write to use by the lanes
     - before the write's response header is first valid

Each lane gives at most one response per cycle. Responses of one flow leave in
request order. A request that misses is answered after its replay, so responses
of different flows can leave out of order.

Context layout
==============

A context is 128 bits, bit 0 the least significant. The same layout is used on
``cmuN_req_data`` and ``cmuN_fill_data``.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 18:0
     - ``rc``
     - Current rate, Mb/s
   * - 37:19
     - ``rt``
     - Target rate, Mb/s
   * - 53:38
     - ``alpha``
     - alpha as a fraction alpha/65536, saturating at 0xFFFF
   * - 77:54
     - ``credit``
     - Token credit, bits
   * - 97:78
     - ``last``
     - Time of the last refill, microseconds modulo 2^20
   * - 114:98
     - ``bytes``
     - Byte counter, bytes
   * - 118:115
     - ``tstage``
     - Timer stage count, saturating at 15
   * - 122:119
     - ``bstage``
     - Byte stage count, saturating at 15
   * - 126:123
     - ``phase``
     - Alpha timer phase
   * - 127
     - ``cnp_seen``
     - CNP seen since the last alpha timer event

A flow number maps to set = flow[7:0] and tag = flow[23:8] in the lane's
four-way cache.

Rate arithmetic
===============

The arithmetic below is bit exact. All values are unsigned. Intermediate results
are computed at full width, and only the stored fields have the widths of the
context layout. ``c`` is the context before the event, primed names are the
fields written back, ``p`` the lane's parameters, and t the lane's microsecond
count while the event is in stage X1. A field that a rule does not name keeps
its value.

Every request, CNP and timer event first refills the credit::

    elapsed  = (t - c.last) mod 2^20
    credit1  = min(p.bucket, c.credit + c.rc * elapsed)
    last'    = t
    credit'  = credit1                  (unless a grant debits it)

A send request of n bytes::

    grant    = (credit1 >= 8n)
    if grant:
        credit' = credit1 - 8n
        sum     = c.bytes + n                       (18 bits)
        if p.byte_threshold != 0 and sum >= p.byte_threshold:
            bytes'  = min(sum - p.byte_threshold, 131071)
            bstage' = sat15(c.bstage + 1)
            increase step with (c.tstage, bstage')
        else:
            bytes'  = min(sum, 131071)
    response: grant, flow, tag

A denied request changes only the refill.

A CNP, with k = p.alpha_shift::

    rt'      = c.rc
    rc'      = max(p.rate_min, floor(c.rc * (131072 - c.alpha) / 131072))
    alpha'   = min(65535, c.alpha - (c.alpha >> k) + (65536 >> k))
    tstage'  = 0,  bstage' = 0,  bytes' = 0,  phase' = 0,  cnp_seen' = 1
    no response

With the first engineering change the cut rounds to nearest::

    rc'      = max(p.rate_min, floor((c.rc * (131072 - c.alpha) + 65536) / 131072))

With the third engineering change the target rate takes the current rate only
when a timer step has raised the rate since the last cut, and otherwise keeps
its value::

    rt'      = (c.tstage != 0) ? c.rc : c.rt

The CNP's other fields are written as above. Only a timer step raises
``tstage``, and it saturates at 15, so once raised it stays above 0 until the
next CNP clears it. Repeated CNPs with no timer step between them therefore
recover toward the rate before the first cut. A flow with ``tstage`` = 0,
``rc`` = 1000 and ``rt`` = 1200 that takes a CNP keeps ``rt`` at 1200 under
this rule. Only ECO 3 applies it. The base, ECO 1, ECO 2, the spare level and
the 1 GHz grade keep rt' = c.rc and set ``rt`` to 1000 in that case.

A timer event on a valid way::

    alpha'    = c.cnp_seen ? c.alpha : c.alpha - (c.alpha >> k)
    cnp_seen' = 0
    if c.phase >= p.increase_divide:
        phase'  = 0
        tstage' = sat15(c.tstage + 1)
        increase step with (tstage', c.bstage)
    else:
        phase'  = c.phase + 1
    no response

The increase step with stage counts ts and bs, and F = p.recovery_stages::

    if max(ts, bs) < F:       rt2 = c.rt                   (fast recovery)
    elif min(ts, bs) >= F:    rt2 = c.rt + p.rate_hai      (hyper increase)
    else:                     rt2 = c.rt + p.rate_ai       (additive increase)
    rt'      = min(rt2, p.line_rate)
    rc'      = min(floor((rt' + c.rc) / 2), p.line_rate)

Here sat15(x) = min(x, 15). An install writes the fill context unchanged.

A context that stays outside the cache for longer than 2^20 us receives
(elapsed mod 2^20) microseconds of refill on its next event. The bucket bounds
its credit in all cases.

Configuration
=============

The management stream carries packets of 64-bit words, with ``cfg_in_last`` on
the last word of a packet. Responses leave on ``cfg_out`` in request order,
with ``cfg_out_last`` on the last word of each. ``cfg_in_ready`` falls while a
response cannot be queued.

.. list-table:: Request header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:56
     - Opcode, 0x01 write, 0x02 read
   * - 55:48
     - Sequence number, returned in the response
   * - 47:16
     - Zero, ignored
   * - 15:0
     - Register address

A write packet is the header and one data word, with last on the data word. A
read packet is the header alone, with last on it.

.. list-table:: Response header
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 63:56
     - Request opcode with bit 7 set (0x81, 0x82)
   * - 55:48
     - Sequence number of the request
   * - 47:40
     - Status, 0 ok, 1 unknown register or read-only, 2 malformed packet
   * - 39:16
     - Zero
   * - 15:0
     - Register address of the request

A write is answered by the header alone, with last. A read is answered by the
header and one data word, with last on the data word. The data word is 0 when
the status is not 0. A write to an unknown or read-only register changes
nothing and returns status 1.

A packet is malformed when it is a write whose header has last, a write of more
than two words, a read of more than one word, or has an unknown opcode. Its
words up to and including the one with last are discarded and nothing is
written. It is answered by one response header alone, with last, status 2, the
packet's opcode with bit 7 set, and its sequence number and register address.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 20 22 9 20 11

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x0000
     - ``ID``
     - 63:0
     - 0x0000_0000_5250_0001
     - RO
   * - 0x0010
     - ``ALPHA_SHIFT``
     - 3:0
     - 4
     - RW
   * - 0x0011
     - ``LINE_RATE``
     - 18:0
     - 400000
     - RW
   * - 0x0012
     - ``RATE_AI``
     - 18:0
     - 40
     - RW
   * - 0x0013
     - ``RATE_HAI``
     - 18:0
     - 400
     - RW
   * - 0x0014
     - ``RATE_MIN``
     - 18:0
     - 10
     - RW
   * - 0x0015
     - ``RECOVERY_STAGES``
     - 3:0
     - 5
     - RW
   * - 0x0016
     - ``BYTE_THRESHOLD``
     - 16:0
     - 65536
     - RW
   * - 0x0017
     - ``BUCKET``
     - 23:0
     - 1048576
     - RW
   * - 0x0018
     - ``TIMER_INTERVAL``
     - 15:0
     - 48
     - RW
   * - 0x0019
     - ``INCREASE_DIVIDE``
     - 3:0
     - 4
     - RW
   * - 0x0100 + 16L + i
     - Lane L counter i
     - 31:0
     - 0
     - RO, wraps

Unused bits read 0, and writes to them are ignored. Rates are in Mb/s, the
bucket in bits, the byte threshold in bytes and the timer interval in ``clk``
cycles. A ``TIMER_INTERVAL`` of 0 stops the sweeper, and a ``BYTE_THRESHOLD``
of 0 turns off the byte stage. A timer event made before the response of a
``TIMER_INTERVAL`` write may still issue after it.

.. list-table:: Lane counters
   :header-rows: 1
   :widths: 8 30 24 38

   * - i
     - Counts
     - When
     - In a read whose header is accepted
   * - 0
     - Send requests
     - at W
     - 2 or more cycles after W
   * - 1
     - Grants
     - at W
     - 2 or more cycles after W
   * - 2
     - CNPs
     - at W
     - 2 or more cycles after W
   * - 3
     - Timer events on valid ways
     - at W
     - 2 or more cycles after W
   * - 4
     - Fetches
     - when queued for the CMU
     - 2 or more cycles after queuing
   * - 5
     - Write-backs
     - when queued for the CMU
     - 2 or more cycles after queuing

A request is therefore counted in every read whose header is accepted one cycle
or more after the request's response is first valid.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Meeting
     - Outcome
   * - A send request and a CNP for one flow offered in the same cycle
     - The order is free. The round robin issues them one after the other, and
       both are applied, in either order.
   * - Two events of one flow
     - Applied in the order in which they were accepted on one port. Events
       from different ports of one lane are applied in issue order.
   * - A new event for a flow with a fetch outstanding
     - The event waits in the miss queue behind the flow's earlier events and
       sends no fetch. The fetch is outstanding from the miss until the install
       has written the tag, so an event that arrives between the fill and the
       install does not fetch again.
   * - An event for a flow whose queued events are replaying
     - It joins behind them, even if the flow is resident, and is applied
       after them.
   * - A write-back and a later fetch of one flow
     - The write-back leaves on ``cmuN_req`` first, and the fetch returns the
       written-back context.
   * - Two misses to one set
     - Two flows get one fetch each and are installed in the order in which
       their fills arrive, at least three cycles apart. The second install
       sees the first one's tag and picks another way. Two misses of one flow
       send one fetch.
   * - An install beside an event on its victim way
     - A way with an event in flight, a write pending in its bank pair or a
       flow waiting in the miss queue is not taken as a victim. If no way is
       eligible the install waits and no context is lost. An event of the
       evicted flow that arrives later misses and fetches the written-back
       context.
   * - A configuration write under traffic
     - Events accepted after the write's response header is first valid on
       ``cfg_out`` use the new value. Events accepted earlier may use either
       value (the order is free).
   * - A timer event and a request on one context
     - Applied one after the other, neither update lost. The order between
       them is free.
   * - A CNP and a timer event on one context
     - Applied one after the other, and the order between them is free. With
       the third engineering change the target rate depends on the order. A
       timer step applied before the CNP leaves ``tstage`` at least 1, so the
       CNP sets rt' = rc. When the timer event comes second, the CNP sees the
       old ``tstage`` and clears it with ``phase``, so any step that the
       timer event then makes starts from ``tstage`` = 0.
   * - A CNP and a request with a byte step on one context
     - Applied one after the other, and the order between them is free. A
       byte step changes ``bstage`` and ``bytes`` and never ``tstage``, so
       under the third engineering change the CNP's target rule depends on
       ``tstage`` alone and sees the same value in either order.
   * - A timer event on a way that an install replaces
     - Applied to the flow that holds the way when the timer event is issued.
   * - A context written back for longer than 2^20 us
     - (elapsed mod 2^20) microseconds of refill, bounded by the bucket.
   * - A counter read while the lane counts
     - The value is taken at some cycle between the request and the response
       (the order is free).
   * - A core reset with requests accepted
     - See Resets below. Requests, CNPs, fetches and write-backs accepted
       before the reset are lost.
   * - A timebase reset alone
     - Lane time stops. It advances by at most one microsecond when the reset
       is asserted, and does not move back.

Resets
======

``rst_n`` and ``tb_rst_n`` each pass through a three-flop synchronizer in their
own domain. In the core domain, let E be the first rising edge of ``clk`` at
which the logic is in reset. E is the third edge after the edge that first
samples ``rst_n`` low. Every ready output is low from the edge before E, so no
transfer completes at E or later until the ready rises again. After ``rst_n``
is released the logic leaves reset three edges after the first sample high and
then writes all tags invalid for 256 cycles. The ready outputs rise at the
256th edge after the logic leaves reset, ``cnp1_ready`` at the 257th, in
``scan_mode`` as well. A transfer in the first cycle in which a ready is high again is
accepted.

.. list-table:: Core reset at each port
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Behaviour
   * - ``schN_req``
     - Ready is low from the edge before E until the tag sweep ends. A request
       accepted before E is answered only if its response leaves before E.
       The scheduler abandons the tags outstanding at the reset and ignores
       responses until ``schN_req_ready`` rises again.
   * - ``schN_rsp``
     - Valid is low from E until a new request is answered.
   * - ``cnpN``
     - Ready is low from the edge before E until the tag sweep ends. A CNP
       accepted before E may be lost.
   * - ``cmuN_req``
     - Valid is low from E. The CMU, reset by ``rst_n``, drops all requests
       that it accepted before the reset. It sends no fill for those fetches
       and does not store those write-backs, so each context returns to its
       last stored state.
   * - ``cmuN_fill``
     - Ready is low from the edge before E until the tag sweep ends.
   * - ``cfg_in``
     - Ready is low from the edge before E until the tag sweep ends. The
       sender abandons a partial packet and restarts at a packet boundary.
       The block takes the first word after the reset as a header.
   * - ``cfg_out``
     - Valid is low from E. A response packet cut by the reset is not
       completed, and the receiver discards it.

A core reset also returns the parameters to their reset values, clears the
counters and the core's microsecond count to 0, and loses the cached contexts
that were not written back. The timebase domain is not affected.

A timebase reset alone clears the accumulator and the toggle in the ``tb_clk``
domain. The lanes keep running. Their time stops while ``tb_rst_n`` is held,
can advance by one microsecond when it is asserted, and resumes after it is
released. No port changes its behaviour.

In ``scan_mode`` both synchronizers are bypassed, and the logic is in reset
while the port is low.
