Protocol models
===============

The miss, fill, install, victim, write-back and replay protocol of a lane is checked in two Murphi models in
``model/``, explored exhaustively by the Rumur model checker. The link model holds the messages between one lane and
the context memory unit. The pipeline model holds the lane cycle by cycle, with its tag and data tables, write buffer,
miss queue and request queue. Both are run at the smallest size at which requests collide, and ``make model`` runs
them outside CI.

Link model
----------

``model/cmu_link.m`` contains one lane with one set of two ways shared by three flows, a miss queue of three entries
and a request queue of two. The lane's request queue and the memory unit's input are one ordered queue, because both
keep order and both are cleared by a core reset. The memory unit serves the oldest request. A write-back sets the
stored context, and a fetch produces a fill that returns in any order with respect to other flows' fills. The memory
keeps its contents across a core reset, which drops every queued request and every fill not yet delivered.

Each step is atomic: a port event, the memory serving a request, a fill, an install, a replay or a core reset. Any
order of these steps is explored, so the model covers every timing of the pipeline and of the link. A port event
issues only when the miss queue and the request queue have room. It completes at once on a hit, joins the flow's
entries when the flow has any, and otherwise allocates an entry and sends a fetch. An install takes the oldest
filled entry and picks its victim by the decided rule. A replay takes the oldest entry that is ready to replay.

One core reset can happen at any time, including the first step. A reset in the first step leaves the state
unchanged, so every state that can be reached is also reached after the reset has been spent, and the liveness check
is made on those states.

Pipeline model
--------------

``model/lane_pipe.m`` advances the lane by one clock cycle per rule. Its inputs in each cycle are chosen freely.

.. list-table::
   :header-rows: 1

   * - input
     - values
   * - offered event
     - none, a port event of one of the four flows, a timer event on set 0, way 0 or 1
   * - fill
     - none, or the fill of any flow whose fetch the memory unit has served
   * - memory unit
     - serves the oldest request or waits
   * - victim choice
     - either eligible way (stands for the LFSR)

Flows F0, F1 and F2 map to set 0 and flow F3 to set 1, and both sets lie in one bank pair. Two sets in one bank pair is
the smallest size at which the write buffer can be full while another write meets a read. With one set per bank
pair the set hold spaces every access to a bank by three cycles and the buffer never fills. The miss queue has three
entries and the request queue two.

The stages are those of the lane. The arbiter's decision at A is registered into T together with the tags of the
set, which models the tag read. C compares tags, applies the miss rule, picks the victim and writes the tag of an
install, and reads the data table. X0 selects the operand from the W register, the write buffer or the data read, in
that order. W writes to the bank pair, or to the write buffer when a read holds the bank in the same cycle. An
install carries the fill context from its entry, reads the victim at C and queues the victim's write-back at X0. The
arbiter applies the set hold of one and two cycles, leaves the tag port free while an install is at C, takes
replays, then installs, then the offered event, and stalls when its candidate would meet a full write buffer with a
write arriving.

Representation
--------------

A context is represented by its flow and its version, counted back from the newest version of that flow. Zero is
current, one is one update behind and two stands for two or more. Every update (a port event or a timer event at X0)
makes all other copies of the flow one version older. An install does not update. A read that finds a version other
than zero, or a context of another flow, is an error.

Port events carry their issue rank among the pending events of their flow. An event must complete with rank zero,
and every other pending event of the flow must then have a rank above zero. This detects both reordering and an
event that completes twice.

Fields that do not hold a value, such as an empty stage, a free queue entry or an empty write buffer, are undefined,
so that they add no states.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - models
     - condition
   * - one fetch per flow
     - both
     - at most one fetch of a flow is outstanding, counting queued fetches, fills on their way and fills waiting for
       their install
   * - one copy per flow
     - both
     - at most one live copy of a flow exists: resident, in a fill, waiting for its install, in a queued write-back, or
       as a victim between C and X0
   * - newest version is live
     - link
     - every live copy is current, and the memory is current for a flow that has no live copy
   * - replaying flow stays resident
     - both
     - a flow with entries ready to replay, or replaying, is resident
   * - read misses the latest write
     - pipeline
     - the operand at X0, the fill of an install and the victim's context are current and belong to the right flow
   * - event overtakes an older event of its flow
     - both
     - events of one flow complete in issue order
   * - event completes twice
     - pipeline
     - no event completes more than once
   * - event lost, request lost, write lost
     - pipeline
     - the miss queue, the request queue and the write buffer never overflow
   * - fill that no entry waits for, second fetch while a fill is on its way, replay misses
     - both
     - a message that the state does not expect
   * - every accepted event completes
     - link
     - from every state a state with an empty miss queue can be reached
   * - accepted events do not complete
     - pipeline
     - from every state, with no new events, the memory unit serving at once and fills delivered at once, every
       accepted event completes within 64 cycles

