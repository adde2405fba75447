Run 08: scan input buffers and shift hold
=========================================

The first sign-off (run 07) found the 16 scan inputs bare and the heads of the scan chains short of hold
in shift by up to 34.7 ps. Placement buffers the ports, but skips those under case analysis, and the
functional constraints tie ``scan_in`` low. The stages after placement timed the functional mode alone, so
no repair ever saw a path from ``scan_in``.

Fix
---

The clock tree stage gives every port that meets a cell other than a buffer a buffer of its own at the
pin. It found exactly the 16 scan inputs. The clock tree and route stages now read both constraint files,
each as its own mode, and time each at both corners, so that hold repair after the tree and at global route
covers the shift paths too. The layout was built again from the placed database of run 07 and checked with
``signoff run signoff/velella_rp.toml --only slack,electrical --record --out build/signoff/slack_2``. ::

   FAIL  electrical   13 of 14 items passed, 304 s
           fail pending/port_buffers: nothing fails under the pending row velella_rp:electrical:port_buffers: remove the row
   FAIL  slack        36 of 37 items passed, 306 s
           fail pending/hold/shift/*: nothing fails under the pending row velella_rp:slack:hold/shift/*: remove the row

Both checks now pass on their own items, and their pending rows were removed. That run also wrote the
first ``runs/signoff.csv``, with three figures, so the record row went too.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 07
     - Run 08
   * - Ports without a buffer
     - 14
     - 0
   * - Hold slack, shift, SS (ps)
     - -34.7
     - +14.0
   * - Hold slack, shift, FF (ps)
     - -29.5
     - +5.1
   * - Hold slack, functional, FF (ps)
     - +7.9
     - +6.8
   * - Setup slack, functional, SS (ps)
     - +45.9
     - +34.9
   * - Latest sch port register, SS, clock report (ps)
     - 234.7
     - 238.5
   * - sch registers from the mean, SS, clock report (ps)
     - 53.3
     - 54.4

Setup lost 11 ps at the rate pipeline's refill sum, from repairs that took other paths than in run 07. The
``sch`` registers now stand 1.2 ps inside the bound on their offset from the mean. The final global route
left two gcell edges one track over the capacity kept after the reserve, both with free tracks, and the
router ended with no violation.

Unchecked
---------

Only slack and electrical ran on this layout. Its drc, lvs, routing and the rest are those of run 07, whose
layout differs by the 16 port buffers and the hold repair.
