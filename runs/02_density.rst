Run 02: placement density
=========================

With the centre gap closed (24.3 um pair gaps), the same netlist was placed at target densities of 0.55, 0.65
and 0.75, each with three seeds of the global placer. The design is 46% full at the floorplan, and standard
cells take only a quarter of the area left between the macros, so the density decides how tightly the placer
packs each lane.

Results
-------

.. list-table::
   :header-rows: 1

   * - Density
     - WNS by seed (ps)
     - Worst units
   * - 0.55
     - -75.8, -8.4, -32.3
     - lane 1 scheduler queue, lane 0 sweeper
   * - 0.65
     - -8.7, -6.1, -31.1
     - lane 1 scheduler queue and rate pipeline, lane 0 arbiter
   * - 0.75
     - 1.0, -32.1, -62.6
     - lane 0 sweeper, lane 1 rate pipeline

The spread between seeds is larger than that between densities, so each setting was judged on its three
seeds. A density of 0.65 gave the best worst case (-31.1 ps) and the best median (-8.7 ps). At 0.75 the share
of the die above the router's capacity rose from 1.0% to 2.0%. No run overflowed.

Decision
--------

The target density is 0.65. The picture is of seed 1: the cells gather in a vertical stripe through each
lane's pair gap and its south band, and the outer channels hold little logic.

.. image:: 02_density.png
   :width: 100%
