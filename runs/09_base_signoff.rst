Run 09: whole sign-off of the base revision
===========================================

The layout of run 08 was signed off whole, with the RTL at its freeze (commit 0a597c9) and the management
stream's reserved bits 47:24 allowed to stay unread (run 07 had failed ``structure`` on them). The run was
``signoff run signoff/velella_rp.toml --record --out build/signoff/full3``, and took
35 minutes. ::

   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
           note: unread inputs that are listed: 24
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS velella_rp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote the figures of ``runs/signoff.csv``. The project's own checks were run on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, 16 chains (``make scan-final``)
     - pass: 15 chains of 887 or 888 flops on clk, one of 14 on tb_clk
   * - Clock report (``make clock-report``)
     - pass: sch registers 204.5 to 238.5 ps at SS (limit 250), 54.4 ps from the mean (limit 55.6)
   * - SLVT share (``make vt-share``)
     - pass: 5.0% of cells (limit 28%)
   * - Floorplan and scan targets (``make check-floorplan``)
     - pass: no failure
   * - Four-state simulation of the final netlist (``make xprop-final``)
     - fail: every control output is known after reset, but 15 of the 16 scan_out ports are unknown for up to
       774 clk edges in functional mode

Diagnosis of the one miss
-------------------------

Each clk chain ends on a data register without a reset (a miss-queue or context word), so its scan output
shows that register's unknown power-up value until the register is first written. In functional mode the
scan outputs carry no meaning, and no control output is unknown. The miss stands in the pending list under
``xprop-final``. The fix is for the stitching stage to end each chain on a register that reset clears, which
changes the chains and so needs a new layout.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 07
     - Run 09
   * - Setup slack, functional, SS (ps)
     - +45.9
     - +34.9
   * - Hold slack, worst (ps)
     - -34.7 (shift)
     - +5.1 (shift, FF)
   * - Static IR drop (%)
     - 1.02
     - 1.02
   * - Power, workload (mW)
     - 105.6
     - 105.6
   * - Checks failed
     - structure, slack, electrical, record
     - none

Unchecked
---------

The SRAM timing views are typical only, so paths through the macros, the power figure and the IR drop are
estimates. ASAP7 has no antenna rules and no LVS deck: the sign-off traced the GDS's metal to the cells' pins
and extracted no device. The deck ran on 98 of the die's 486 windows.

.. image:: 09_base_signoff.png
   :width: 100%
