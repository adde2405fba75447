Run 13: make signoff from a clean checkout, and the release runs
=================================================================

A fresh clone of commit 92c24b4 with an empty build folder ran ``make signoff``. It synthesized the RTL, laid out
the base to GDS, built both engineering-change revisions (bench, patch, proof, layout), wrote the hand-off views
of all three and passed every own check on each layout, in 17.5 minutes. Its three layouts equal those of runs 11
and 12 byte for byte (final.def of the base 5aa7164a, ECO 1 a6af3465, ECO 2 03ea110f, by SHA-256). ::

   handoff-check: 9 views in each of 3 folders
   own checks passed on base
   own checks passed on eco1
   own checks passed on eco2

That first invocation gave each sign-off both ``--release`` and ``--record``, and each stopped at once, because
the sign-off refuses to write the record in a release run::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now writes the record, and ``make release`` signs off under the release bars afterwards. The
clone was brought to commit 7ab7c06, which adds the release target and the ECO scan test case and changes no
stage that had run. The second invocation rebuilt nothing and ran the three whole sign-offs with ``--record``
and the own checks again, one revision at a time, in 97.6 minutes::

   signoff run signoff/velella_rp.toml --record --out build/signoff/base
   PASS  slack        36 of 36 items passed, 359 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS velella_rp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed on base
   signoff run signoff/velella_rp_eco1.toml --record --out build/signoff/eco1
   PASS  frozen       4 of 4 items passed, 368 s
   PASS  slack        36 of 36 items passed, 382 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS velella_rp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed on eco1
   signoff run signoff/velella_rp_eco2.toml --record --out build/signoff/eco2
   PASS  frozen       4 of 4 items passed, 358 s
   PASS  slack        36 of 36 items passed, 433 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS velella_rp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed on eco2

Release runs
------------

``make release`` in the same clone ran the three revisions under the release bars, which compare every figure
with the record that the second invocation wrote. All three gave SIGNOFF PASS::

   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO 1
     - ECO 2
   * - Verdict, whole run with ``--record``
     - PASS
     - PASS
     - PASS
   * - Setup slack, SS (ps)
     - +37.2
     - +39.8
     - +46.3
   * - Hold slack, FF (ps)
     - +7.7
     - +7.7
     - +7.7
   * - Power at the workload (mW)
     - 105.6
     - 105.7
     - 105.7
   * - Static IR drop (%)
     - 1.02
     - 1.02
     - 1.02
   * - Wire length (um)
     - 546,131
     - 546,902
     - 547,352
   * - Mutants caught
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - sch port registers at SS
     - 213.1 to 241.1 ps, 51.7 ps from the mean
     - 213.1 to 241.1 ps, 51.7 ps from the mean
     - 213.1 to 241.1 ps, 51.6 ps from the mean
