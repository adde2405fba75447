Run 04: scheduler output registers at the north edge
====================================================

The floorplan check measures how far the scheduler's port registers lie from the north edge, since the
scheduler's 722 ps budget leaves 389 ps inside the block. On the layout of run 03 it failed on one register::

   FAIL scheduler: u_lane1.sch_rsp_valid$_DFF_P_ at port sch1_rsp_valid is 75.6 um from the north edge

Diagnosis
---------

The response registers load from the W stage in the south band and drive only their port. With ideal clocks
the output path still had +185 ps, so timing-driven placement felt no pull and left the register halfway
between its two ends. After the clock tree that margin shrinks by the register's clock skew, and the plan
keeps these registers within about 20 um of the edge.

Fix
---

The pin stage traces each scheduler output back through buffers to its register and holds the 35 registers of
each lane in a strip four rows deep under that lane's scheduler pins. The wire from the W stage to the strip
takes a whole cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Farthest scheduler port register (um)
     - 75.6
     - 11.6
   * - WNS (ps)
     - -10.6
     - -24.3
   * - Rate cut's last stage (ps)
     - +8.6
     - +14.4
   * - Arbiter grant (ps)
     - +103.0
     - +110.3
   * - Die above routing capacity
     - 3.1%
     - 3.7%

The change in the worst slack is within the spread between seeds seen in runs 02 and 03. The worst paths are
still in the rate pipeline's X1 to X2 stage (x2_refill_sum, x2_rate) and its last stage (w_context), all logic
of full adders and carry chains. The floorplan check passes on this layout.

The stage's constraint gate had stopped runs 03 and 04 on the first stages of the two reset synchronizers,
which check_setup lists as unconstrained although a set_max_delay from the reset pin bounds them, and which the
sign-off's early run (constrained, 19 of 19 items) accepts. The gate now lets an endpoint through when a timed
path reaches it. With the cfg output delays taken out of a copy of the constraints it still stopped, on 69
endpoints.

.. image:: 04_scheduler_outputs.png
   :width: 100%
