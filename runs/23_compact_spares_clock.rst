Run 23: the compact derivative with its spare pool and its clock tree
=====================================================================

Run 23 laid out the compact derivative of run 22 (tags at the centre) with the south pins at 0.288 um, the
mask revision's spare pool as a stage of its flow, and the clock settings below, to GDS in the development
build folder. Its whole sign-off is the second part of this record.

Spare pool
----------

The spare stage runs after detailed placement and plans the pool on the placed layout (``flow/spares.tcl``,
``scripts/spare_pool_placed.py``), so the clock tree builds the 18 spare flops in as sinks and the route stage
repairs their scan links with the rest. The first plan took the centre of the cells that write ``rt`` in X2 as
the X2 anchor, as the mask revision took the centre of its gate patch. In the derivative these cells stand on
both sides of a lane's inner bank pair, because the W register's ``rt`` bits are placed on both sides. Their
centre fell on the macros, and the X2 groups of lane 0 went to tiles 20 to 33 um from it. Each X2 group now
takes the usable tile nearest to any of the writers:

.. code-block:: text

   spare_pool_placed: 26 cells write rt in X2 in lane 0
   spare_pool_placed: group 00 in tile (10, 8) at (84.2, 67.9) um for the x2 of lane 0, 6.1 um from the nearest of 26 cells, free 113.3 um, routing use 0.45
   spare_pool_placed: 18 groups of 10 cells, 180 cells; tiles of 8 um above 0.76 routing use (the top 10%) and within 3 um of the 4 regions are left out
   spares: 180 cells placed, 0 cells of the layout moved by legalization, the farthest 0.00 um; the farthest spare stands 2.21 um from its group's planned centre

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Anchor
     - Lane 0 groups
     - Lane 1 groups
     - Distance to the anchor
   * - X2 (cells that write ``rt``)
     - 00, 01, 02
     - 09, 10, 11
     - 3.4 to 10.9 um from the nearest writer
   * - Operand select
     - 03, 04
     - 12, 13
     - 15.7 to 25.7 um from the centre
   * - Arbiter
     - 05, 06
     - 14, 15
     - 6.0 to 11.8 um
   * - Request queue
     - 07
     - 16
     - 14.7 and 8.4 um
   * - Miss queue
     - 08
     - 17
     - 29.3 and 2.2 um

The chosen tiles' routing use in the trial route is 0.32 to 0.76, at or under the bound that leaves out the top
tenth. The spare flops hang on ``clk``, not on the nearest register's clock net, which can come from a clock
gate. Mended to 10 ps at global route, the worst spare link read 9.2 ps after extraction in a first layout, so
the links are mended to 12 ps there.

Clock tree
----------

With the base's clock settings the own clock report failed (run 22). The derivative's tree takes 8 levels and
33,461 um of wire where the base's takes 7 and 27,136 um (latency 249.1 to 271.4 ps by the tree builder, against
231.0 to 253.8 ps), because the back-to-back columns leave it no room for buffers down the middle of a lane. The
``sch`` port registers must arrive by 250 ps and within 55.6 ps of the mean of all registers, so with the mean
near 280 ps they have a window of about 25 ps, and their own spread is 15 to 24 ps. The runs below differ from
the row above them in the settings named, from the same placement, and are judged by the own clock report on
the routed layout (slow corner, extracted).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Twin settings
     - ``sch`` min (ps)
     - ``sch`` max (ps)
     - Mean (ps)
     - Report
   * - Base: one BUFx8 twin a leaf
     - 
     - 251.5
     - 
     - fail (60.6 from the mean)
   * - Grade's: twins by load, band, 2 levels, 35 ps lead, no pool
     - 230.8
     - 246.2
     - 271.2
     - pass
   * - the same with the pool
     - 237.5
     - 252.6
     - 280.6
     - fail
   * - 42 ps lead
     - 230.5
     - 253.4
     - 279.6
     - fail
   * - no band, 35 ps lead
     - 238.0
     - 253.0
     - 279.6
     - fail
   * - no band, 44 ps lead
     - 230.9
     - 254.8
     - 280.2
     - fail
   * - no band, 3 levels, 40 ps lead
     - 234.5
     - 249.9
     - 289.5
     - pass (55.1 from the mean)
   * - the same, twins BUFx4 and stronger, lead BUFx4
     - 236.3
     - 253.2
     - 279.3
     - fail
   * - 48 ps lead
     - 224.3
     - 247.3
     - 279.9
     - fail (55.7 from the mean)
   * - lead BUFx2 or BUFx4, 46 ps lead
     - 226.0
     - 246.9
     - 280.3
     - pass (54.3 from the mean)

The twins are tuned on placement estimates, and on this tree their offset from the mean moved 6 to 10 ps
later between the estimate and extraction, against 3 ps on the grade. Registers pulled into the band after the
tree came late again, so the band was dropped, and weak twins were taken from a third level above their leaf
(the final layout feeds every twin from the second). Two runs
with the SRAM clocks fed at their own level instead of a level up gave 250.5 ps and 58.7 ps from the mean, and
one with larger sink clusters gave a tree of 9 levels and 259.8 ps, all fails.

