Run 05: first routes, macro seams and strap vias
================================================

The first route of the placed layout (build/backend/F) ended with 102 violations that the router could not
remove, and the extraction after it stopped on two shorts. None was in the logic. All stood at fixed
shapes: 84 at the via arrays between M6 and M7 on one straddling strap, and 18 on M4 where two SRAMs
touched. ::

   violation type: Cut Spacing
           srcs: net:VSS
           bbox = (177.1400, 138.2640) - (177.1600, 138.2960) on Layer V6
   violation type: Short
           srcs: net:_014101_ net:VSS
           bbox = (38.9280, 87.4080) - (38.9530, 87.4320) on Layer M4
   violation type: Metal Spacing
           srcs: inst:u_lane0.u_ctx_store.gen_bank\[3\].u_high.u_macro inst:u_lane1.u_ctx_store.gen_bank\[3\].u_high.u_macro
           bbox = (133.3600, 45.3600) - (133.3800, 87.3600) on Layer M4

Diagnosis
---------

The two macros of each bank pair were stacked flush. The lowest pin of the upper macro lies 48 nm above
the seam, the lower macro's M4 obstruction ends at the seam, and the kit asks 72 nm between wide metal and
a wire, so the router could reach that pin only by breaking a rule. The inner columns of the two lanes
stood 20 nm apart at the centre line, which breaks the same rule between the two obstructions.

An M7 strap at x = 177.36 um crossed the edge of the macro grid of lane 1's second tag macro. Each grid
set its own via array on its part of the strap, 52 nm apart, which is under the V6 spacing.

Fix
---

The macro stage now stands the two macros of a column one grid step (2.16 um) apart, which keeps their
pins on the M4 tracks, and the lanes' inner columns 0.24 um apart, inside both keep-outs. The middle band
grew from 84.00 to 86.16 um. The floorplan check counts a gap that the keep-outs cover as closed, as the
old 0.11 um limit meant to. The grid stage moves the M7 straps in steps of 0.108 um until none crosses a
macro grid edge, which gave an offset of 4.128 um in place of 2.4 um.

The first route also placed 766,543 filler cells after routing, all of the two narrowest sizes, and
wrote a DEF of 137 MB. The route stage now fills with the decap cells too, before detailed routing so that
the router sees their M1 shapes. Global routing now leaves M6, whose supply straps block tracks, a tenth of
its capacity in reserve in place of a quarter, after 124 gcell edges there ended over the reduced capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - First route
     - After the fix
   * - Router violations left
     - 102
     - 0
   * - V6 cut spacing at the strap
     - 84
     - 0
   * - M4 spacing and shorts at macro seams
     - 18
     - 0
   * - Extraction faults
     - 2
     - 0
   * - Gcell edges over the reduced capacity
     - 127
     - 0
   * - Filler instances
     - 766,543
     - 115,198
   * - Final DEF
     - 137 MB
     - 82 MB
   * - Setup and hold slack after routing (ps)
     - not extracted
     - +34.1, +8.8

The placement of the new floorplan gave -36.7 ps of setup slack on placement estimates, against -24.3 ps
in run 04, within the spread between seeds. The floorplan check passes on it, and its known bad case
still fails.

.. image:: 05_routed.png
   :width: 100%

Unchecked
---------

The sign-off command's routing check was started on the first route and stopped after one strip, when
the cause was already known. Its first strip listed the same seam marker at y = 87.36 um.
