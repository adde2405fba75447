Run 19: make signoff of the three revisions and the 1 GHz grade from a clean checkout
=====================================================================================

A fresh clone of commit b0c0529 ran ``make signoff`` with an empty build folder. It built the base, ECO 1, ECO 2
and the 1 GHz grade to GDS, found the three released DEFs equal to those of release 1.2, laid out the test change
of new flops, wrote and read back the hand-off views of all four, and then ran the whole sign-off of each level
with ``--record`` and the project's own checks on each layout. It took 110 minutes: 17.7 to the end of the
read-back and 92 for the four sign-offs, the own checks and the two failing cases of the new checks.

The released revisions came out byte for byte as in release 1.2::

   released-defs: base equals release 1.2 (4009f295)
   released-defs: eco1 equals release 1.2 (c9fd4b57)
   released-defs: eco2 equals release 1.2 (52e9aefb)

and their sign-off figures equal run 16's. The grade's layout is that of attempt 2 in run 18, rebuilt from the
committed settings to the same DEF (SHA-256 ``69656ecd``).

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Figure (sign-off)
     - Base
     - ECO 1
     - ECO 2
     - 1 GHz grade
   * - Verdict
     - SIGNOFF PASS, 28
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
     - SIGNOFF PASS, 29
   * - Period of ``clk``
     - 1.111 ns
     - 1.111 ns
     - 1.111 ns
     - 1.0 ns
   * - Setup slack, SS
     - +40.5 ps
     - +42.7 ps
     - +50.1 ps
     - +27.1 ps
   * - Hold slack, SS and FF, both modes
     - +8.0 ps
     - +8.0 ps
     - +8.0 ps
     - +5.1 ps
   * - ``sch`` port registers from the mean, SS
     - 44.4 ps
     - 44.4 ps
     - 44.4 ps
     - 40.5 ps
   * - Power at the workload, TT
     - 105.7 mW
     - 105.7 mW
     - 105.7 mW
     - 117.5 mW
   * - Static IR drop, VDD
     - 1.02%
     - 1.02%
     - 1.02%
     - 1.13%
   * - Synthesized cells
     - 47,465
     - 46,941
     - 47,382
     - 48,128
   * - Utilization, routed
     - 48.4%
     - 48.4%
     - 48.4%
     - 48.3%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Sign-off's lines for the grade::

   PASS  frozen       3 of 3 items passed, 216 s
   PASS  slack        36 of 36 items passed, 256 s
   PASS  clocks       13 of 13 items passed, 1327 s
   PASS  mutants      2 of 2 items passed, 1417 s
   PASS  ir           2 of 2 items passed, 1466 s
   SIGNOFF PASS velella_rp_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS   +27.1 ps, sch1_req_valid to u_lane1.u_sch_queue.in_ready
   hold/func/FF    +5.1 ps, a scan link of lane 0's miss queue (gen_fill[6].store[62] to gen_fill[5].store[62] SI)
   port_skew/func/SS/clk   40.5 ps (at most 50), u_lane1.u_sch_queue.out_data[16] at 203.1 ps, mean 243.6 ps
   slew/func/TT    55.9 ps (at most 60)
   drop/VDD        1.13 % (at most 3), 7.92 mV at lane 0's tag macro

The own checks of the grade::

   sch port registers   258   219.8   231.8   239.7   19.9   43.2   (SS, own clock report)
   sch port registers   258   131.8   142.8   149.6   17.8   33.0   (FF)
   PASS SLVT share 9.8%, at most 28%
   scheduler port registers within 18.9 um of the north edge
   floorplan check: 0 failures
   supply pins: VDD has the reference's 24 shapes on M7
   supply pins: VSS has the reference's 24 shapes on M7
   XPROP PASS, SCAN PASS

The read-back of the grade's hand-off views in OpenSTA::

   readback: 1g func slow: setup 27.8 ps, hold 10.5 ps, 2 endpoints without a clock, 2 of them bounded by an exception
   readback: 1g func fast: input hold 6.3 ps, sch0_req_flow[17] to u_lane0.u_sch_queue.skid_data[39]$_DFFE_PP_/D
   readback: 1g func fast: setup 115.6 ps, hold 5.9 ps, 2 endpoints without a clock, 2 of them bounded by an exception
   readback: 1g shift fast: setup 925.6 ps, hold 5.9 ps, 0 endpoints without a clock, 0 of them bounded by an exception

Once the record rows were committed (commit fda0bd3), ``make release`` ran the sign-off of each level under
the release bars on the same layouts, which compare every figure with the record. It passed in 90 minutes::

   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS velella_rp_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   make release passed

Not checked here: the power and the IR drop rest on the typical-only SRAM views, and capture in test mode has
no sign-off mode, as for the released revisions. The grade's port registers sit 6.8 ps inside the 50 ps bound and
10.3 ps under the 250 ps limit by the own clock report.
