Run 27: the changed testbench on every level, and make signoff of release 1.6
=============================================================================

Run 24 found that every Verilator run of the testbench drew degenerate contexts, because Verilator 5.046 loses
the result of the random helper wherever the call stands inside an expression, and that the two simulators
ordered some draws of one time step differently. The sign-off's bench, coverage and mutant checks run in
Verilator, so on every level they were measured on contexts with no credit and the lowest rates. Commit b398839
makes run 24's change at its causes. The random helpers are static class methods behind ``let`` declarations of
the same names, ``#0;`` stands at the top of the traffic block and of ECO 3's CNP stream, and every call with
several draws in its arguments, and the split sums, draw into locals from left to right. No run, check,
assertion, model compare or bound changed. The ECO bench patches apply unchanged with ``--fuzz=0`` in order,
except ECO 3's, which gains the ``#0;`` line and its hunk length.

Both simulators
---------------

``make bench-agree`` now runs every bench run of the design (11) and of ECO 3 (12) in the simulator, as the
project's bench runs it, and in Verilator with the sign-off bench's options, and compares the verdict, the
responses and grants per lane, the timer lines and the cycle count. All 23 agree, and the simulator's grants
equal run 24's table in every run. From this run's ``make signoff``::

   both: test=workload: lane 0: 6681 responses (5743 granted), 968 CNPs, 512 fetches, 0 write-backs, at most 6 fetches outstanding
   both: test=target: lane 0: 103 responses (102 granted), 729 CNPs, 111 fetches, 63 write-backs, at most 4 fetches outstanding
   both: test=random,seed=2: lane 1: 2572 responses (2518 granted), 1481 CNPs, 1871 fetches, 1791 write-backs, at most 16 fetches outstanding
   bench-agree: 11 runs agree, 0 differ or failed
   bench-agree: 12 runs agree, 0 differ or failed
   bench-agree: PASS, every run of both design descriptions ends alike in both simulators

``make bench-agree-fails`` rebuilds release 1.5's bench by applying the bench change in reverse (the generated
patch in tests/cases/, which gives release 1.5's testbench and ECO 3 bench patch byte for byte), and must find
the disagreement in ECO 3's target run::

   sign-off:  lane 0: 107 responses (4 granted), 729 CNPs, 115 fetches, 67 write-backs, at most 5 fetches outstanding
   bench-agree: FAIL, the simulators reach different outcomes in test=target
   bench-agree-fails: the disagreement of release 1.5's bench was found

The rows ``bench-agree`` and ``bench-contexts`` left the pending list, which is now empty. CI runs the
comparison of ECO 3's target run (``bench-agree-target``).

The sign-off measured again
---------------------------

Before is run 26 (release 1.5), after is this run. Both are the whole sign-off of each level with ``--record``.
The same figures came out of a development run of the bench, coverage and mutant checks on five of the levels
before this run.

============== ================= ================= =============== =============== ============= =============
Level          Lines, branches   Mutants of 30,    Lane events per Lane events per Power (mW),   Power (mW),
               (before, after)   of 20 (both)      kcycle, before  kcycle, after   before        after
============== ================= ================= =============== =============== ============= =============
base           99.9%, 98.9%      29, 19            950.2           948.3           105.7         107.3
ECO 1          99.9%, 98.9%      29, 19            950.2           948.3           105.7         107.3
ECO 2          99.9%, 98.9%      29, 19            949.5           959.8           105.7         107.4
1 GHz grade    99.9%, 98.9%      29, 19            951.5           959.1           117.5         119.4
spare level    99.9%, 98.9%      29, 19            949.5           959.8           105.8         107.4
ECO 3          99.9%, 98.9%      29, 19            949.5           959.8           105.8         107.4
compact        99.9%, 98.9%      29, 19            949.5           959.8           105.6         107.2
============== ================= ================= =============== =============== ============= =============

