Run 16: scan_en free in the layout flow's shift mode, and make signoff from a clean checkout
============================================================================================

The block's shift constraints hold ``scan_en`` at 1 by case analysis, which is how sign-off reads the steady
state of shift. The layout stages read the same file for their mode ``shift``, and OpenSTA passes no clock
edge through an integrated clock gate whose test enable is held at 1. So the flow's own shift timing clocked
none of the registers behind the clock gates, and their shift-only paths got no hold repair from any stage.
The README listed that as open since run 14, with sign-off's +7.7 ps as the only timing of those paths.

Before the change, the run-15 base was timed again with ``scan_en`` left free in mode ``shift``, everything
else as the flow has it. At the clock-tree stage's database, with placement parasitics, the repair of that
stage would have seen 37 endpoints under its 10 ps hold margin, the worst at +1.4 ps, three under 5 ps. All 37
run from the ``scan_en`` port to the scan enables of lane 0's registers (CMU interface data and spare words 23,
rate pipeline 10, fill words 4), a path that the case analysis takes out. With ``scan_en`` held, the same
database had none under 10 ps. On the routed base, with the flow's extraction, the worst shift hold was +8.0 ps
either way, and none lay under the route stage's 5 ps margin, so the routed base of run 15 was not short.

The same probe found that the flow's final reports read the extracted SPEF with ``-corner slow`` and
``-corner fast``, and so for the corners of mode ``func`` alone. The scenes of mode ``shift`` were left without
parasitics (their worst hold read -17.1 ps in that state, at SRAM write-data pins and a scan input). The final
reports printed mode ``func`` only, so no figure was wrong, but the ECO stage's last line, on which ``make
eco-scan-case`` judges hold, was of mode ``func`` alone: the +8.0 ps of run 14's test change and its -18.7 ps
before were both figures of mode ``func``.

The fix (commit ab99740):

- the flow leaves ``scan_en`` free in mode ``shift`` (``unset_case_analysis`` after reading the shift
  constraints), as the hand-off shift SDC does. Sign-off's modes are unchanged;
- the routed SPEF is read for every scene, since the kit has one set of extraction rules;
- each stage report and the ECO stage's final line give the worst setup and hold over both modes;
- ``make signoff`` also runs ``make eco-scan-case``.

Then a fresh clone of commit ab99740 ran ``make signoff`` with an empty build folder. It took 105.1 minutes: 21.5
to the end of the read-back, the test change included, and 83.6 for the three sign-offs and own checks.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Base, the flow's own timing
     - Run 15
     - Run 16
   * - Clock-tree stage: worst hold, ``shift`` with ``scan_en`` free, FF
     - +1.4 ps, 37 endpoints under 10 ps (not repaired)
     - +10.0 ps, both modes
   * - Clock-tree stage: hold buffers, setup at SS
     - 3,219, +12.9 ps
     - 3,210, +15.6 ps
   * - Global route: setup, hold
     - +21.3 ps, +9.0 ps (``func``)
     - +26.1 ps, +9.1 ps (both modes)
   * - Routed and extracted: setup, hold
     - +30.0 ps, +8.0 ps (``func``)
     - +31.9 ps, +8.8 ps (both modes)
   * - Overflow at the final global route
     - 3 edges
     - 1 edge
   * - Design area without fill
     - 22,203 um2
     - 22,218 um2

The engineering changes were laid out again on the new base, from the same patches and stage::

   eco: 132 cells added (132 gates of the change, 0 flops in existing clock leaves and scan chains, 0 hold buffers), 0 moved, 0 removed, 11 resized (8 LVT to SLVT, 1 RVT to SLVT, 2 RVT to LVT) on paths through the change under the target, 0 upsized
   eco: the start's worst setup slack is 26.0 ps by the global route's estimate, paths through the change are held to 36.0 ps
   eco: 691 paths through the change were late before threshold swaps, 20 after, the worst at 23.2 ps
   eco: 34 cells added (34 gates of the change, 0 flops in existing clock leaves and scan chains, 0 hold buffers), 0 moved, 0 removed, 477 resized (63 RVT to LVT, 280 RVT to SLVT, 134 LVT to SLVT) on paths through the change under the target, 33 upsized
   eco: final worst setup slack 34.9 ps, worst hold slack 8.8 ps

ECO 2 resized more cells than in run 13 (477 and 33 larger drives, against 394 and 9). Its start, the new
ECO 1, has a better worst setup slack by the global route's estimate (26.0 ps), and the stage holds the paths
of the change to that slack plus 10 ps, so more of them count as late (691 before the swaps). The rule is that
of *velella-rp engineering changes*, section Timing repair, and it was not changed here.

The test change of 17 flops, now part of ``make signoff``, gave::

   eco: 3 hold buffers, 0 endpoints of the change under 5.0 ps of hold
   eco: final worst setup slack 31.9 ps, worst hold slack 8.8 ps
   eco-scan-case: hold slack 8.8 ps
   eco-scan-case: 17 added flops listed and on leaves of the base, 16 chain ends unchanged

