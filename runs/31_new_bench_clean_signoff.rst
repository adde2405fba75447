Run 31: make signoff with the miss run's new case
=================================================

Run 30 signed off the mended levels with the bench of commit 4c30797, on which mutant 29 survived on ECO 2, the
grade, the spare level, ECO 3 and the compact derivative. Commit 1fbbc2a added a case to the miss run that
catches it. This run is ``make signoff`` of commit fb4e07d in a fresh clone with an empty build folder, on a
machine that held no earlier build. The design and flow are those of commit 4de1b3f, and the bench that of
1fbbc2a.

Layouts
-------

All seven levels were built again from the empty folder, and every DEF equals run 28's::

   released-defs: base equals run 28 (49eab869)
   released-defs: eco1 equals run 28 (bfd006f1)
   released-defs: eco2 equals run 28 (a6a3c022)
   released-defs: 1g equals run 28 (6e1106fe)
   released-defs: spare equals run 28 (c51fdb41)
   released-defs: eco3 equals run 28 (06c2e2e1)
   released-defs: compact equals run 28 (8fc0c15e)
   eco-scan-case: hold slack 9.2 ps
   eco-scan-case: 17 added flops listed and on leaves of the base, 16 chain ends unchanged

Synthesis, the seven layouts and the hand-off views took 54 minutes, and the 28 read-backs of the hand-off
views (seven levels, two modes, two corners) passed.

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

The mutant check now catches 29 of 30 on every level. The survivor is mutant 24 alone (a clock inverted at one
fill register's clock gate), and the control survivor is mutant 105, as in release 1.6::

   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)

============== ================= ================= ======================
Level          Run 30, mutants   Run 31, mutants   Run 31, setup / hold
============== ================= ================= ======================
base           29 of 30          29 of 30          +40.4 / +8.3 ps
ECO 1          29 of 30          29 of 30          +38.5 / +8.3 ps
ECO 2          28 of 30          29 of 30          +38.5 / +8.3 ps
1 GHz grade    28 of 30          29 of 30          +5.7 / +1.5 ps
spare level    28 of 30          29 of 30          +38.8 / +2.7 ps
ECO 3          28 of 30          29 of 30          +38.8 / +2.7 ps
compact        28 of 30          29 of 30          +41.0 / +5.0 ps
============== ================= ================= ======================

Every other figure equals run 30's, so the rows that ``--record`` wrote in runs/signoff.csv are unchanged.
Power at the workload is 106.9 to 107.2 mW (grade 119.1 mW), the IR drop 1.02% (grade 1.13%, compact 0.99%),
coverage 99.87% of lines and 98.98 to 98.99% of branches, lane throughput 945.9 to 949.0 events per 1,000 cycles,
one flow 333.3 and the uncontended response 9 cycles. The mutant check took 23 to 31 minutes of each level's
sign-off.

Every own check passed on every layout, with the clock reports, SLVT shares and utilizations of run 30. ``make
released-defs-fails``, ``supply-pins-fails``, ``spare-cells-fails``, ``bench-agree-fails`` and
``sweep-load-fails`` failed on their bad inputs as they must, and ``make bench-agree`` found both simulators alike
on all 23 runs::

   spare-cells: PASS, 180 of 180 spares in 18 groups, 8 used and 172 unused, 22.045 um2, placed as in build/spare/pd/final.def
   bench-agree-fails: the disagreement of release 1.5's bench was found
   sweep-load-fails: all eight phases of the two lanes fall short on release 1.6's arbiter
   make signoff passed

The run took 281 minutes. CI (``.ci/run`` in a clean clone of commit fb4e07d with PATH and HOME alone) passed 26
of 26 steps in 34.8 minutes beside it.

The picture is the base's layout of this run.

.. image:: 31_base.png
   :width: 600

Hand-off extraction
-------------------

The hand-off read-back's setup slack lies below sign-off's, by 13.6 ps on ECO 2. The hand-off netlist and SDC
were read again in OpenSTA with sign-off's own SS and FF parasitics in place of the hand-off SPEF, by hand on
this run's layouts:

============ ===================== ===================== ===================
Level        Hand-off SPEF,        Sign-off's            Sign-off,
             setup SS / hold FF    parasitics            setup / hold
============ ===================== ===================== ===================
base         +38.2 / +9.2 ps       +39.4 / +8.3 ps       +40.4 / +8.3 ps
ECO 1        +29.0 / +9.2 ps       +39.7 / +8.3 ps       +38.5 / +8.3 ps
ECO 2        +24.9 / +9.2 ps       +38.5 / +8.3 ps       +38.5 / +8.3 ps
============ ===================== ===================== ===================

The netlist and constraints therefore give sign-off's slacks within 1.2 ps, which the port reference accounts
for (a register pin in place of the mean arrival), and the rest of the difference lies in the extraction.
The hand-off SPEF comes from the layout tool's own extractor. From the same DEF and the kit's rules file it
gives more capacitance than OpenROAD's extractor, which sign-off runs: 3.577 against 3.186 fF on the net of
ECO 1's cell ``eco1_075252``. ECO 1's worst read-back path, lane 1's rate pipeline from ``x2_cut_carry[14]`` to
``w_context[18]`` through 22 cells of the change, reads +29.0 ps with the hand-off SPEF and +55.7 ps with
sign-off's parasitics. The hand-off views are thus pessimistic at setup, by 0.8 ps on the grade to 13.6 ps on
ECO 2, and optimistic at hold at FF, by 0.1 ps on the spare level and ECO 3 to 1.2 ps on the compact derivative
(0.9 ps on the three revisions). OpenROAD's extractor run on the DEF without sign-off's via resistances gave
ECO 1 +42.5 ps of setup and +10.5 ps of hold, further from sign-off at hold, so the flow was not changed. The
item is listed in the integration notes.

Release runs
------------

The release runs began on the same layouts and build folder, with the clone brought to commit cf0b0dd, whose
changes after fb4e07d are documents and records. Those of the base and ECO 1 passed, in 27 and 29 minutes::

   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other five levels' release runs did not fit in the session and have not been run, so ``make release`` as a
whole has not been run on these layouts.