The deadlock check of the pipeline model runs the lane forward from each state in one rule and then restores the
state. Rumur's own liveness pass did not finish within ten minutes at this size. A safety error met during that drain would be
reported against the drain rule without the cycles that led to it, so the drain runs only in the decided model and in
the variant that must deadlock.

Results
-------

Both models were run with Rumur 2025.02.02 from Debian, four threads, and the generated checker compiled with
``cc -O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - run time
     - result
   * - link
     - 3 flows, 1 set of 2 ways, miss queue 3, request queue 2, one reset
     - 1,960
     - under 1 s
     - no error
   * - pipeline
     - 4 flows, 2 sets of 2 ways, 1 bank pair, miss queue 3, request queue 2, timer events on set 0
     - 1,874,619
     - 129 s
     - no error

The link model also ran clean with four flows, a miss queue of five and a request queue of four (177,250 states,
8 s). That size is not part of ``make model``.

Broken variants
---------------

Each variant changes one rule, and ``make model`` passes only if each fails on the check named beside it in the
model. Each counterexample is written up as a testbench case in Model counterexample cases. The state counts before
an error vary a little between runs, because the four threads reach the error at different points.

.. list-table::
   :header-rows: 1

   * - model
     - variant
     - change
     - check that fails
     - states
   * - link
     - NO_VICTIM_EXCLUSION
     - a flow with queued events can be the victim
     - replaying flow stays resident
     - 148
   * - link
     - OUTSTANDING_CLEARED_AT_FILL
     - a miss sends a fetch when the flow's fill has arrived but is not installed
     - one fetch per flow
     - 23
   * - link
     - WRITE_BACK_BEHIND_FETCH
     - the memory unit serves a fetch ahead of an earlier write-back
     - one copy per flow
     - 862
   * - link
     - NO_WRITE_BACK
     - a valid victim is dropped without a write-back
     - newest version is live
     - 320
   * - link
     - HIT_PASSES_QUEUE
     - a hit completes although its flow has queued events
     - event overtakes an older event of its flow
     - 42
   * - link
     - INSTALL_BEFORE_REPLAY
     - the oldest install goes first and the lane waits while it has no victim
     - every accepted event completes
     - 1,960
   * - link
     - FILL_SURVIVES_RESET
     - the memory unit delivers fills of requests accepted before a core reset
     - one fetch per flow
     - 26
   * - pipeline
     - INSTALL_FIRST_NO_EXCLUSION
     - installs go ahead of replays and a flow with queued events can be the victim
     - replaying flow stays resident
     - 267,612
   * - pipeline
     - OUTSTANDING_CLEARED_AT_FILL
     - as in the link model
     - one fetch per flow
     - 405
   * - pipeline
     - SET_HOLD_ONE_CYCLE
     - the set hold covers one cycle
     - read misses the latest write
     - 8,583
   * - pipeline
     - NO_BUFFER_BYPASS
     - X0 does not compare with the write buffer
     - read misses the latest write
     - 6,867
   * - pipeline
     - NO_BANK_HOLD
     - the arbiter does not hold a candidate on a full write buffer
     - write lost: write buffer overflow
     - 621
   * - pipeline
     - INSTALL_BEFORE_REPLAY
     - installs go ahead of replays
     - accepted events do not complete
     - 4,587
   * - pipeline
     - TAG_WRITTEN_AT_W
     - an install writes its tag at W
     - replaying flow stays resident
     - 65,002
   * - pipeline
     - REPLAY_YOUNGEST_FIRST
     - replays take the youngest ready entry
     - event overtakes an older event of its flow
     - 7,712
   * - pipeline
     - LINK_ROOM_AS_WRITTEN
     - the request queue rule counts fetches for a new event and only the queue for an install (request queue of one)
     - request lost: request queue overflow
     - 439,201
   * - pipeline
     - MQ_ROOM_OCCUPANCY_ONLY
     - a new event issues while the miss queue has one free entry
     - event lost: miss queue overflow
     - 1,250
   * - pipeline
     - BUFFER_RETIRES_LATE
     - a write with no read goes to the bank while the write buffer is full
     - read misses the latest write
     - 28,020
   * - pipeline
     - INSTALL_APPLIES_MISSED_EVENT
     - the install also applies the missed event, which still replays
     - event completes twice
     - 1,045
   * - pipeline
     - WRITE_BACK_BEHIND_FETCH
     - as in the link model
     - one copy per flow
     - 1,314,109

