Gannet-SF integration notes
===========================

Gannet-SF is delivered as a flat hard block for the IHP SG13G2 process, placed four times on the chip, once for each station of a sector. This document gives what the chip needs to place, connect, time and test it. Port functions and registers are in the Gannet-SF interface document.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File in build/views
     - Notes
   * - GDS
     - gannet_sf.gds
     - the block's cells and the six SRAM macros, merged
   * - LEF
     - gannet_sf.lef
     - abstract with the signal pins on their edges, the TopMetal1 supply straps as pins, and every routing layer blocked over the die
   * - Liberty
     - gannet_sf_slow.lib, gannet_sf_fast.lib
     - one timing model for each corner, each written in a run of its own with only that corner loaded
   * - netlist
     - gannet_sf.v
     - Verilog of the routed block, scan included
   * - SPEF
     - gannet_sf.spef
     - one extraction with the kit's nominal rules
   * - SDC
     - gannet_sf.sdc
     - the block's constraints, with the modes func and shift selected by SIGNOFF_MODE
   * - pin order
     - gannet_sf.pins
     - each signal pin with its edge, layer and position, in order along each edge

``make views`` builds them all from the routed database. The timing models are written in the mode views, which is the functional mode without the input driver cells, so that the chip's own drivers are not counted twice. The models leave out exceptions that name -through or -to points, so the paths that the crossings' maximum delays bound are modeled tighter than the block is timed. The models come from the nominal extraction, whereas sign-off times the block with that extraction scaled to maximum RC at the slow corner and minimum RC at the fast one. The SDC sources the sign-off command's helper for mean clock arrival, so it is read on a machine where that command is installed.

Outline, pins and supplies
--------------------------

The die is 2080.92 um wide (west to east) and 1387.26 um high. Pins are placed by edge, each bus in bit order:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - north
     - hit and seed streams, between the two north hit memories
   * - west
     - rdo_in, at the height of the readout channel
   * - east
     - rdo_out, at the same height
   * - south
     - segment stream, AHB-Lite slave, clk, hclk, rst_n, hresetn, test_mode, scan_en, scan_in, scan_out, between the two road lists

Signals route on Metal1 to Metal5 and TopMetal1 inside the block. TopMetal2 is free for the chip. The supply pins VDD and VSS are the TopMetal1 straps running north to south, which the chip's grid joins from TopMetal2. The block's static IR drop is budgeted at the specification's 3% for each rail, and the chip's own drop adds to it.

Clocks, resets and timing
-------------------------

clk (120.24 MHz) and hclk (40 MHz) are asynchronous. The port budgets count from the mean clock arrival at the block's port registers: 3.3 ns outside for hits and seeds, 4.2 ns for segments, 3.7 ns on each side of the readout bus, and 10 ns of the fabric period for the AHB-Lite slave. Every input is characterized with an sg13g2_buf_4 driver and every output with a 15 fF load. rst_n may be asserted at any time and is released inside through two clk flops. The chip must release hresetn synchronously to hclk, because the AHB-Lite slave answers the first transfer after it.

rdo_out follows rdo_in by exactly two clk cycles in every mode but shift, whatever the resets do, so the chip's readout bus can pass through the block without regard to the block's state.

Test
----

In scan shift, test_mode and scan_en are held at 1, both clocks run at 25 MHz from the tester and the resets are held inactive. The eight chains run from scan_in[i] to scan_out[i], balanced to within one flop, with a lockup latch where a chain passes between clk and hclk. scan_out carries the last flop of its chain and is not defined in operation. The SRAMs are disabled while scan_en is high and have no built-in self test.
