Run 17: the 1 GHz grade's trial layout, and the request queues' valid taken off their data
===========================================================================================

The grade's first layout took the RTL of ECO 2 unchanged, synthesized against the grade's constraints
(``clk`` at 1.0 ns, port budgets as specified), and ran it through the layout stages with the grade's settings:
the released core of 262.44 by 174.96 um and ECO 2's M7 strap offset of 4.128 um. Macros and pins came out where
ECO 2 has them. Synthesis gave 48,180 cells with 13,324 registers (ECO 2 at 900 MHz: 47,382 cells).

Worst setup path of each class, by the flow's timing of the routed layout (SS, extracted parasitics, functional
mode, ``scripts/path_classes.tcl``). The 900 MHz column is ECO 2's routed layout of release 1.2 against the
900 MHz constraints. The time columns split the worst path of the trial into the launch clock arrival, the
external delay, the SRAM clock-to-output, the cells and the wires:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 8 8 8 8 8 18

   * - Class
     - 900 MHz slack
     - 1 GHz slack
     - Launch
     - External
     - SRAM
     - Cells
     - Wires
     - Capture clock
   * - ``sch`` inputs into the request queue
     - +50.3
     - -25.7
     - (port)
     - 722.0
     - 0
     - 150.7
     - 24.2
     - 206.1
   * - ``sch`` outputs
     - +170.4
     - +10.3
     - 231.8
     - 722.0
     - 0
     - 256.8
     - 1.8
     - (port)
   * - other inputs
     - +80.4
     - +68.0
     - (port)
     - 555.0
     - 0
     - 235.4
     - 38.9
     - 226.9
   * - other outputs
     - +209.6
     - +144.9
     - 273.2
     - 555.0
     - 0
     - 240.0
     - 9.6
     - (port)
   * - bank pair to operands and CMU data
     - +395.1
     - +337.8
     - 282.9
     - 0
     - 239.8
     - 306.7
     - 21.6
     - 225.0
   * - rate cut's last stage
     - +34.9
     - +36.9
     - 266.5
     - 0
     - 0
     - 885.1
     - 4.7
     - 230.0
   * - arbiter grant
     - +66.8
     - +143.0
     - 284.2
     - 0
     - 0
     - 743.7
     - 15.1
     - 233.4
   * - SRAM inputs
     - +132.4
     - +100.2
     - 280.5
     - 0
     - 0.5
     - 783.3
     - 16.7
     - 243.2

Resynthesized for 1.0 ns, every class but the scheduler ports kept a positive slack, so the paths around the
bank pairs, the operand select and the rate cut were not what limited the grade. The 900 MHz layout's +34.9 ps on
the rate cut became +36.9 ps in the trial, because synthesis chose faster structures for the shorter clock.
The 72 late endpoints were all paths from ``sch0_req_valid`` and ``sch1_req_valid`` into the request queues, the
worst -25.7 ps at lane 0's ``in_ready``. The valid ran through six gates to the queue's count and ready, and
through the push term into the load enables of the 48-bit head and skid entries (the next 49 endpoints, down to
-6 ps). The queue registers already sat at the north edge (y 174 to 177 um of 179.28), so the cells and not the
wire took the budget: 174.9 ps of the 245 ps that the port leaves. The ``sch`` registers' clock came 75 ps
ahead of the reference, because their twins take them a level up the tree, which costs the inputs that much.
The outputs had four hold buffers on ``sch1_rsp_flow[18]`` and 54.7 ps of hold slack at FF, one buffer added at
the clock-tree stage and three at global route.

Change (attempt 1 of the grade, ``grade/port_queues.patch``): the request and CNP queues load their head and
skid entries whenever these are not needed, the head when the queue is empty or pops, the skid entry when it is
not full, so ``in_valid`` reaches only the count and ``in_ready``. The queues' behaviour at their ports is
unchanged, and the locked testbench passes its eleven runs at 1.0 ns on the grade's RTL. Synthesis then gave
48,148 cells.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Flow's timing (SS setup, FF hold, both modes)
     - Trial (ECO 2's RTL)
     - Attempt 1 (queues)
   * - Placement: setup WNS, TNS
     - -57.1 ps, -3,074.5 ps
     - -70.1 ps, -2,104.8 ps
   * - Clock-tree stage: setup, hold
     - -35.7 ps, +9.1 ps
     - +26.9 ps, +10.0 ps
   * - Global route: setup, hold
     - -38.3 ps, +8.5 ps
     - +17.6 ps, +9.8 ps
   * - Routed: setup, TNS, hold
     - -25.7 ps, -691.1 ps, +6.8 ps
     - +19.8 ps, 0, +6.5 ps
   * - Worst ``sch`` input path
     - -25.7 ps
     - +32.5 ps
   * - ``sch`` registers, SS (own clock report)
     - 227.3 to 255.0 ps, 46.2 ps from the mean
     - 212.7 to 250.9 ps, 46.6 ps from the mean
   * - Hold buffers, routed
     - not counted
     - 4,765
   * - Overflow, router violations
     - 3 edges, 0
     - 10 edges, 0
   * - Design area without fill
     - 22,290 um2
     - 22,236 um2

Attempt 1 met setup in the flow, but the own clock report failed it: the latest ``sch`` register arrived at
250.9 ps against the specification's 250 ps. The twins of the port registers ranged from 212.7 ps (two and three
registers on a BUFx8) to 250.9 ps (forty registers on a BUFx8), a spread of 38.2 ps in a window of about 40 ps.
That is the subject of run 18. Neither layout was signed off.
