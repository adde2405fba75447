Run 03: parameter copies on the lane's spine
============================================

A newer netlist (8,417 um2 of cells) made lane 0's sweeper the worst place in every seed, at -87 to -139 ps,
while lane 1's sweeper kept +59 ps. The floorplan is symmetric, so the difference came from placement. ::

   u_lane0.u_sweeper.valid$_DFFE_PP_/D   1007.68 1094.96  -87.28 (VIOLATED)
   u_lane0.u_sweeper.age[4]$_DFFE_PP_/D  1035.51 1053.18  -17.67 (VIOLATED)

Diagnosis
---------

The sweeper's timer check compares its gap counter with the lane's copy of the timer interval, and its start
depends on the arbiter's grant in the same cycle. Lane 0's copies of the parameters (lane0_params) and of the
time (lane0_now) were placed toward the configuration unit at the east edge, and the sweeper followed them into
the lane's inner channel and beyond the centre line, at (154, 73), while the arbiter stood in the pair gap at
(60, 130). The loop from the sweeper through the arbiter and back crossed about 75 um twice. Lane 1's copies
are near the configuration unit anyway.

Stronger net weights in timing-driven placement (weights up to 10 on the worst 20% of nets) did not help
(-36.0, -153.5 and -147.7 ps).

Fix
---

Each lane's 165 copy registers are now held in a region of their own, a square of 40% density centred in the
lane's pair gap halfway down the middle band, between the sweeper in the north band and the rate pipeline in
the south band. The wire from the configuration unit to the copies takes a whole cycle, which it has.

.. list-table::
   :header-rows: 1

   * - Seed
     - Copies free (ps)
     - Copies on the spine (ps)
   * - 1
     - -87.3
     - -20.4
   * - 2
     - -100.4
     - -45.6
   * - 3
     - -138.5
     - -24.3

Lane 0's sweeper and arbiter now have +83 ps or more. The worst paths are in the rate pipeline (X1 to X2 and
the rate cut's last stage). The flow as committed gave -10.6 ps worst and -21.7 ps total on the newest netlist.
The share of the die above the router's capacity rose from about 1% to 3 to 4%, around the copies and over the
inner columns, with no overflow.

Margins kept for the engineering changes
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ps)
     - Target (ps)
   * - Arbiter grant (to a_slot)
     - +103.0
     - 60
   * - Rate cut's last stage (x2_cut to w_context)
     - +8.6
     - 60

The rate cut's last stage misses its margin by 51 ps. Its path is logic, not wire: a carry-propagate add of
the cut's sum and carry, the clamp at the minimum rate and the outcome select, 22 cells with under 3 fF on
most nets. It needs a change to the RTL or to synthesis.

Unchecked
---------

The stage stops after its reports because the constraints leave two endpoints untimed, the first stages of
the two reset synchronizers (u_core_reset.stage[0] and u_tb_reset.stage[0]), so make does not reach the floorplan
check. Run by hand on this layout, the check passes: utilization at the floorplan 45.99%, core aspect 1.500,
chains of 887 and 888 flops on clk and 14 on tb_clk. Placement density near the two engineering-change paths
was not measured.

.. image:: 03_before.png
   :width: 49%

.. image:: 03_after.png
   :width: 49%
