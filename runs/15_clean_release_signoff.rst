Run 15: make signoff under the release bars from a clean checkout
=================================================================

A fresh clone of commit 9074f28, which carries the ECO stage's hold repair and the hand-off changes of run 14,
ran ``make signoff SIGNOFF_FLAGS=--release`` with an empty build folder. It synthesized the RTL, laid out the
base to GDS, built both engineering-change revisions (bench, patch, proof, layout), wrote and read back the
hand-off views of all three, and then ran the whole sign-off of each revision under the release bars, which
compare every figure with the record of run 13, and the project's own checks on each layout, one revision at a
time. It took 126.4 minutes: 24.5 to the end of the read-back and 101.9 for the three sign-offs and own checks.

The three layouts equal those of runs 13 and 14 byte for byte (final.def of the base ``5aa7164a``, ECO 1
``a6af3465``, ECO 2 ``03ea110f``, by SHA-256), and the ECO stage added no hold buffer to either revision::

   eco: 132 cells added (132 gates of the change, 0 flops in existing clock leaves and scan chains, 0 hold buffers), 0 moved, 0 removed, 25 resized (20 LVT to SLVT, 3 RVT to SLVT, 2 RVT to LVT) on paths through the change under the target, 0 upsized
   eco: 34 cells added (34 gates of the change, 0 flops in existing clock leaves and scan chains, 0 hold buffers), 0 moved, 0 removed, 394 resized (140 LVT to SLVT, 203 RVT to SLVT, 51 RVT to LVT) on paths through the change under the target, 9 upsized
   handoff-check: 11 views in each of 3 folders
   readback: eco2 func slow: setup 36.0 ps, hold 23.8 ps, 2 endpoints without a clock, 2 of them bounded by an exception
   readback: eco2 func fast: setup 190.0 ps, hold 8.0 ps, 2 endpoints without a clock, 2 of them bounded by an exception
   readback: eco2 shift fast: setup 1038.6 ps, hold 8.0 ps, 0 endpoints without a clock, 0 of them bounded by an exception
   liberty_corners: eco2 shift 1860 clock-to-output tables, fast at 0.52 to 0.66 of slow, PASS

All twelve read-back sessions and six view pairs passed, with the figures of run 14. The sign-off report
lines::

   signoff run signoff/velella_rp.toml --release --out build/signoff/base
   PASS  slack        36 of 36 items passed, 403 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   own checks passed on base
   signoff run signoff/velella_rp_eco1.toml --release --out build/signoff/eco1
   PASS  frozen       4 of 4 items passed, 410 s
   PASS  slack        36 of 36 items passed, 432 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks passed on eco1
   signoff run signoff/velella_rp_eco2.toml --release --out build/signoff/eco2
   PASS  frozen       4 of 4 items passed, 376 s
   PASS  slack        36 of 36 items passed, 437 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS velella_rp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   own checks passed on eco2
   make signoff passed

Every figure of the three reports equals that of run 13, so the runs table keeps run 13's rows and no record was
written. The layout picture of ECO 2 is that of run 12 (``runs/12_eco2.png``), drawn from the same DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure, run 15
     - Base
     - ECO 1
     - ECO 2
   * - Setup slack, SS
     - +37.2 ps
     - +39.8 ps
     - +46.3 ps
   * - Hold slack, SS to FF, both modes
     - +7.7 ps
     - +7.7 ps
     - +7.7 ps
   * - Cells added, moved, resized against the base
     -
     - 132, 0, 25
     - 166, 0, 422
   * - Power of the workload run, TT
     - 105.6 mW
     - 105.7 mW
     - 105.7 mW
   * - Static IR drop, VDD and VSS
     - 1.02%, 0.76%
     - 1.02%, 0.76%
     - 1.02%, 0.76%

Not run: the scan test change (``make eco-scan-case``), which ``make signoff`` does not include. It passed in
run 14 on the same base.
