Run 18: the 1 GHz grade's scheduler registers in their clock window, and its hold buffers by cause
==================================================================================================

Attempt 1 (run 17) met setup in the flow, but the latest ``sch`` port register arrived at 250.9 ps at SS, past
the specification's 250 ps, while the sign-off allows these registers 50 ps from the mean arrival (5% of the
period). With the mean near 260 ps, the window is about 40 ps wide, and the port registers spread over 38.2 ps.
The clock report lists them by the twin buffer that clocks them a level ahead of their leaf:

.. code-block:: text

   clkbuf_sch_16 BUFx8_ASAP7_75t_L   n=  2 min 212.7 max 212.7
   clkbuf_sch_1  BUFx8_ASAP7_75t_L   n= 25 min 223.5 max 224.9
   clkbuf_sch_10 BUFx8_ASAP7_75t_L   n= 24 min 239.5 max 240.1
   clkbuf_sch_8  BUFx8_ASAP7_75t_L   n= 40 min 248.3 max 250.9

Two causes show: every twin is the same BUFx8 whatever its load (2 to 40 registers), and the twins' parents
stand at different depths of the tree. The same layout had 4,765 hold buffers. Counted by what their chain
drives, 2,135 stood on scan inputs, 662 before SRAM inputs, 1,082 before logic (most of it the address and data
selection into the SRAMs), 804 on register data and 70 on outputs. 2,897 of them came from the clock-tree
stage, which repairs hold on placement parasitics.

Each idea below was judged on the routed layout of one run of about five minutes, from the same netlist, with
the flow's extraction. Setup is the worst at SS over both modes, hold the worst at FF over both modes, and the
``sch`` figures come from the own clock report.

.. list-table::
   :header-rows: 1
   :widths: 30 10 8 10 22 20

   * - Layout
     - Setup
     - Hold
     - Hold buffers
     - ``sch`` registers at SS
     - Note
   * - attempt 1 (run 17)
     - +19.8
     - +6.5
     - 4,765
     - 212.7 to 250.9, 46.6 from the mean
     - fails 250 ps
   * - twins sized by load
     - +18.7
     - +7.2
     - 4,787
     - 214.1 to 247.0, 45.2
     - sign-off timing: +24.8, +4.3, clocks PASS
   * - and no hold repair at the clock-tree stage
     - +13.0
     - +0.4
     - 3,411
     - not run
     -
   * - sized, SRAM clocks a level up
     - +16.4
     - +8.2
     - 3,960
     - 212.3 to 249.8, 48.2
     - SRAM-input buffers 664 to 221
   * - and twins tuned 25 ps ahead of the mean
     - +8.8
     - +7.8
     - not counted
     - 233.2 to 252.1, 27.2
     - late twins could not come earlier
   * - and twins may feed a level further up
     - +11.1
     - +7.7
     - 4,234
     - 233.1 to 247.4, 30.2
     -
   * - the same without clock-tree hold repair
     - +16.9
     - +5.4
     - 3,245
     - 232.8 to 248.4, 30.5
     -
   * - tuned 35 ps ahead, hold repaired to 8 ps
     - +20.6
     - +6.8
     - 3,708
     - 220.9 to 239.8, 43.2
     - two registers 20.2 um from the edge
   * - and registers pulled to a 16 um band before the tree
     - +12.1
     - +5.7
     - 4,035
     - 237.4 to 262.0, 44.9
     - tree of eight levels, 18 ps later
   * - registers pulled after the tree (attempt 2)
     - +18.5
     - +5.9
     - 3,678
     - 219.8 to 239.7, 43.2
     - every own check passes

The changes kept in attempt 2, all in the grade's settings and all off for the released revisions:

- Each twin is first sized by its load (BUFx4 up to 4 registers, BUFx8 up to 24, BUFx12f above) and then tuned:
  with the tree built and placement parasitics, it takes the cell, or a pair of cells in series, and the feed
  (one or two levels above its leaf) that brings its latest register nearest 35 ps ahead of the mean. The
  placement estimate put the tree about 15 ps late but every twin's offset from the mean within about 3 ps of
  the extracted one, which is what the tuning relies on. Aimed 25 ps ahead, the latest register came 248.4 ps
  after extraction, too close to 250. The ``sch`` registers now spread 19.9 ps instead of 38.2.
- The SRAMs' clock buffers are fed a level above the nearest leaf. The SRAM views ask 50 ps of hold at every
  input, so with the SRAM clock at the level of the surrounding registers the address and data paths needed
  buffers; the worst path into an SRAM had 68.5 ps of setup to give, and the worst out of one over 300 ps. The
  buffers before SRAM inputs and the selection logic fell from 1,744 to 623.
- Hold is repaired on global routes only, and to 8 ps. Repair on placement parasitics added about a thousand
  buffers that the routed layout did not need (4,234 against 3,245 with hold met in both), and sign-off's hold
  on the second row came 2.9 ps under the flow's.
- Request-queue and response registers that placement left deeper than 16 um from the north edge are pulled up
  to that depth once the tree is built. The floorplan check allows 20 um; pulled before the tree, the changed
  placement gave a tree one level deeper.

Hold buffers by what they drive, from attempt 1 to attempt 2. The clock-tree column counts what that stage
left. The routing stage repairs hold only on global routes, so its count at global route is that of the routed
layout.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Kind
     - Attempt 1, clock tree
     - Attempt 1, global route
     - Attempt 2, clock tree
     - Attempt 2, global route
   * - scan inputs
     - 1,035
     - 2,135
     - 10
     - 2,174
   * - SRAM inputs
     - 469
     - 662
     - 0
     - 226
   * - logic before a register or SRAM
     - 985
     - 1,082
     - 0
     - 397
   * - register data
     - 387
     - 804
     - 0
     - 779
   * - outputs and the rest
     - 21
     - 82
     - 0
     - 102
   * - total
     - 2,897
     - 4,765
     - 10
     - 3,678

The released ECO 2 has 5,120. What remains has causes that the layout cannot remove, measured on attempt 2
(``scripts/hold_causes.tcl``, capture clock minus launch clock at each endpoint's worst hold path):

- scan inputs, 2,195 endpoints, median skew +4.6 ps: a scan flop's Q drives its neighbour's SI with nothing
  between, so the fast clock-to-output must cover the SI hold time and the 8 ps of hold uncertainty. The skew
  is small, so stitching by clock leaf would not remove them.
- register data, median +11.9 ps on the 72 direct endpoints: mostly the input ports, whose minimum input delay
  of 0 counts from the mean arrival, into registers that arrive after the mean.
- SRAM inputs, 226 endpoints, median -4.1 ps after the change: the 50 ps hold of the typical-only SRAM views
  itself.

The layout of the row "tuned 35 ps ahead" was signed off as a whole, in a work folder and not from a clean
checkout: SIGNOFF PASS with 29 checks passed, setup +28.5 ps, hold +6.3 ps, power 117.5 mW at the workload, and
the frozen check of its outline, pins and pin order against ECO 2 passed. Its only miss was the own floorplan
check, two registers at 20.2 um, which the pull of attempt 2 mends. The other rows were judged by the flow and
the own clock report only. Attempt 2 is signed off from a clean checkout in run 19.