Rules fixed by the models
-------------------------

The models follow the lane behaviour of the interface document. The following points are not settled there, or are
settled in a way that fails, and the models fix them as below. The RTL must follow them.

Request queue room. The lane must not issue a new event or an install unless the request queue has room for every
request that events already past A can still queue, and one more. Those are a fetch for each port event in T or C and
a write-back for each install in T, C or X0. Counting only fetches for a new event, and only the queue for an
install, loses a request, because an install and a miss of another set can queue a write-back and a fetch in the
same cycle (case MC-P9 of Model counterexample cases).

Miss queue room. A new event issues while the occupancy plus the port events in T and C is less than ``MQ_DEPTH``.
Counting the event at A as well keeps one entry unused, which is safe.

Write buffer. A write at W goes to the bank pair when no read holds it and the buffer is empty. When the buffer is
full and no read holds the bank, the buffer retires and the new write takes its place. Writing the new value to the
bank and retiring the older buffer entry later overwrites the newer context (case MC-P11).

Bank-conflict hold. The arbiter predicts the buffer of its candidate's bank pair two cycles ahead, counting every
event at T and C as a read and every event at X1, X2 and W as a write, and holds the candidate if the buffer is then
full and a write arrives in the cycle of the candidate's read.

Tag port. The arbiter issues nothing while an install is at C.

Victim read. The victim's context is taken from the bank read at C without bypass. The exclusion of ways with an
event in X0 to W or a write-buffer entry makes that read current.

Invalid ways. Any invalid way may take an install. The model lets the victim choice pick either.

Fills. A fill is written into its entry in the cycle it arrives, and the entry is an install candidate from the next
cycle.

Reset. A write-back that the memory unit has accepted but not yet written is dropped by a core reset like any other
request, so the context returns to its last written state.

Findings
--------

The decided protocol passed every check in both models, except that the request queue rule, as worded, lets the
queue overflow. The counted rule above removes the fault, and the pipeline model checks that rule.

In the pipeline, three rules never decide the outcome. A victim is never a flow with queued events, an event never
joins the miss queue on a hit, and queuing the write-back at W instead of X0 would lose nothing. Runs without each
rule were clean (1,874,619, 1,874,619 and 1,749,219 states). The reason is that replays go ahead of installs and new
events, and the set hold keeps every other event of the set out while a flow's replays run, so an install or a new
event of the set reaches C only after the last replay has left the miss queue. These three runs were made while the
model was written and are not part of ``make model``. The link model, whose steps interleave freely, fails without
the first two rules. They are kept, because an arbiter change such as the second ECO's could
let an install or an event pass a replay.

What the models leave out
-------------------------

The pipeline model with timer events on both sets reached 4.45 million states in 251 s without the deadlock check,
over the five-minute limit with it, so timer events address set 0 only. Set 1 still sees port events of F3. The
following are not modelled.

* The scheduler and CNP ports are one offered event per cycle. The round robin, the timer age bound of 64 cycles, the
  sweeper's order and the second ECO's arbiter are not modelled.
* Core reset is in the link model only. The pipeline model has no reset, no tag sweep after it and no ready outputs.
* The pipeline model has one bank pair, two sets and a miss queue of three, against four bank pairs, 256 sets and a
  miss queue of 8 to 32. The request queue variant runs with a queue of one, the smallest that collides with four
  flows.
* Rate arithmetic, parameters, time and responses are not modelled. An update only advances a version.
* Fairness is not checked. The deadlock checks show that every accepted event can complete, and in the pipeline
  that it completes within 64 cycles once new events stop and the memory unit answers at once.

Running the models
------------------

``make model`` runs each model with ``FAULT`` set to ``NONE`` and then each broken variant, in about eight minutes.
The work files, the generated checkers and their logs are placed in ``build/model``. A run that takes more than five
minutes fails, as does a decided model with an error or a variant that does not fail its check. ``MODEL_THREADS``
sets the checker's threads (four by default).
