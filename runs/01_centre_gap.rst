Run 01: first placement and the centre gap
==========================================

The first placement of the synthesized netlist used a core of 262.3 by 175.0 um. The lane's spare width
after four columns and two 20 um channels was 24.3 um, which the macro script then split into a 16.2 um centre
gap between the lanes and a 16.2 um gap between each lane's column pairs. Global placement was timing driven at
a target density of 0.55.

Results
-------

The worst setup slack was -104.9 ps with -17,907 ps of total negative slack, all in lane 0. Lane 1 had the
same logic at +47 ps. ::

   u_lane0.u_sweeper.gap[2]$_DFFE_PP_/D           1045.50 1150.40 -104.90 (VIOLATED)
   u_lane0.u_sch_queue.out_data[21]$_DFFE_PP_/D   1045.71 1149.82 -104.11 (VIOLATED)
   u_lane0.u_arbiter ...                                           -92.9 (64 endpoints)

The worst path ran from the scheduler queue at the north edge (58, 161) through the arbiter to the sweeper's
gap counter, which had been placed in the centre gap at (127, 76), far below the north band. The floorplan
check also failed on this layout: after the macros were put on the 0.108 um grid, the pair gap was 16.11 um,
under the 16.16 um that a tapped row with its two keep-outs needs, and the tag macros' pins faced that gap.

Diagnosis and fix
-----------------

The centre gap drew lane logic into the middle band, away from its own band, and narrowed the pair gap below
a tapped row. The centre gap now opens only when both it and the pair gap can hold a tapped row with a margin
of two grid steps (33 um of spare width). At this core size the inner columns of the two lanes abut at the
centre line and the pair gap is 24.3 um.

Unchecked
---------

The picture and design area of this run were not kept. The netlist was replaced by a newer synthesis before
the run could be repeated.
