Run 30: make signoff of the mended levels
==========================================

Run 28 laid out every level again with the arbiter's three-way round robin (commit c61d465), and run 29, a clean
``make signoff`` of commit 4de1b3f, rebuilt all seven DEFs equal to run 28's and was stopped during the base's
whole sign-off when its session ended. This run is ``make signoff`` of commit 4c30797 in a fresh clone. The
commits after 4de1b3f change documents and records only, so the design and flow are those of 4de1b3f. The build
folder was run 29's, which that run had filled from empty in a fresh clone of 4de1b3f. Every stage whose inputs'
content was unchanged was kept, and the others were made again: the ECO stages of ECO 1 and ECO 2, the spare
stage, ECO 3's metal-only stage, the hand-off views and the project's own checks. The synthesis and layout of the
base, the grade and the compact derivative are run 29's.

Layouts
-------

Every DEF equals run 28's::

   released-defs: base equals run 28 (49eab869)
   released-defs: eco1 equals run 28 (bfd006f1)
   released-defs: eco2 equals run 28 (a6a3c022)
   released-defs: 1g equals run 28 (6e1106fe)
   released-defs: spare equals run 28 (c51fdb41)
   released-defs: eco3 equals run 28 (06c2e2e1)
   released-defs: compact equals run 28 (8fc0c15e)
   eco-scan-case: hold slack 9.2 ps
   eco-scan-case: 17 added flops listed and on leaves of the base, 16 chain ends unchanged

The 28 read-backs of the hand-off views in OpenSTA (seven levels, two modes, two corners) passed.

Sign-off
--------