The layout with 3 levels and a 40 ps lead passed the own checks and went to a whole sign-off, which failed the
clock slew::

   FAIL  slew/func/TT: 74.01 ps (at most 60), u_lane1.u_sch_queue.count[0]$_DFF_P_/CLK; 90 of 13342 pins over
   SIGNOFF FAIL velella_rp_compact (not signed off): 28 passed; failed: clocks

Every one of the 90 pins is an ``sch`` port register. To reach the target from three levels up, the tuning had
taken BUFx2 and BUFx3 twins, each driving up to 40 registers over the long wire from its feed, and the edge at
the registers was 84.7 ps at SS after extraction. The placement estimate of that edge was 14 to 35 ps, so a slew
bound on the estimate alone does not catch it. The twins are now BUFx4 or stronger, and a weak cell may only be
a lead with one load. With strong twins the offset from the mean moved about 6 ps from the estimate to
extraction, so the twins aim 46 ps ahead of the mean for an arrival about 40 ps ahead. The worst register clock
edge is then 40.5 ps at SS, and no register clock pin is over 65 ps at SS (the 90 pins of the failed layout were
those over 65 ps at SS). The other figures of that sign-off: setup +13.1 ps at SS, hold +4.8 ps at FF, port
registers up to 51.7 ps from the mean (limit 55.6 ps), IR drop 0.99%, power 105.6 mW (estimate).

The margins of the last row are 3.1 ps to the 250 ps limit and 1.3 ps to the mean bound. A change to the
derivative's netlist, placement or tree must be judged again by the own clock report.

Routed layout
-------------

Global route +18.2 ps setup and +8.7 ps hold, no overflow. Detailed route 0 violations, +32.6 ps setup and
+5.2 ps hold by the flow's extraction. The spare links got 4 hold buffers, and the worst reads 15.7 ps after
extraction. Own checks on the routed layout (``make own-checks-compact``), all pass:

.. code-block:: text

   XPROP PASS
   SCAN PASS
   sch port registers         258     226.0     238.8     246.9      20.8           54.3
   PASS SLVT share 7.8%, at most 28%
   utilization at floorplan 54.98% (core 239.652 x 160.380 um)
   utilization of the layout 57.31% (cells 9292.3 um2, macros 12736.1 um2, left out 60769 DECAP, 32896 FILLER, 5011 TAPCELL)
   south pins 618, closest 0.288 um apart
   floorplan check: 0 failures
   spare-cells: PASS, 180 of 180 spares in 18 groups, 0 used and 180 unused, 22.045 um2, placed within 6 um of their groups' centres

The hand-off views of the first layout of this run were written and read back in OpenSTA without a miss.

Hold buffers
------------

Hold is repaired on global routes only, with the SRAM clocks a level up, as on the 1 GHz grade
(``scripts/hold_buffers.py``, which counts the buffers of a hold chain by what the chain drives):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cause
     - ECO 2 (release 1.4)
     - Compact derivative
   * - Scan inputs
     - 2,131
     - 3,195
   * - Register data inputs
     - 987
     - 600
   * - Logic
     - 1,101
     - 519
   * - SRAM inputs
     - 883
     - 177
   * - Output ports
     - 9
     - 60
   * - Logic and scan input
     - 8
     - 55
   * - Scan enable
     - 1
     - 0
   * - All
     - 5,120
     - 4,606

The SRAM clocks fed a level up take most of the SRAM inputs' buffers away, and repair on global routes only
takes half of those on logic, as on the grade. The scan inputs take 1,064 more. The derivative's tree spreads
its registers over 85 ps where the base's spreads them over 78 ps, and a scan link from a late register to an
early one, whose SI hold and the 8 ps uncertainty exceed a flop's fast clock-to-output, needs a buffer. The
``sch`` output registers, 40 ps ahead of the mean, account for the output ports' 60, because an output's minimum
delay counts from the mean arrival. These causes were read from the counts and the clock report, not traced
path by path.

Sign-off
--------

The whole sign-off of this layout (``make signoff-compact`` with ``--record``, in the development build) gave::

   PASS  clocks       13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS velella_rp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First clock settings
     - Twins of BUFx4 and stronger
   * - Verdict
     - fail (clock slew)
     - SIGNOFF PASS
   * - Setup at SS
     - +13.1 ps
     - +33.7 ps
   * - Hold at FF
     - +4.8 ps
     - +4.2 ps
   * - Worst register clock edge at TT
     - 74.0 ps (limit 60)
     - 40.4 ps
   * - Port registers from the mean at SS
     - 51.7 ps
     - 47.8 ps (limit 55.6)
   * - IR drop, power (estimates)
     - 0.99%, 105.6 mW
     - 0.99%, 105.6 mW
   * - DRC, die area, utilization
     - 0, 40,182 um2
     - 0, 40,182 um2, 57.7%

The record's rows were written by this run, and the clean ``make signoff`` that follows writes them again.
Not run on this layout: its hand-off views (the first layout's were read back without a miss), and the release
runs.
