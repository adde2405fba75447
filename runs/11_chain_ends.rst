Run 11: scan chains that end on reset registers
===============================================

Run 09 left one of the project's own checks failing. The four-state simulation of the final netlist
(``make xprop-final``) saw 15 of the 16 ``scan_out`` ports unknown for up to 774 clk edges after reset in the
functional mode, because the stitching stage ended each clk chain wherever its stripe ended, on a data register
that reset does not clear. The port then showed that register's unknown power-up value. ::

   xprop: scan_out[0] unknown at 774 edges, first 0, last 773
   XPROP FAIL

Cause and fix
-------------

The synthesized netlist is now simulated in three values before the layout (``scripts/reset_flops.py``): every
register starts unknown, both resets are held for as many edges as the four-state check allows them, and the
registers that come out known are listed, 1,634 of 13,324. The stitching stage moves the listed register nearest
to the end of each chain to that end. Two stripes, chains 0 and 8 at the south edge, hold no such register, so
each of them trades its last register with a neighbouring chain's nearest listed one, and no chain changes
length. ::

   scan: chain 4 ends on u_lane0.u_rate_pipe.x2_alpha_shift[2]$_DFF_P_, 43.2 um from its last register
   scan: chain 0 ends on u_lane0.u_rate_pipe.x2_time[18]$_DFF_P_ from chain 2, which takes its last register, 35.6 um apart
   scan: chain 8 ends on u_cfg.cfg_out_valid$_DFFE_PP_ from chain 10, which takes its last register, 14.3 um apart

The new chain order changed the placement, and with it the clock tree. The scheduler port registers now sat on
23 twin buffers instead of 15, and the earliest arrived 57.9 ps ahead of the tree's mean at the slow corner,
over the bound of 55.6 ps (``make clock-report``). Their twin buffers changed from SLVT to LVT, which is 6 to 8 ps
slower at that corner, and they now arrive between 213.1 and 241.1 ps, 51.7 ps from the mean, under the
insertion limit of 250 ps. Both layouts were built in full, the first in ``build/pd_exp``, and the flow gave the
same DEF twice.

Sign-off
--------

``signoff run signoff/velella_rp.toml --release --out build/signoff/base11`` on the new layout, 40 minutes::

   PASS  slack        36 of 36 items passed, 607 s
   PASS  gatesim      22 of 22 items passed, 1928 s
   PASS  drc          3 of 3 items passed, 1991 s
   PASS  mutants      2 of 2 items passed, 2063 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS velella_rp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make own-checks-base`` on the same layout::

   XPROP PASS
   SCAN PASS
   PASS (clock report, slow and fast corner)
   PASS SLVT share 4.3%, at most 28%
   floorplan check: 0 failures
   own checks passed on base

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 11
   * - Unknown control values after reset (four-state, final netlist)
     - 15 scan outputs, 774 edges each
     - 0
   * - Chain lengths
     - 887 or 888, and 14 on tb_clk
     - 887 or 888, and 14 on tb_clk
   * - Setup slack, SS (ps)
     - +34.9
     - +37.2
   * - Hold slack, FF (ps)
     - +5.1 (shift), +6.8 (functional)
     - +7.7 (both modes)
   * - sch port registers at SS (ps)
     - 204.5 to 238.5, 54.4 from the mean
     - 213.1 to 241.1, 51.7 from the mean
   * - Mean clk arrival at SS (ps)
     - 240
     - 245
   * - Utilization, routed
     - 48.3%
     - 48.4%
   * - Power at the workload (mW)
     - 105.6
     - 105.6
   * - Mutants caught
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20

The mutant figure rose because the miss run now checks what the victim choice guarantees (*velella-rp
specification*, section Misses, fills and installs), which catches the stuck LFSR bit. The three-valued
simulation treats the SRAM outputs as unknown throughout and every input other than the resets and the scan
controls as unknown, so its list is conservative. The timebase chain already ended on a reset register.