The sign-off bench's workload run of ECO 3 now grants 5,743 requests in lane 0, where it granted 2,242 in run
24, and equals the simulator's run. Coverage is 99.87% of lines and 98.94% of branches on the base (98.95% on
ECO 3 and the derivative), the same to the first decimal as before. The power is that of the workload's
activity at TT, which now has credit and higher rates, so it rises by 1.6 to 1.8 mW. It rests on the
typical-only SRAM views and is an estimate. Single-flow throughput (333.3) and the uncontended response (9
cycles) did not move. Every layout figure of the record (slack, area, wire length, cells) is unchanged, and the
IR drop stays at 1.02% (grade 1.13%, derivative 0.99%).

The same two mutants survive on every level, as in release 1.5. Number 24 inverts the clock at one fill
register's clock gate, which captures the same value half a cycle early and shows at no port without gate
delays. Number 105 holds a fill flag at 0 in the fill-hit logic, which only a second fill for one fetch can
show, and the context memory unit never sends one (*velella-rp interface*, section Handshakes). No test
was added, because no behaviour that the specification defines tells either apart. The feedback bit 5 of the
victim LFSR, held at 0 and at 1 in two hand-made copies of the base RTL, was run through all 11 runs of the
base's bench in both simulators (``tools/bench_agree.sh`` on scratch copies). Both copies fail the miss run in
both simulators, and every other run passes::

   lane 0: 255 installs 52 cycles apart took the four ways 65, 64, 64 and 62 times
   ERROR cycle 25657 (28505483): lane 0: a way of the full set was the victim of 65 of 255 installs, expected 63 or 64

Release 1.5 listed this case as caught only from some starting points. It is caught with this draw, and the
trial does not show that it is caught from every start, so it stays listed.

make signoff
------------

A fresh clone of commit 407435b ran ``make signoff`` with an empty build folder (15 cores, runs of four threads
each, nothing beside it). It took 139.4 minutes, from 18:48:18 to 21:07:43::

   released-defs: base equals release 1.5 (4009f295)
   released-defs: eco1 equals release 1.5 (c9fd4b57)
   released-defs: eco2 equals release 1.5 (52e9aefb)
   released-defs: 1g equals release 1.5 (69656ecd)
   released-defs: spare equals release 1.5 (c1dbb0ef)
   released-defs: eco3 equals release 1.5 (202e902c)
   released-defs: compact equals release 1.5 (71c08780)
   eco-scan-case: hold slack 8.8 ps
   SIGNOFF PASS velella_rp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   released-defs-fails: the changed DEFs of ECO 1, the spare level and the compact derivative were found
   make signoff passed

The released-DEF check now covers the compact derivative too, with the full SHA-256 of its DEF taken from a
rebuild on the development machine that gave run 26's 71c08780. The change stage and the metal-only stage now
read their shared set-up and patch lookups from ``flow/eco_common.tcl``, and ECO 3's DEF came out byte for byte
as released, so the move changed nothing in the layouts. Every level's own checks passed, as did the failing
cases of the supply-pin and spare-cell checks, the test change of 17 flops and the read-back of all 28 hand-off
views (seven levels, two modes, two corners). The record rows written with ``--record`` differ from run 26's
only in the throughput and power figures above. No layout changed, so no new picture was drawn. The mask
revision's picture is that of run 21.

Release runs
------------

``make release`` then ran the sign-off of each level under the release bars on the same layouts, after the
record rows were committed (commit 434aceb) and pulled into the clone. It passed in 108 minutes, from 21:08:16
to 22:56:13::

   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release passed

CI (``.ci/run`` in a clean clone of commit 434aceb with PATH and HOME alone) ran beside the first 20 minutes of
the release runs and passed 25 of 25 steps in 19.9 minutes, its new step, the comparison of ECO 3's target run,
included. That is just under the 20-minute aim on a loaded machine.

Not checked
-----------

The two survivors have no test, for the reasons above. Power and IR drop rest on the typical-only SRAM views,
capture in test mode has no sign-off mode, and ECO 3 is not laid out on the 1 GHz grade, as in release 1.5. The
derivative's thin clock margins and hold remain open (*velella-rp releases and status*, section Open items).
Verilator was run only as the sign-off bench builds it and, in the comparison, with its C++ unoptimized.
