Run 25: make signoff of all seven levels from a clean checkout
===============================================================

Run 25 ran ``make signoff`` in a fresh clone of commit 25aaa2e with an empty build folder. It built the three
revisions, the spare level, ECO 3, the 1 GHz grade and the compact derivative to GDS with their hand-off views,
compared the six released DEFs with release 1.4, laid out the test change of 17 flops on the base, read every
level's views back in OpenSTA, ran the whole sign-off of each level with ``--record`` and the project's own
checks on each layout, the known bad inputs of the released-DEF, supply-pin and spare-cell checks, and the
comparison of the two simulators on ECO 3's target run. It took 172.8 minutes, with CI and the derivative's own
development sign-off beside it for its first 35 minutes::

   released-defs: spare equals release 1.4 (c1dbb0ef)
   released-defs: eco3 equals release 1.4 (202e902c)
   eco-scan-case: hold slack 8.8 ps
   SIGNOFF PASS velella_rp_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   own checks passed on compact
   bench-agree: FAIL, the simulators reach different outcomes in test=target
   bench-agree failed, as signoff/pending lists
   bench-agree-fails: the disagreement of the released bench was found
   make signoff passed

.. list-table::
   :header-rows: 1
   :widths: 20 16 14 14 14 22

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - IR drop
     - Own checks
   * - Base
     - SIGNOFF PASS
     - +40.5 ps
     - +8.0 ps
     - 1.02%
     - pass
   * - ECO 1
     - SIGNOFF PASS
     - +42.7 ps
     - +8.0 ps
     - 1.02%
     - pass
   * - ECO 2
     - SIGNOFF PASS
     - +50.1 ps
     - +8.0 ps
     - 1.02%
     - pass
   * - 1 GHz grade
     - SIGNOFF PASS
     - +27.1 ps
     - +5.1 ps
     - 1.13%
     - pass
   * - Spare level
     - SIGNOFF PASS
     - +50.1 ps
     - +6.4 ps
     - 1.02%
     - pass
   * - ECO 3
     - SIGNOFF PASS
     - +50.1 ps
     - +6.4 ps
     - 1.02%
     - pass
   * - Compact derivative
     - SIGNOFF PASS
     - +33.7 ps
     - +4.2 ps
     - 0.99%
     - pass

The six released levels equal release 1.4 byte for byte, so their figures are those of run 21. The compact
derivative's DEF is that of run 23's final layout byte for byte (SHA-256 71c08780), and its record rows equal
the ones that run wrote. Its own checks: four-state run and scan shift pass, ``sch`` port registers at 226.0 to
246.9 ps and 54.3 ps from the mean, SLVT 7.8%, 54.98% at floorplan and 57.31% after layout, south pins at
0.288 um, spare-cell check 180 of 180 unused. Its hand-off views read back in OpenSTA in both modes at both
corners without a miss.

Not run: the release runs on these layouts, which must follow the committed record, so release 1.5 is not made
yet. ``make bench-agree`` failed, as its pending row says.