with ``clk`` chains of 888 to 889 flops, and the hold figure now covers both modes. ``make
eco-scan-case-fails``, run afterwards in the same clone, still failed on each of its bad inputs::

   eco-scan-case-fails: the stale chain list, the changed chain ends, the new clock net, the unbalanced chains and the hold miss were found

The hand-off views of all three revisions read back in OpenSTA without a miss::

   readback: eco2 func slow: setup 40.4 ps, hold 25.4 ps, 2 endpoints without a clock, 2 of them bounded by an exception
   readback: eco2 func fast: setup 191.9 ps, hold 8.8 ps, 2 endpoints without a clock, 2 of them bounded by an exception
   readback: eco2 shift fast: setup 1038.6 ps, hold 8.8 ps, 0 endpoints without a clock, 0 of them bounded by an exception
   readback: eco2 func fast: input hold 11.3 ps, cmu1_fill_data[122] to u_lane1.u_cmu_if.fill_data[122]$_DFF_P_/D

Sign-off
--------

Each sign-off wrote its figures to runs/signoff.csv (commit 45c50c6)::

   signoff run signoff/velella_rp.toml --record --out build/signoff/base
   PASS  slack        36 of 36 items passed, 382 s
   SIGNOFF PASS velella_rp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks passed on base
   signoff run signoff/velella_rp_eco1.toml --record --out build/signoff/eco1
   PASS  frozen       4 of 4 items passed, 374 s
   SIGNOFF PASS velella_rp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed on eco1
   signoff run signoff/velella_rp_eco2.toml --record --out build/signoff/eco2
   PASS  frozen       4 of 4 items passed, 368 s
   SIGNOFF PASS velella_rp_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed on eco2
   make signoff passed

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Sign-off figure, run 15 / run 16
     - Base
     - ECO 1
     - ECO 2
   * - Setup slack, SS
     - +37.2 / +40.5 ps
     - +39.8 / +42.7 ps
     - +46.3 / +50.1 ps
   * - Hold slack, SS to FF, both modes
     - +7.7 / +8.0 ps
     - +7.7 / +8.0 ps
     - +7.7 / +8.0 ps
   * - Cells added, moved, resized against the base
     -
     - 132, 0, 25 / 132, 0, 11
     - 166, 0, 422 / 166, 0, 496
   * - Cell area (um2)
     - 9,260.9 / 9,276.3
     - 9,275.2 / 9,290.7
     - 9,279.5 / 9,295.3
   * - Power of the workload run, TT
     - 105.6 / 105.7 mW
     - 105.7 / 105.7 mW
     - 105.7 / 105.7 mW
   * - Static IR drop, VDD and VSS
     - 1.02%, 0.76% / 1.02%, 0.78%
     - 1.02%, 0.76% / 1.02%, 0.78%
     - 1.02%, 0.76% / 1.02%, 0.78%
   * - SLVT share (own check)
     - 4.3% / 5.4%
     - 4.4% / 5.5%
     - 5.0% / 6.3%

The worst setup path of the base and ECO 1 is from ``sch0_req_valid`` into lane 0's scheduler queue, and that
of ECO 2 from ``u_lane0.u_rate_pipe.x2_cut_sum[6]`` to ``u_lane0.u_rate_pipe.w_context[12]``, in the rate cut of
ECO 1. The worst hold path of all three, in both modes, is a scan link in lane 0's miss queue
(``gen_fill[15].store[66]`` to ``gen_fill[8].store[66]``). The DEFs are new (SHA-256 of final.def: base
``4009f295``, ECO 1 ``c9fd4b57``, ECO 2 ``52e9aefb``). The layout picture of ECO 2 (``runs/16_eco2.png``) is
drawn by ``flow/image.tcl`` from this run's DEF. Checking the IR text of the integration notes against this
run's report showed that the worst VSS drop lies at a logic inverter, not at a clock buffer as the notes said;
the notes now say so.

Release runs
------------

With the record committed (commit 45c50c6), ``make release`` in the same clone signed off the same three layouts
under the release bars, which compare every figure with the record, in 106.9 minutes::

   signoff run signoff/velella_rp.toml --release --out build/signoff/release-base
   PASS  slack        36 of 36 items passed, 410 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/velella_rp_eco1.toml --release --out build/signoff/release-eco1
   PASS  frozen       4 of 4 items passed, 399 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/velella_rp_eco2.toml --release --out build/signoff/release-eco2
   PASS  frozen       4 of 4 items passed, 375 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS velella_rp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release passed

Every figure of the release reports equals that of the ``--record`` runs above.

CI (``make ci``) passed all 15 steps in a clean clone with an empty HOME: in 15.0 minutes on commit ab99740,
and in 19.3 minutes on commit 44a60da, which ran beside a release sign-off on the same machine.
