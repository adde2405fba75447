Run 10: whole sign-off of the two engineering-change revisions
==============================================================

The two revisions were laid out by ``flow/eco.tcl`` on the routed database of run 08, ECO 1 on the base and
ECO 2 on ECO 1, and each was signed off whole: ``signoff run signoff/velella_rp_eco1.toml --out
build/signoff/eco1`` and ``signoff run signoff/velella_rp_eco2.toml --record --out build/signoff/eco2``, one after
the other, 35 minutes each. ::

   velella_rp_eco1
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for velella_rp_eco1: run once with --record, and commit it
   SIGNOFF FAIL velella_rp_eco1 (not signed off): 29 passed; failed: record

   velella_rp_eco2
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS velella_rp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check of ECO 1 passed but the record, which had no row for the revision. Its row was then written by
``signoff run signoff/velella_rp_eco1.toml --only slack --record --out build/signoff/eco1_record``, so that a
later whole run of ECO 1 is compared with it. No whole run of ECO 1 has yet passed the record check.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base (run 09)
     - ECO 1
     - ECO 2
   * - Cells added (at most 200)
     - 
     - 133
     - 167
   * - Cells moved (at most 400)
     - 
     - 0
     - 0
   * - Cells resized
     - 
     - 24
     - 519
   * - Nets rerouted
     - 
     - 341
     - 469
   * - Setup slack, SS (ps)
     - +34.9
     - +34.8
     - +16.2
   * - Hold slack, worst (ps)
     - +5.1
     - +5.3
     - +5.3
   * - Lane events per 1000 cycles
     - 950.2
     - 950.2
     - 949.5
   * - Static IR drop (%)
     - 1.02
     - 1.02
     - 1.02
   * - Router violations, DRC
     - 0, pass
     - 0, pass
     - 0, pass

Both revisions keep the pins, outline, clock tree and placement of the base. ECO 2 counts ECO 1's cells,
because both configurations start from the base. Its setup margin fell to 16.2 ps on the scheduler queue's
pop, behind the arbiter's grant, where the precedence change adds logic.

Unchecked
---------

The bench copies of the two revisions were made before the testbench's last fixes (its time precision, the
timebase reset check and the reference model's state bound), so their bench runs used the earlier testbench
with each revision's patch. The project's own checks (four-state and scan shift simulations, clock report) were
not run on the revisions' layouts.