Each level's whole sign-off ran with ``--record``, one at a time::

   SIGNOFF PASS velella_rp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS velella_rp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's extraction against the flow's own (run 28's last build) and release 1.6 (run 27):

============== ===================== ===================== ===================== ===========
Level          Release 1.6, sign-off Run 28, flow's        Run 30, sign-off      Cells
               (run 27), setup/hold  extraction            setup/hold            (synthesis)
============== ===================== ===================== ===================== ===========
base           +40.5 / +8.0 ps       +37.9 / +9.2 ps       +40.4 / +8.3 ps       47,871
ECO 1          +42.7 / +8.0 ps       +28.6 / +9.2 ps       +38.5 / +8.3 ps       47,728
ECO 2          +50.1 / +8.0 ps       +23.8 / +9.2 ps       +38.5 / +8.3 ps       47,654
1 GHz grade    +27.1 / +5.1 ps       +4.1 / +1.9 ps        +5.7 / +1.5 ps        47,927
spare level    +50.1 / +6.4 ps       +24.4 / +2.8 ps       +38.8 / +2.7 ps       47,654
ECO 3          +50.1 / +6.4 ps       +24.4 / +2.8 ps       +38.8 / +2.7 ps       47,732
compact        +33.7 / +4.2 ps       +31.8 / +5.4 ps       +41.0 / +5.0 ps       47,847
============== ===================== ===================== ===================== ===========

The sign-off's own extraction reads ECO 1, ECO 2, the spare level and ECO 3 10 to 15 ps better at setup than
the flow's did, and the grade's hold 0.4 ps worse.
Power at the workload is 106.9 to 107.2 mW (grade 119.1 mW), the IR drop 1.02% (grade 1.13%, compact 0.99%),
DRC 0 on every level, coverage 99.87% of lines and 98.98 to 98.99% of branches, lane throughput 945.9 to 949.0
events per 1,000 cycles, one flow 333.3 and the uncontended response 9 cycles.

The worst setup path of the base and ECO 1 runs from ``sch0_req_valid`` into lane 0's request queue, and that
of ECO 2, the spare level and ECO 3 from the arbiter's slot register into lane 0's CNP queue, the path of ECO 2's
precedence term::

   setup/func/SS 0.038487 ns (at least 0), u_lane0.u_arbiter.a_slot[9]$_DFFE_PP_/QN to u_lane0.u_cnp_queue.skid_data[1]$_DFFE_PP_/D

The worst hold path of the three revisions is a scan link in lane 1's miss queue, that of the spare level and
ECO 3 a scan link from a spare flop, and that of the grade a scan link into lane 0's miss queue::

   hold/func/FF 0.00274 ns (at least 0), spare_g17_flop/QN to u_cfg.params[125]$_DFFE_PP_/SI
   hold/func/FF 0.001464 ns (at least 0), u_lane0.c_slot[8]$_DFFE_PP_/QN to u_lane0.u_miss_queue.info[175]$_DFFE_PP_/SI

The grade's clocks passed with the edge bound of run 28 on its ``sch`` twins::

   1g clocks slew/func/TT pass 49.1 ps (at most 60), u_lane0.x0_info[18]$_DFFE_PP_/CLK; 0 of 13326 pins over
   1g clocks port_skew/func/SS/clk pass 0.035031 ns (at most 0.05), u_lane1.u_sch_queue.skid_data[27]$_DFFE_PP_/CLK at 0.2155, mean 0.2505; 0 of 1144 port registers over

Own checks
----------

Every own check passed on every layout: the four-state run and the scan shift of the final netlists, the clock
report, the SLVT share, the floorplan and scan check, the supply pins of the grade, the spare level and ECO 3
against ECO 2's, and the spare-cell check (180 unused on the spare level and the derivative, 8 used on ECO 3).
From the log::

   sch port registers         258     210.1     217.3     222.9      12.8           40.2    (base, SS)
   sch port registers         258     231.3     240.5     245.2      13.8           40.1    (grade, SS)
   sch port registers         258     218.2     225.8     231.3      13.1           45.7    (compact, SS)
   PASS SLVT share 9.6%, at most 28%    (grade; base 5.6%, ECO 1 to ECO 3 5.8%, compact 4.5%)
   utilization at floorplan 55.02% (core 239.652 x 160.380 um)    (compact)
   spare-cells: PASS, 180 of 180 spares in 18 groups, 8 used and 172 unused, 22.045 um2, placed as in build/spare/pd/final.def

``make released-defs-fails``, ``supply-pins-fails``, ``spare-cells-fails`` and ``sweep-load-fails`` failed on
their bad inputs as they must, and ``make bench-agree`` found both simulators alike on all 23 runs.

``make bench-agree-fails`` did not run: it took release 1.6's bench change back out of tb/ as a generated patch,
and one hunk no longer applied after the sweep-load test of commit d017b74 changed the same lines, so ``make
signoff`` ended with ``make signoff failed: bench-agree-fails``. Commit 672371e takes release 1.5's testbench
and ECO 3 bench patch from the repository's history instead, and the check then ran alone in the same clone and
build folder:

   sign-off:  lane 0: 107 responses (4 granted), 729 CNPs, 115 fetches, 67 write-backs, at most 5 fetches outstanding
   bench-agree: FAIL, the simulators reach different outcomes in test=target
   bench-agree-fails: the disagreement of release 1.5's bench was found

The run took 254 minutes, most of it in the seven whole sign-offs of 27 to 33 minutes each. CI (``.ci/run`` in a
clean clone of commit 4c30797 with PATH and HOME alone) passed 26 of 26 steps in 32.1 minutes beside it.

The picture is ECO 3's layout, the mask revision's function, with its spare groups ringed.

.. image:: 30_eco3.png
   :width: 600

A new surviving mutant
----------------------

The sign-off draws the same 30 mutants on every level. Mutant 29 holds at 1 the age bit that lane 1's miss queue
clears when the lower entry of a pair is allocated after the higher one (``rtl/rp_miss_queue.sv``, the age
order). The base's and ECO 1's bench runs catch it in ``test=backpressure``. On ECO 2, the grade, the spare
level, ECO 3 and the compact derivative no run catches it, so those levels read 28 of 30 where release 1.6 read 29 of 30, still above
the limit of 85%::

   survivor 29 (all): ../../var/cache/velella-rp/clean10/eco2/rtl/rp_miss_queue.sv:263: the value after 'age[pair(i, j)] <= 1'b0;' stuck at 1 in 'age[pair(i, j)] <= 1'b1;', in the logic of u_lane1.u_miss_queue.age

The stuck bit is that of entries 8 and 14, so the fault shows only when entry 14 was allocated before entry 8
and both wait for a replay or an install together. The base's backpressure run reaches that case, and there the
wrong order leaves no oldest entry, so the queue offers entry 0 and the bench reports a write-back of a flow that
is not cached. ECO 2's precedence changes the lane's timing in bank conflicts, and ECO 2's runs never bring
entries 8 and 14 together in that order. The miss run now holds one flow's events in falling entry order
(commit 1fbbc2a): other flows' fills return from entry 14 down and each freed entry takes the flow's next
request, so its newest event ends in entry 0, and the replays must follow allocation age (*velella-rp
specification*, section Arbiter, "miss-queue replays, oldest first"). With the sign-off's stuck bit in lane 1,
run in the simulator on scratch copies, the miss run fails on ECO 2, ECO 1, ECO 3, the grade and the base,
on ECO 2 with::

   ERROR cycle 43008: lane 1 flow 0x7b00aa request tag 234 has had no response for 30000 cycles
   BENCH FAIL: 1 errors in miss

It fails in Verilator too, and the unmutated benches of the five levels pass all 56 runs. The change came after
run 30's whole sign-offs, so their mutant counts are those of the old bench. The sign-off's bench, coverage and
mutant checks alone (``signoff run signoff/velella_rp_eco2.toml --only lock,design,bench,coverage,mutants``, in
run 30's clone at commit 655089a) then caught it on ECO 2 in the miss run::

   29,all,caught,test=miss,".../eco2/rtl/rp_miss_queue.sv:263: the value after 'age[pair(i, j)] <= 1'b0;' ...
   mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   SIGNOFF PARTIAL velella_rp_eco2 (not signed off): 5 passed; not run: gatesim, size, equiv, ...

Coverage stayed at 99.87% of lines and 98.99% of branches. The grade, the spare level, ECO 3 and the
derivative were not measured this way, and no whole sign-off has run the new bench. On ECO 2 the fault shows as a stalled flow that only the 30,000-cycle watchdog reports, because the
specification gives a miss no latency bound.

Not run or not met
------------------

- The release runs of the seven levels were not run in this session, so no release holds the mended levels.
- No whole sign-off has run with the miss run's new case. The sign-off's mutant check catches mutant 29 with it
  on ECO 2 (a partial run); the grade, the spare level, ECO 3 and the derivative were not measured.
- The thin margins stand: the grade keeps setup +5.7 ps and hold +1.5 ps, and the spare level and ECO 3 hold
  +2.7 ps.
