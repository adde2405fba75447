Run 14: hand-off views read back, and hold in the ECO stage
============================================================

The hand-off views of run 13 had been checked for presence only. This run read them back in OpenSTA, one mode
and one corner a session, as the chip's timing will read them, on the layouts of the main build, whose DEFs
equal those of run 13 byte for byte. The functional views passed. The shift SDC did not::

   readback: eco2 shift fast: setup 1038.6 ps, hold 9.5 ps, 10163 endpoints without a clock, 0 of them bounded by an exception
   readback: eco2 shift fast: lane0_now[13]$_DFF_P_/SI is unconstrained
   readback: eco2 shift fast FAIL

Every one of the 10,163 endpoints is a data or scan input of a register behind an integrated clock gate. The
shift SDC holds ``scan_en`` at 1 by case analysis, and ``scan_en`` drives the gates' test enable. OpenSTA passes
no clock edge through the kit's gate while that input is constant 1, so none of those registers is clocked.
Sign-off times them (its shift hold on ECO 2 is +7.7 ps, the same path as in ``func``), so the block was not
at fault, but a chip that reads the hand-off SDC in OpenSTA would leave them untimed. The hand-off copy of the
shift SDC now leaves ``scan_en`` free, with a comment that says why. That also times the functional paths at
the shift clock with the reset bypass of ``scan_mode``, which is capture in test mode, so this read-back is the
first timing of capture. The block's own constraints keep the case analysis.

The fast Liberty views were written in sessions of their own corner and without the clock port's driving cell
already, and the read-back now checks the first: the smallest delay of each clock-to-output table of a fast
view must lie below the slow view's. The Liberty views are now written for mode ``shift`` too.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - ECO 2's hand-off views in OpenSTA
     - Run 13
     - Run 14
   * - Endpoints without a clock, ``shift``
     - 10,163
     - 0
   * - Hold slack, ``shift``, FF
     - +9.5 ps, gated registers untimed
     - +8.0 ps
   * - Endpoints without a clock, ``func``
     - 2, bounded by the reset's ``set_max_delay``
     - the same
   * - Liberty views
     - ``func`` at SS and FF
     - ``func`` and ``shift`` at SS and FF, FF at 0.52 to 0.66 of SS

The base and ECO 1 gave the same figures as ECO 2 (``make handoff-readback``, all twelve sessions and six view
pairs passed, 8.3 minutes with four jobs). ``make handoff-readback-fails`` failed on ECO 2's shift SDC with the
case analysis added back and on a fast view copied from the slow one, as it should::

   readback: eco2 shift fast: lane0_now[13]$_DFF_P_/SI is unconstrained
   liberty_corners: copied view FAIL, 1860 problems

Hold in the ECO stage
---------------------

Run 12 left the ECO stage with setup repair only. In the 17-flop test change of ``make eco-scan-case`` the
stage's own extracted timing had a worst hold slack of -18.7 ps, at a test flop fed straight from a chain's last
register, and the nearest-flop rule had put three new flops in chain 10. The stage now buffers every endpoint
under 5 ps of hold at the fast corner, by the global route's estimate, among the data and scan inputs of new
flops, the scan inputs behind them and the endpoints of paths through the changed nets. It puts each new flop in
the shortest chain of its clock that has a register within 40 um. ::

   eco: 3 hold buffers, 0 endpoints of the change under 5.0 ps of hold
   eco: final worst setup slack 30.0 ps, worst hold slack 8.0 ps
   eco: 20 cells added (0 gates of the change, 17 flops in existing clock leaves and scan chains, 3 hold buffers), 0 moved, 0 removed, 0 resized, 0 upsized
   scan_chains: 13341 flops on 16 chains, lengths 15 to 889

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Test change of 17 flops
     - Run 13
     - Run 14
   * - Worst hold slack, the stage's extracted timing
     - -18.7 ps
     - +8.0 ps
   * - Hold buffers
     - 0
     - 3, in series at one flop's data input
   * - Flops on ``clk`` chains
     - 887 to 891
     - 888 to 889
   * - Scan shift, four-state run
     - pass
     - pass

The three buffers sit in front of the data input of the flop fed from the last register of chain 14, which
needed three rounds. ``make eco-scan-case`` now fails on a negative final hold slack and on ``clk`` chains more
than one flop apart, and ``make eco-scan-case-fails`` showed both on bad inputs (a log whose final hold slack
reads -18.7 ps, and a list with two registers moved from chain 0 to chain 1, 886 to 890 flops).

Neither real change adds a flop, and no endpoint of either is under 5 ps of hold, so the new stage left both
unchanged. Run again on the routed base and then on its own ECO 1, it wrote DEFs equal byte for byte to those of
run 13 (ECO 1 ``a6af3465``, ECO 2 ``03ea110f``, SHA-256), and the same chain list and netlist.

Not run here: sign-off. The clean run with the release bars that follows this change is run 15.
