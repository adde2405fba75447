Layout runs
===========

Each row is one placement of the synthesized netlist, judged at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, ideal clocks, placement parasitics, scan flops, clock gates, 5% derates and the setup
and hold uncertainty. Hold is the worst hold slack with ideal clocks. Overflow is the total of the trial global
route. No run reached detailed routing, so no DRC count exists yet. Area is the design area of all cells, taps
and macros. The netlist column gives its standard-cell area with scan flops, which identifies the synthesis run.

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

Records
-------

- Run 01: first placement and the centre gap
- Run 02: placement density
- Run 03: parameter copies on the lane's spine
- Run 04: scheduler output registers at the north edge
