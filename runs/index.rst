Layout runs
===========

Each row is one layout of the synthesized netlist. Rows up to run 04 stop at placement and are judged at the
slow corner (SS, 0.63 V, 100 C) with ideal clocks and placement parasitics. From run 05 on, the clocks are
propagated, setup is judged at the slow corner and hold at the fast one (FF), on global-route estimates at
global route and on extracted parasitics after detailed routing, in both modes where the row says so. Every
row has the functional constraints, scan flops, clock gates, 5% derates and the setup and hold uncertainty.
Overflow is counted by the trial or final global route against the capacity left after the reserve for
detailed routing. The DRC count is the router's violations left after detailed routing, and for a sign-off
row also the deck's. Area is the design area of all cells, taps and macros, without fill. The netlist column
gives its standard-cell area with scan flops, which identifies the synthesis run.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist (um2)
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um2)
   * - 01 centre gap, density 0.55
     - 8,368
     - placement
     - -104.9
     - -17,907
     - 26.0
     - 0
     - not run
     - not kept
   * - 02 density 0.55, seeds 1 to 3
     - 8,368
     - placement
     - -75.8, -8.4, -32.3
     - -483, -8, -385
     - 26.0
     - 0
     - not run
     - 21,672 to 21,678
   * - 02 density 0.65, seeds 1 to 3
     - 8,368
     - placement
     - -8.7, -6.1, -31.1
     - -9, -6, -66
     - 26.0
     - 0
     - not run
     - 21,657 to 21,662
   * - 02 density 0.75, seeds 1 to 3
     - 8,368
     - placement
     - 1.0, -32.1, -62.6
     - 0, -46, -886
     - 26.0
     - 0
     - not run
     - 21,650 to 21,662
   * - 03 copies free, seeds 1 to 3
     - 8,417
     - placement
     - -87.3, -100.4, -138.5
     - -173, -607, -938
     - 25.9
     - 0
     - not run
     - 21,679 to 21,685
   * - 03 stronger timing weights, seeds 1 to 3
     - 8,417
     - placement
     - -36.0, -153.5, -147.7
     - -39, -1,090, -1,243
     - 26.0
     - 0
     - not run
     - 21,680 to 21,686
   * - 03 copies on the spine, seeds 1 to 3
     - 8,417
     - placement
     - -20.4, -45.6, -24.3
     - -290, -119, -271
     - 25.4
     - 0
     - not run
     - 21,720 to 21,732
   * - 03 copies on the spine, flow as committed
     - 8,380
     - placement
     - -10.6
     - -21.7
     - 25.9
     - 0
     - not run
     - 21,686
   * - 04 scheduler outputs in a strip at the north edge
     - 8,380
     - placement
     - -24.3
     - -376
     - 26.0
     - 0
     - not run
     - 21,671
   * - 05 first route, macros flush
     - 8,380
     - detailed route
     - +21.8 at global route
     - 0
     - +8.6 at global route
     - 127 edges
     - 102
     - 22,081
   * - 06 routed tree, BUFx24 root, no twins
     - 8,380
     - detailed route, extracted
     - +34.0
     - 0
     - +7.8
     - 0
     - 0
     - 22,146
   * - 05 and 06 as committed, macros apart
     - 8,380
     - GDS, extracted
     - +34.1
     - 0
     - +8.8
     - 0
     - 0
     - 22,155
   * - 07 first sign-off of that layout
     - 8,380
     - sign-off
     - +45.9
     - 0
     - +7.9, shift -34.7
     - 0
     - 0 and 0
     - 22,155
   * - 08 scan inputs buffered, both modes repaired
     - 8,380
     - sign-off of slack and electrical
     - +34.9
     - 0
     - +5.1
     - 2 edges
     - 0 (router)
     - 22,173
   * - 09 whole sign-off of the base
     - 8,380
     - sign-off, SIGNOFF PASS
     - +34.9
     - 0
     - +5.1
     - 2 edges
     - 0
     - 22,173
   * - 10 ECO 1 and ECO 2 on the base's routed database
     - 8,380
     - sign-off of both revisions
     - +34.8, +16.2
     - 0
     - +5.3
     - not run
     - 0
     - not measured
   * - 11 chains end on reset registers, LVT sch twins
     - 8,380
     - sign-off, SIGNOFF PASS (release)
     - +37.2
     - 0
     - +7.7
     - 3 edges
     - 0
     - 22,203
   * - 12 ECO 1 and ECO 2 on the base of run 11
     - 8,380
     - sign-off of both revisions, SIGNOFF PASS
     - +39.8, +46.3
     - 0
     - +7.7, +7.7
     - not run
     - 0
     - not measured
   * - 13 make signoff in a clean clone, all three revisions
     - 8,380
     - sign-off and release runs of base, ECO 1 and ECO 2, SIGNOFF PASS
     - +37.2, +39.8, +46.3
     - 0
     - +7.7
     - 3 edges (base)
     - 0
     - 22,203 (base)
   * - 14 ECO stage with hold repair, hand-off read-back
     - 8,380
     - ECO 1 and ECO 2 laid out again, DEFs unchanged; hand-off views read in OpenSTA
     - +36.0 (read-back, all three)
     - 0
     - +8.0 (read-back, all three)
     - not run
     - 0
     - not measured
   * - 15 make signoff under the release bars in a clean clone
     - 8,380
     - sign-off of base, ECO 1 and ECO 2 with the release bars, SIGNOFF PASS
     - +37.2, +39.8, +46.3
     - 0
     - +7.7
     - 3 edges (base)
     - 0
     - 22,203 (base)
   * - 16 ``scan_en`` free in the flow's mode ``shift``, make signoff in a clean clone
     - 8,380
     - sign-off of base, ECO 1 and ECO 2, SIGNOFF PASS, then the release runs
     - +40.5, +42.7, +50.1
     - 0
     - +8.0
     - 1 edge (base)
     - 0
     - 22,218 (base)
   * - 17 1 GHz grade, trial on ECO 2's RTL
     - 8,441
     - routed (flow's extraction)
     - -25.7
     - -691
     - +6.8
     - 3 edges
     - 0
     - 22,290
   * - 17 1 GHz grade, attempt 1: queues' valid off the data enables
     - 8,431
     - routed (flow's extraction)
     - +19.8
     - 0
     - +6.5
     - 10 edges
     - 0
     - 22,236
   * - 18 1 GHz grade, twins sized by load
     - 8,431
     - routed; sign-off timing PASS (+24.8, +4.3)
     - +18.7
     - 0
     - +7.2
     - 7 edges
     - 0
     - 22,251
   * - 18 1 GHz grade, SRAM clocks a level up, twins tuned 35 ps ahead, hold on global routes to 8 ps
     - 8,431
     - routed; whole sign-off SIGNOFF PASS (+28.5, +6.3)
     - +20.6
     - 0
     - +6.8
     - 1 edge
     - 0
     - 22,167
   * - 18 1 GHz grade, attempt 2: the same, port registers pulled to the band after the tree
     - 8,431
     - routed (flow's extraction)
     - +18.5
     - 0
     - +5.9
     - 2 edges
     - 0
     - 22,174
   * - 19 make signoff of the three revisions and the 1 GHz grade in a clean clone
     - 8,380; 8,431 (grade)
     - sign-off of base, ECO 1, ECO 2 and the grade, SIGNOFF PASS, then the release runs
     - +40.5, +42.7, +50.1; +27.1 (grade, 1.0 ns)
     - 0
     - +8.0; +5.1 (grade)
     - 1 edge (base); 2 edges (grade)
     - 0
     - 22,218 (base); 22,174 (grade)
   * - 20 spare level and ECO 3 in the development build, spare flops' chains assigned
     - 8,380
     - spare level: partial sign-off and own checks pass; ECO 3: layout, proof and partial sign-off
     - +50.1 (spare level, sign-off); +34.9 (ECO 3, flow)
     - 0
     - +3.8 (spare level, sign-off); +4.5 (ECO 3, flow)
     - not run
     - 0
     - not measured
   * - 21 make signoff of all six levels in a clean clone
     - 8,380; 8,431 (grade)
     - sign-off of base, ECO 1, ECO 2, the grade, the spare level and ECO 3, SIGNOFF PASS, then the release runs
     - +40.5, +42.7, +50.1, +50.1, +50.1; +27.1 (grade, 1.0 ns)
     - 0
     - +8.0 (base, ECO 1, ECO 2), +6.4 (spare level, ECO 3); +5.1 (grade)
     - 1 edge (base); 2 edges (grade)
     - 0
     - 22,218 (base); 22,174 (grade)
   * - 22 compact derivative, tags at the centre
     - 8,397
     - placement; then route and a whole sign-off without the pool (all but the record passed)
     - -31.7 (placement); +34.8 (sign-off)
     - -419.5 (placement); 0
     - +5.3 (sign-off)
     - 0
     - 0
     - not measured
   * - 22 compact derivative, tags in the north band, miss queue north
     - 8,397
     - placement and trial global route
     - -73.3
     - -3,091.4
     - 27.0
     - 0
     - not run
     - not kept
   * - 23 compact derivative with its spare pool, first clock settings
     - 8,397
     - whole sign-off, failed on the clock slew at the sch port registers
     - +13.1
     - 0
     - +4.8
     - 0
     - 0
     - not measured
   * - 23 compact derivative, twins of BUFx4 and stronger
     - 8,397
     - whole sign-off, SIGNOFF PASS, own checks pass
     - +33.7
     - 0
     - +4.2
     - 0
     - 0
     - not measured
   * - 25 make signoff of all seven levels in a clean clone
     - 8,380; 8,431 (grade); 8,397 (compact)
     - sign-off of the six released levels and the compact derivative, SIGNOFF PASS; release runs not run
     - +40.5, +42.7, +50.1, +50.1, +50.1; +27.1 (grade, 1.0 ns); +33.7 (compact)
     - 0
     - +8.0 (base, ECO 1, ECO 2), +6.4 (spare level, ECO 3); +5.1 (grade); +4.2 (compact)
     - 1 edge (base); 2 edges (grade); 0 (compact)
     - 0
     - 22,218 (base); 22,174 (grade); not measured (compact)
   * - 26 make signoff of all seven levels in a clean clone, then the release runs
     - 8,380; 8,431 (grade); 8,397 (compact)
     - sign-off of the six released levels and the compact derivative, SIGNOFF PASS, then the release runs
     - +40.5, +42.7, +50.1, +50.1, +50.1; +27.1 (grade, 1.0 ns); +33.7 (compact)
     - 0
     - +8.0 (base, ECO 1, ECO 2), +6.4 (spare level, ECO 3); +5.1 (grade); +4.2 (compact)
     - 1 edge (base); 2 edges (grade); 0 (compact)
     - 0
     - 22,218 (base); 22,174 (grade); not measured (compact)
   * - 27 make signoff of all seven levels in a clean clone on the changed testbench, then the release runs
     - 8,380; 8,431 (grade); 8,397 (compact)
     - sign-off of the six released levels and the compact derivative, SIGNOFF PASS, then the release runs
     - +40.5, +42.7, +50.1, +50.1, +50.1; +27.1 (grade, 1.0 ns); +33.7 (compact)
     - 0
     - +8.0 (base, ECO 1, ECO 2), +6.4 (spare level, ECO 3); +5.1 (grade); +4.2 (compact)
     - 1 edge (base); 2 edges (grade); 0 (compact)
     - 0
     - 22,218 (base); 22,174 (grade); not measured (compact)

   * - 28 the arbiter's round robin, every level laid out again (last development build)
     - not measured
     - routed, flow's own extraction; sign-off checks on some builds only
     - +37.9, +28.6, +23.8, +24.4, +24.4; +4.1 (grade, 1.0 ns); +31.8 (compact)
     - 0
     - +9.2 (base, ECO 1, ECO 2), +2.8 (spare level, ECO 3); +1.9 (grade); +5.4 (compact)
     - not read
     - 0
     - not measured
   * - 29 make signoff of the mended levels in a clean clone, stopped at the session's end
     - as run 28
     - all seven layouts rebuilt equal to run 28's, stopped during the base's sign-off
     - not read
     - not read
     - not read
     - not read
     - not read
     - not measured
   * - 30 make signoff of the mended levels in a clean clone on run 29's build folder
     - as run 28
     - sign-off of all seven levels, SIGNOFF PASS
     - +40.4, +38.5, +38.5, +38.8, +38.8; +5.7 (grade, 1.0 ns); +41.0 (compact)
     - 0
     - +8.3 (base, ECO 1, ECO 2), +2.7 (spare level, ECO 3); +1.5 (grade); +5.0 (compact)
     - not read
     - 0
     - not measured

Records
-------

- Run 01: first placement and the centre gap
- Run 02: placement density
- Run 03: parameter copies on the lane's spine
- Run 04: scheduler output registers at the north edge
- Run 05: first routes, macro seams and strap vias
- Run 06: clock tree and the scheduler ports' insertion delay
- Run 07: first whole sign-off
- Run 08: scan input buffers and shift hold
- Run 09: whole sign-off of the base revision
- Run 10: whole sign-off of the two engineering-change revisions
- Run 11: scan chains that end on reset registers
- Run 12: engineering changes on the base of run 11
- Run 13: make signoff from a clean checkout, and the release runs
- Run 14: hand-off views read back, and hold in the ECO stage
- Run 15: make signoff under the release bars from a clean checkout
- Run 16: scan_en free in the layout flow's shift mode, and make signoff from a clean checkout
- Run 17: the 1 GHz grade's trial layout, and the request queues' valid taken off their data
- Run 18: the 1 GHz grade's scheduler registers in their clock window, and its hold buffers by cause
- Run 19: make signoff of the three revisions and the 1 GHz grade from a clean checkout
- Run 20: the spare level and the third change in metal only
- Run 21: make signoff of all six levels from a clean checkout
- Run 22: the compact derivative's floorplan
- Run 23: the compact derivative with its spare pool and its clock tree
- Run 24: ECO 3's target run in the two simulators
- Run 25: make signoff of all seven levels from a clean checkout
- Run 26: make signoff of all seven levels and the release runs
- Run 27: the changed testbench on every level, and make signoff of release 1.6
- Run 28: the arbiter's round robin, and every level laid out again
- Run 30: make signoff of the mended levels
- Run 31: make signoff with the miss run's new case from an empty build folder
