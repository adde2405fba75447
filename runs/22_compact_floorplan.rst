Run 22: the compact derivative's floorplan
==========================================

The compact derivative takes ECO 3's RTL, synthesized anew (47,774 cells, 13,324 registers, 8,396.8 um2 of
standard cells with scan flops at the floorplan), onto a die fixed at 243.972 by 164.700 um (40,182 um2). The
starting utilization follows at 54.98%. The base's bands do not fit this core, so two arrangements from the
plan were placed and globally routed before either went on to detailed routing.

Arrangements
------------

Tags at the centre
  Each lane keeps its four data columns as two facing pairs, with the pairs back to back. The lane's two tag
  macros stand stacked like a bank pair in a fifth column against the centre line, back to back with the inner
  data column, and the two lanes' tag columns face each other across one centre channel of 16.45 um. The data
  channels are 17.2 and 18.2 um wide, the south band 41.04 um and the north band 33.18 um.

Tags in the north band
  The base's arrangement with 17.7 um data channels and a pair gap of 17.4 um. The tags stand over the inner
  columns, which leaves a south band of 25.92 um, so each lane's miss queue (3,190 cells) was fenced into the
  north band over the lane's outer half.

The first floorplan with the tags at the centre stopped in the power grid stage::

   Error: pdn.tcl, 48 no M7 strap offset keeps clear of the macro grid edges

Ten columns, four of them in back-to-back pairs, put 40 macro grid edges across the 5.4 um strap pitch. Only
offsets of 0.086 to 0.090 um kept every strap 0.32 um clear of every edge, and the stage tries offsets in steps
of 0.108 um. The macro stage now takes the strap offset as a setting (3.696 um, the middle of the window that
clears both columns at the core edges) and moves each other column outward by 0.108 um steps, from the centre
line, until its grid edges are clear. Lane 0's column 2 moved four steps and lane 1's five.

Placement and trial global route
--------------------------------

Slow corner with placement parasitics, scan flops and clock gates, OCV and uncertainty, ideal clocks. Routing
use is the trial global route's on M2 to M4 by band and lane (``scripts/routing_regions.py``, tiles over the
macros left out), lane 0 first. The tags-north arrangement and the first tags-at-centre placement had the south
pins at 0.240 um (see below); the use figures of the centre arrangement come from its placement with the pins
at 0.288 um (-31.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Tags at the centre
     - Tags in the north band
   * - Worst setup, TNS
     - -31.7 ps, -419.5 ps
     - -73.3 ps, -3,091.4 ps
   * - Worst paths
     - lane 1's W context and X2 rate registers
     - lane 1's request queue and ``sch1_rsp_flow`` outputs
   * - Overflow
     - 0
     - 0
   * - Use of M6, M7 (whole die)
     - 20.0%, 11.3%
     - 28.7%, 22.6%
   * - North band, mean and worst tile
     - 24.0% and 23.4%, worst 55.7%
     - 38.5% and 37.9%, worst 93.7%
   * - Channels
     - 55.9% and 54.9%, worst 94.3%
     - 61.1% and 61.6%, worst 97.3%
   * - South band
     - 21.5% and 25.8%, worst 54.4%
     - 26.0% and 29.6%, worst 83.3%

With the tags in the north band, the miss queue crowds the request queues away from the scheduler pins, the
response registers sit farther from their ports, and every band is busier. The tags at the centre were kept.
Pictures of both placements: ``runs/22_compact_place.png`` (centre) and ``runs/22_compact_tags_north_place.png``.

Route and sign-off without the pool
-----------------------------------

The centre arrangement then went through the clock tree and routing with the base's clock settings and no
spare pool. Global route: +25.7 ps setup, +9.2 ps hold, no overflow (M3 24.7%, M4 26.0%). Detailed route:
0 violations, +31.0 ps setup and +6.8 ps hold by the flow's extraction. A whole sign-off of that layout
(without ``--record``) passed every check but the record, which had no row yet::

   PASS  frozen       1 of 1 items passed, 132 s
   PASS  slack        36 of 36 items passed, 526 s
   PASS  drc          3 of 3 items passed, 2228 s
   SIGNOFF FAIL velella_rp_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Its figures: setup +34.8 ps (SS), hold +5.3 ps (FF), port skew 31.2 ps, IR drop 0.99%, power 105.5 mW (TT,
estimate), die 40,182 um2, 0 DRC.

Two faults of that layout were found by the project's own checks:

- The south pins stood at 0.240 um, not the 0.288 um set. The pin stage floors the pitch to whole M5 tracks,
  and 0.288 / 0.048 is 5.999... in floating point. The floor now has a small tolerance. The base's and the
  grade's pin stages write the same DEF as before. The derivative's floorplan check failed the old layout
  (``FAIL south pitch: cmu1_fill_data[125] and cmu1_fill_data[124] are 0.240 um apart, under 0.288 um``).
- The own clock report failed: the ``sch`` port registers came 251.5 ps after the clock edge (limit 250 ps)
  and 60.6 ps from the mean arrival (limit 55.6 ps). Run 23 gives the cause and the fix.

Not run on this layout: the hand-off views. The tags-north arrangement was not routed.
