============================
velella-rp integration notes
============================

``velella_rp`` is delivered as one flat hard block for the NIC. It has no
supply domains of its own, no pads and no divided clocks at its boundary. The
ports and their behaviour are specified in *velella-rp interface*, and the
floorplan in *velella-rp specification*, section Floorplan.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 10 20 56

   * - Clock
     - Edge
     - Frequency
     - Source
   * - ``clk``
     - north, centre
     - 900 MHz
     - The chip's core clock, shared with the scheduler, the receive parser,
       the context memory unit and the management stream
   * - ``tb_clk``
     - east
     - 156.25 MHz
     - The board reference, asynchronous to ``clk``
   * - shift
     - both pins
     - 100 MHz
     - The tester, in mode ``shift`` only

``clk`` and ``tb_clk`` must run while their resets are asserted, because both
resets act synchronously inside the block.

Scheduler clock latency
-----------------------

Port budgets count from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The block's clock insertion delay therefore appears at
the boundary. The insertion delay from the ``clk`` pin to the ``sch`` port
registers is at most 250 ps at the slow corner, and the project's own script
checks it after the clock tree is built. The chip's clock to the scheduler must
arrive at the block's mean register arrival, so its latency from the common
point must equal the latency to the block's ``clk`` pin plus that insertion
delay. The measured insertion delay at each corner is in the run records, and
the block's Liberty view includes it in its port arcs.

The same reference holds for the other neighbours. Their budgets are smaller
parts of the cycle, so a mismatch there is less critical, but it must be
counted in the chip's timing.

Port budgets
============

The budgets below are the external input and output delays that the block is
closed against in mode ``func``, counted from the mean register clock arrival.
Inputs are driven by a BUFx2 and outputs carry 4 fF. The setup uncertainty is
33 ps and the hold uncertainty 8 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 38 16 16 18

   * - Edge
     - Interface
     - Input delay
     - Output delay
     - Inside the block
   * - North
     - ``schN_*``
     - 722 ps
     - 722 ps
     - 389 ps
   * - West
     - ``cnpN_*`` (``cnpN_ready`` too)
     - 445 ps
     - 445 ps
     - 666 ps
   * - South
     - ``cmuN_*``
     - 555 ps
     - 555 ps
     - 556 ps
   * - East
     - ``cfg_*``
     - 500 ps
     - 500 ps
     - 611 ps

The minimum input and output delay is 0 on all ports. In mode ``shift`` all
ports have 4 ns of input and output delay against the 10 ns shift clock. Every
output except ``scan_out`` is driven straight from a register.

Resets
======

``rst_n`` resets the core domain and ``tb_rst_n`` the timebase domain. Both are
active low and may be asserted and released at any time, each alone or both
together, in either order. Each must stay low for at least two rising edges of
its running clock to be sampled. At power-up both are asserted with both
clocks running.

After ``rst_n`` is released the block writes all tags invalid for 256 cycles
and keeps all ready outputs low until then. A neighbour may offer transfers
throughout, and the first one is accepted in the first cycle in which its ready
is high.

The neighbours on ``rst_n`` have these duties at a core reset:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Neighbour
     - Duty
   * - Transmit scheduler
     - Abandons the tags outstanding at the reset and ignores responses
       until ``schN_req_ready`` rises again.
   * - Receive parser
     - None. CNPs accepted just before the reset may be lost.
   * - Context memory unit
     - Is reset by ``rst_n`` and drops all requests that it accepted before
       the reset. It sends no fill for those fetches and does not store those
       write-backs. Contexts cached in the block and not written back are
       lost.
   * - Management endpoint
     - Abandons a partial request packet and restarts at a packet boundary,
       and discards a response packet that the reset cut short. Parameters
       return to their reset values and must be written again.

A timebase reset alone needs nothing from the neighbours. Lane time stops while
it is held.

Test
====

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Chains
     - Clock
     - Ports
   * - 0 to 7
     - ``clk``
     - ``scan_in[7:0]``, ``scan_out[7:0]``, west edge
   * - 8 to 14
     - ``clk``
     - ``scan_in[14:8]``, ``scan_out[14:8]``, east edge
   * - 15
     - ``tb_clk``
     - ``scan_in[15]``, ``scan_out[15]``, east edge

Chains 0 to 14 are balanced in length. Chain 15 holds only the timebase
domain. The length and polarity of each chain come from scan insertion (see the
run records). A chain can invert between stages, because the kit's scan flop
has an inverted output.

In mode ``shift`` ``scan_en`` is high, both clocks shift at 100 MHz, and the
clock gates are held open by their test enable. ``scan_mode`` bypasses both
reset synchronizers, so that the tester controls reset directly from
``rst_n`` and ``tb_rst_n``. In functional operation ``scan_en`` and
``scan_mode`` must be tied low.

Supply and IR drop
==================

The block has one supply, VDD and VSS, with its pins on the M7 straps. In the
chip's hierarchy the static IR-drop limit is shared between the levels, because
their drops add. The block's share is 3% of the supply on each rail, measured
from its M7 supply pins to each cell and macro pin, with each 256x64 macro
taken at 2 mW and each 256x34 macro at 1.2 mW (36.8 mW for the 20 macros). The
chip's grid must bring the supply to the block's M7 pins within the rest of the
chip's budget. The block's power and drop are in the run records.

Hand-off views
==============

The Makefile builds these views from a clean checkout into ``build/``. None of
them is committed.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Contents
   * - GDS
     - Full layout with the SRAM macros merged
   * - LEF
     - Abstract with pins, obstructions and the M7 supply pins
   * - Liberty
     - Timing model at each sign-off corner, with port arcs counted from the
       ``clk`` pin
   * - Netlist
     - Verilog of the routed block, with scan chains stitched
   * - SPEF
     - Parasitics of the routed block at each corner
   * - SDC
     - Constraints of the modes ``func`` and ``shift``

The same set is built for the base revision and for each ECO revision.

Measured figures
================

The base revision's figures at hand-off come from its whole sign-off (run 09 of the run records).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die and core
     - 266.76 x 179.28 um, core 262.44 x 174.96 um
   * - ``clk`` insertion delay to the ``sch`` port registers
     - 204.5 to 238.5 ps at SS, 135.6 to 152.2 ps at FF
   * - Mean ``clk`` arrival at all registers
     - 258.9 ps at SS, 164.1 ps at FF
   * - Setup and hold slack
     - +34.9 ps (functional, SS), +5.1 ps (shift, FF)
   * - Scan chains
     - 0 to 14 of 887 or 888 flops on ``clk``, 15 of 14 flops on ``tb_clk``
   * - Power of the workload run
     - 105.6 mW at TT, an estimate, of which 88.3 mW is the SRAMs' given power
   * - Static IR drop
     - 1.02% per rail from the M7 pins, an estimate

Open items
==========

- In functional mode the scan outputs of chains 0 to 14 show the last register of their chain, which has no
  reset, so they can be unknown after reset. They must be ignored outside test mode.
- The engineering-change revisions have no whole sign-off yet.
