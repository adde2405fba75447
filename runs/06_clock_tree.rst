Run 06: clock tree and the scheduler ports' insertion delay
===========================================================

The specification holds the insertion delay from the ``clk`` pin to the ``sch`` port registers to 250 ps at
the slow corner, with each of their arrivals within 56 ps of the mean register arrival. The tree has 13,330
registers, 45 clock gates and 20 SRAM clock pins on a 267 by 179 um die, and the stock tree built by the
router gave a mean insertion delay of 365 ps on placement estimates. The figures below are from the project's
clock report (``make clock-report``) at the slow corner, which counts the SDC's driving cell on ``clk`` and
the 5% late derate.

Structure
---------

The root buffer (BUFx12f) stands at the ``clk`` pin and feeds one BUFx16f on the centre line, just north of
the middle band, because the die centre itself lies between the inner columns of the two lanes. The tree
builder balances both lanes from there on SLVT buffers, with a skew bound of 30 ps, a slew aim of 55 ps at
the registers and clock estimates on M5. The SRAM clock pins are taken off before the tree is built and then
each is hung, through a buffer of the nearest leaf's size, on the input net of the nearest ungated leaf.
Trunk nets get a rule of double spacing. ``tb_clk`` got its own tree of two buffers for its 14 registers, at
82 ps.

The 258 ``sch`` port registers were at first clocked with the rest of the tree, 8 ps ahead of the mean and 33
ps over the limit. Each leaf buffer that clocks them now has a twin, fed from the net one level up, which
takes those registers over.

Results
-------

Placement estimates price clock wires at the platform's 51 ohm/um and read the tree about 100 ps slower than
extraction, so the early trials on the first floorplan (estimates, upper rows) were compared with each other
only, and the later ones were routed and extracted.

.. list-table::
   :header-rows: 1

   * - Tree
     - Parasitics
     - sch latest (ps)
     - sch mean (ps)
     - Mean of all (ps)
     - sch off mean (ps)
   * - Builder alone, root at the pin
     - estimated
     - 388.4
     - 382.1
     - 365.2
     - 23.3
   * - Centre buffer south of the middle band
     - estimated
     - 423.9
     - 404.7
     - 379.4
     - 44.5
   * - Centre buffer north of the middle band
     - estimated
     - 372.9
     - 357.2
     - 348.8
     - 24.1
   * - The same with a slew aim of 55 ps
     - estimated
     - 326.4
     - 306.5
     - 327.5
     - 39.2
   * - The same, routed, BUFx24 root
     - extracted
     - 282.9
     - 266.2
     - 274.0
     - 11.3
   * - BUFx12f twins one level up
     - extracted
     - 264.0
     - 252.5
     - 274.0
     - 45.3
   * - BUFx12f root, BUFx12f twins
     - extracted
     - 236.0
     - 225.1
     - 259.9
     - 58.6
   * - BUFx12f root, BUFx8 twins (committed)
     - extracted
     - 234.7
     - 225.4
     - 256.9
     - 53.3

The committed tree meets both bounds at the slow corner, with 15 ps in hand on the insertion delay and 2.3 ps
on the offset. At the fast corner the ``sch`` registers arrive at 134.9 to 150.9 ps against a mean of 162.5
ps. Every register lies within 77 ps of every other at the slow corner. ::

   group                registers    min_ps   mean_ps    max_ps   skew_ps    off_mean_ps
   sch port registers         258     203.7     225.4     234.7      31.1           53.3
   port registers            1144     203.7     248.8     279.1      75.4           53.3
   all registers            13330     203.7     256.9     280.9      77.2           53.3

Twins fed two levels up clocked their registers 60 ps or more ahead of the mean. A search over level, twin
size and a small delay buffer for each twin, on placement estimates, ended with the latest ``sch`` register at
322 ps: the twins share the upper nets, so each choice moved the arrivals that earlier ones were judged by.
That search was dropped.

Repair after the tree
---------------------

With both corners loaded, setup and hold were repaired against the built tree (margins of 10 ps), which left
+25.2 ps of setup and +10.0 ps of hold on placement estimates. The layout then holds 4,303 hold buffers, 2,694
of them from that repair and 1,502 from the one at global route. They stand mostly before SRAM inputs (862),
on the D inverters of the scan flops (746), and on the paths from the CMU and configuration ports and into the
miss queue's fill registers, which sit behind clock gates and arrive after the mean that the port budgets
count from.

Unchecked
---------

The offset of 53.3 ps is within 2.3 ps of the bound and rests on this extraction; the sign-off command
extracts on its own. The tree was not rebuilt for several placements, so its spread between seeds is not
known.
