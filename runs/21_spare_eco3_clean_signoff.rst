Run 21: make signoff of all six levels from a clean checkout
============================================================

A fresh clone of commit be7ca0d ran ``make signoff`` with an empty build folder. It built the base, ECO 1, ECO 2,
the spare level, ECO 3 and the 1 GHz grade to GDS, found the four released DEFs equal to those of release 1.3,
laid out the test change of new flops on the base, wrote and read back the hand-off views of all six, and then
ran the whole sign-off of each level with ``--record`` and the project's own checks on each layout. It took 107
minutes: 17.4 to the end of the read-back and 89 for the six sign-offs, the own checks and the failing cases of
the released-DEF, supply-pin and spare-cell checks.

The released levels came out byte for byte as in release 1.3, and their sign-off figures equal run 19's::

   released-defs: base equals release 1.3 (4009f295)
   released-defs: eco1 equals release 1.3 (c9fd4b57)
   released-defs: eco2 equals release 1.3 (52e9aefb)
   released-defs: 1g equals release 1.3 (69656ecd)

The spare level and ECO 3 came out as in the last layouts of run 20 (DEF SHA-256 ``c1dbb0ef`` and ``202e902c``).
The change stage's lines::

   spare_pool: spare flops join clk chains of 888 to 889 flops, 16.1 um at most from the nearest register of their chain
   eco: 194 cells added (162 gates of the change, 18 flops in existing clock leaves and scan chains, 14 hold buffers), 0 moved, 0 removed, 0 resized, 0 upsized
   spare_map: 10 spares used (2 AO22, 2 INV, 4 NAND2, 2 NOR2), 4 pins rewired
   eco: the change's endpoints at the start, setup 128.8 ps, hold 18.7 ps; after the change, setup 69.6 ps, hold 18.7 ps
   eco: 10 spare cells used, 24 nets rerouted, 0 cells added, 0 moved, 0 removed, 0 resized

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (sign-off)
     - ECO 2 (run 19)
     - Spare level
     - ECO 3
   * - Verdict
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
   * - Setup slack, SS
     - +50.1 ps
     - +50.1 ps
     - +50.1 ps
   * - Hold slack, SS and FF, both modes
     - +8.0 ps
     - +6.4 ps
     - +6.4 ps
   * - ``sch`` port registers from the mean, SS
     - 44.4 ps
     - 44.4 ps
     - 44.4 ps
   * - Frozen against its start
     - placement, pins, clock tree
     - placement, pins, pin order, outline, clock tree (18 spare flops excepted)
     - base layers, pins, pin order, outline, clock tree
   * - Cells added, moved
     - 166, 0 (from the base)
     - 194, 0 (from ECO 2)
     - 0, 0 (from the spare level)
   * - Nets rerouted
     - 525
     - 128
     - 24
   * - Power at the workload, TT
     - 105.7 mW
     - 105.8 mW
     - 105.8 mW
   * - Static IR drop, VDD and VSS
     - 1.02%, 0.78%
     - 1.02%, 0.78%
     - 1.02%, 0.78%
   * - Utilization, routed
     - 48.4%
     - 48.5%
     - 48.5%
   * - Coverage, lines and branches
     - 99.9%, 98.9%
     - 99.9%, 98.9%
     - 99.9%, 98.9%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Sign-off's lines for ECO 3::

   PASS  frozen: base_layers, pins, pin_order, outline, clock_tree with 0 changes
   PASS  goals: cells_added 0 (at most 0), cells_moved 0 (at most 0)
   PASS  equiv: 13342 of 13342 registers' next states proved equal to the synthesised netlist
   setup/func/SS   +50.1 ps, u_lane0.u_rate_pipe.x2_cut_sum[6] to u_lane0.u_rate_pipe.w_context[12]
   hold/func/FF    +6.4 ps, spare_g10_flop to u_lane1.u_ctx_store.gen_bank[3].buffer_word[84] SI
   SIGNOFF PASS velella_rp_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks on both new layouts passed: the four-state run and the scan shift of all 16 chains, with the
``clk`` chains at 888 or 889 flops; the clock report, ``sch`` registers at 213.8 to 240.1 ps at SS, 50.6 ps from
the mean; SLVT 6.2%; the floorplan and scan check; the supply pins, each rail with ECO 2's 24 shapes on M7; and
the spare-cell check::

   spare-cells: PASS, 180 of 180 spares in 18 groups, 0 used and 180 unused, 22.045 um2, placed within 6 um of their groups' centres
   spare-cells: PASS, 180 of 180 spares in 18 groups, 10 used and 170 unused, 22.045 um2, placed as in build/spare/pd/final.def

The spare-cell check failed on four faulty copies of the spare level (a spare moved, a spare of another master,
an unused spare with one input off its tie net, and a used-list naming a spare that is not in use), as the
released-DEF and supply-pin checks did on a changed DEF and a moved strap. The read-back of the spare level's
views in OpenSTA gave setup +40.4 ps at SS and hold +6.6 ps at FF in mode ``func``.

ECO 3's worst paths are not the change's: its 38 registers keep +69.6 ps of setup and +18.7 ps of hold by the
stage's extraction, and the worst hold of both levels is the scan link from a spare flop above.

Once the record rows were committed (commit 00547e4), ``make release`` ran the sign-off of each level under
the release bars on the same layouts, which compare every figure with the record. It passed in 92 minutes::

   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release passed

Not checked here: the power and the IR drop rest on the typical-only SRAM views, and capture in test mode has
no sign-off mode, as for the released revisions. ECO 3 was not laid out on the 1 GHz grade.
