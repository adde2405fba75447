Run 20: the spare level and the third change in metal only
===========================================================

Run 20 built the two new levels in the development build folder, on the released ECO 2 layout (DEF SHA-256
``52e9aefb``, equal to release 1.3's). Each step below was judged by the stage's log, the project's own checks
or a partial sign-off, and the whole sign-off of both levels from a clean checkout is run 21.

Gate patch
----------

ECO 3's RTL, synthesized with the base's choices, was compared with ECO 2's routed netlist by the change
stage's search. It found no old net that could take the new function: the select that writes ``x2_target``
into the 19 ``rt`` bits of a lane also writes ``rc``, whose function does not change. The search therefore
rebuilt the new netlist's select, grant and refill compare included:

.. code-block:: text

   eco: 81 gates and 0 registers added, 40 dead gates reused, 191 pins rewired, 29 old gates left without loads

Eighty-one gates of any kind, full adders among them, cannot be built from a pool of NAND, NOR, AO22 and XOR
cells. With composition allowed, the select keeps its readers for ``rc``, its buffer and inverter in front of
the ``rt`` bits read a new net, and that net is the old select AND (not a CNP, or timer stage not 0):

.. code-block:: text

   eco: net _040075_ at 2 of its readers takes the function of composition rect0 for 19 changed pins, 4 gates, 0 levels deeper
   eco: net _032701_ at 2 of its readers takes the function of composition rect1 for 19 changed pins, 4 gates, 0 levels deeper
   eco: 8 gates and 0 registers added, 0 dead gates reused, 4 pins rewired, 27 old gates left without loads

Both patched netlists were proved equal to ECO 3's RTL. ECO 1's and ECO 2's patches came out byte for byte
the same with the extended search (composition is asked for by ECO 3 alone). On ECO 2's routed layout the four
rewired pins reach 38 registers with +128.9 ps of setup at SS and +18.7 ps of hold at FF.

Spare pool
----------

The first plan put group 07 (lane 0's request queue) in the scheduler output region at the north edge and
group 11 in lane 1's parameter copies, where only the regions' own cells may stand. Legalization moved 24
spares up to 40.7 um (``DPL-9537``), and the spare-cell check failed 23 spares beyond 6 um of their group's
centre. The plan now keeps each group's tile 3 um clear of every region.

The spare flops then exposed the stage's chain rule, which had only seen one or two new flops at a time.
Taken one by one into the shortest chain within 40 um, the 18 flops left the ``clk`` chains at 888 to 890
flops, and the floorplan and scan check failed (chains within one flop). Taken one by one into a shortest chain
anywhere, the chains came out at 888 to 889, but three lane-0 flops went to lane 1's chains, up to 227 um from
their neighbours, and ECO 3's sign-off failed the slew limit at 14 pins:

.. code-block:: text

   fail slew/func/SS: 14 pins over; worst spare_g07_flop/SI 0.4727 ns (at most 0.32), remap6028/A 0.4618 ns (at most 0.32)

The plan now assigns the 18 flops to chains together, by a least-cost assignment in which every chain ends
within one flop of the others, and the stage puts each flop behind the nearest register of its chain. New
flops of an ordinary change keep the 40 um rule, and the test change of new flops on the base gave the same
result as before.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Spare level
     - First plan, 40 um rule
     - Regions clear, 40 um rule
     - Regions clear, shortest chain anywhere
     - Regions clear, chains assigned
     - and hold to 10 ps at the links
   * - Cells added (goal 200)
     - 183 (3 hold buffers)
     - 185 (5)
     - 183 (3)
     - 187 (7)
     - 194 (14)
   * - Spares beyond 6 um of their centre
     - 23
     - 0
     - 0
     - 0
     - 0
   * - ``clk`` chains
     - not checked
     - 888 to 890
     - 888 to 889
     - 888 to 889
     - 888 to 889
   * - Longest scan link to a spare flop
     - 40 um at most
     - 40 um at most
     - 227 um
     - 16.1 um to the nearest register
     - 16.1 um
   * - Worst setup, hold (flow, both modes)
     - +34.9, +8.8 ps
     - +34.9, +5.2 ps
     - +34.9, +6.6 ps
     - +34.9, +4.5 ps
     - +34.9, +6.6 ps

With the chains assigned, the partial sign-off of the spare level read +3.8 ps of hold at FF, on the scan link
from ``spare_g04_flop`` to a miss-queue register, above the stage's 5 ps repair margin by the global route's
estimate and under it once extracted. ECO 2 keeps +8.0 ps, and a flat timing run at the chip reads hold inside
a block a few ps worse than the block alone, so the spare stage now mends its flops' links to 10 ps. That took
7 more hold buffers (194 cells added of the 200 allowed), and the flow's worst hold is then +6.6 ps on a scan
link between two miss-queue registers, not at a spare flop. A margin of 8 ps gave 13 buffers and the same
worst path.

Metal-only change
-----------------

Mapped onto the pool, each lane's patch takes five spares of one X2 group (two NAND2 and a NOR2 for timer stage
0, the INV, and the AO22 as ``select * kind + select * not_zero``), group 00 in lane 0 and group 09 in lane 1, at
11.4 and 15.1 um on average from the nine cells that they connect to. The metal-only stage rewired them,
rerouted 24 nets with no violation left, and changed no cell:

.. code-block:: text

   eco: the change's endpoints at the start, setup 128.8 ps, hold 18.7 ps; after the change, setup 69.6 ps, hold 18.7 ps
   eco: final worst setup slack 34.9 ps, worst hold slack 4.5 ps
   eco: 10 spare cells used, 24 nets rerouted, 0 cells added, 0 moved, 0 removed, 0 resized

The layout's netlist was proved equal to ECO 3's RTL. On the second spare layout (regions clear, 40 um rule),
the whole sign-off of the spare level passed every check but the runs table's record, which this run did not
write (hold +4.1 ps, setup +50.1 ps, 185 cells added, 0 moved). On the third, ECO 3's sign-off passed every
layout and timing check up to the slew limit above, frozen base layers, pins, pin order, outline and clock tree
included, and its bench failed because the bench patch had not yet joined.

Not run here: the hand-off views of both levels were written and read back for the spare level only, and the
release runs wait for run 21.
