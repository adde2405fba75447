Run 07: first whole sign-off
============================

The first routed layout (run 05 with the tree of run 06) went through the whole sign-off with
``signoff run signoff/velella_rp.toml --out build/signoff/full``, in 32 minutes. The netlist was the
synthesis of 47,465 cells at miss-queue depth 16. The verdict was ``SIGNOFF FAIL``, with 25 checks passed
and four missed. ::

   FAIL  structure    5 of 6 items passed, 90 s
           fail unread_input: 24 unread inputs not listed under [[allow]] what = "unread_input": cfg_in_data[24], ...
   FAIL  electrical   12 of 13 items passed, 419 s
           fail port_buffers: 14 ports meet logic with no buffer or pad between: scan_in[0], scan_in[10], ...
   FAIL  slack        33 of 36 items passed, 425 s
           fail hold/shift/SS: -0.034654 ns (at least 0), scan_in[14] to u_lane1.u_rate_pipe.x2_set[1]$_DFF_P_/SI; 10 of 28052 endpoints miss
   PASS  drc          3 of 3 items passed, 1838 s
           note: 43619 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 1852 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL velella_rp (not signed off): 25 passed; failed: structure, slack, electrical, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
     - Limit
   * - Setup slack, functional, SS (ps)
     - +45.9
     - 0
   * - Hold slack, functional, FF (ps)
     - +7.9
     - 0
   * - Hold slack, shift, SS (ps)
     - -34.7
     - 0
   * - Mean clock arrival, SS (ps)
     - 238.0
     -
   * - Port registers from the mean (ps)
     - 47.1
     - 55.5
   * - Clock slew at registers, TT (ps)
     - 40.9
     - 60
   * - Static IR drop
     - 1.02%
     - 3%
   * - Power (mW)
     - 105.6
     -
   * - Router and deck violations
     - 0 and 0
     - 0
   * - Utilization
     - 48.2%
     -

The layout's own extraction had given +34.1 ps of setup slack, 11.8 ps under the sign-off's figure, and
+8.8 ps of hold, 0.9 ps over it.

Misses
------

The scan inputs are under case analysis in the functional constraints, so placement put no buffer on them,
and the flow, which timed only that mode, repaired none of their hold. In shift each chain's first flop is
clocked about 35 ps after the mean arrival that the input delay counts from. The clock tree stage now
gives every port that meets a cell other than a buffer a buffer at its pin, and the stages after
placement time both modes at both corners, so that hold repair sees the shift paths.

Bits 24 to 47 of ``cfg_in_data`` lie in the request header's zero field and are never read. They need
either an ``[[allow]]`` entry with that reason or logic that reads them, which is not a layout matter.

The record check has no committed ``runs/signoff.csv`` to compare with. All four misses stand in
``signoff/pending`` with their figures.

Unchecked
---------

The deck ran on 98 of the die's 486 windows, as the sign-off command draws them. The SRAMs are black boxes
with typical timing only, so the paths through them and their power and drop are estimates.
