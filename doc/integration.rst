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
     - gannet_sf_slow.lib, gannet_sf_fast.lib; gannet_sf_shift_slow.lib, gannet_sf_shift_fast.lib; gannet_sf_capture_slow.lib, gannet_sf_capture_fast.lib
     - one timing model for each mode and corner, each written in a run of its own with only that corner loaded; the slow models count the metal fill as grounded metal, the fast models leave it out
   * - netlist
     - gannet_sf.v
     - Verilog of the routed block, scan included
   * - DEF
     - gannet_sf.def
     - the routed block with its metal fill
   * - SPEF
     - gannet_sf_slow.spef, gannet_sf_fast.spef
     - sign-off's extraction at maximum RC for the slow corner, of a copy with the fill as grounded metal, and at minimum RC for the fast one, without fill
   * - SDC
     - gannet_sf_func.sdc, gannet_sf_shift.sdc, gannet_sf_capture.sdc
     - the constraints of each mode as the timer holds them on the routed block, in plain SDC
   * - test protocol
     - gannet_sf.stil, gannet_sf_memory_captures.txt
     - the scan chains, test setup and procedures in STIL (IEEE 1450 and 1450.1), and the 192 flops that capture SRAM outputs
   * - pin order
     - gannet_sf.pins
     - each signal pin with its edge, layer and position, in order along each edge

``make views`` builds them all from the routed database. Each timing model is written with its mode's constraints without the input driver cells, so that the chip's own drivers are not counted twice. Each model is written from the sign-off command's own extraction, at maximum RC for the slow corner and at minimum RC for the fast one. That extraction reads no metal fill (specification, Metal fill), so the slow model and SPEF come from a copy of the routed block in which every fill shape is a ground stripe, which gives each net its largest capacitance with the fill, and the fast model and SPEF from the block without fill, which keeps the fast model's minimum arcs from being made late by the fill. The SPEF views are the same two extractions, one for each corner. The SDCs' port delays follow sign-off's clock arrivals on the block without fill. The model writer leaves out exceptions that name -through or -to points. None of them lies on a path from or to a port. The SDCs are written from the project's constraints read on the routed block with propagated clocks and the parasitics of sign-off's extraction at both corners, and source no file.

Each port delay in the SDCs counts from the clock pin of one register (-reference_pin) whose arrival lies nearest the mean arrival of its clock at both corners, so it stands for the mean clock arrival of the port budgets. That pin belongs to the delivered netlist, and the SDCs must be written again after any change to it. Read back one corner at a time on the sign-off parasitics, the SDCs reproduce sign-off's worst setup and hold slack, the worst output slacks and the vote loop's slacks in both modes to within 2 ps in route_7 and route_12 and within 1 ps in route_13 (``make sdc-check``). Note that timers differ in how they apply the OCV derates to a reference pin. OpenSTA, which sign-off uses, takes the pin's late arrival for a setup check and its early arrival for a hold check. A timer that takes the opposite edges reads the block's output paths up to 95 ps tighter. The exceptions are written out as lists of cells and pins, without their reasons, which stand in the project's constraints. The SDCs keep the sg13g2_buf_4 input driver that sign-off assumes.

The abstract, the six timing models, the pin order and the test protocol with its list of memory captures are released in the folder views/ of the repository. Each of these files begins with a comment line that names the make target that built it. The whole sign-off holds each released file equal to the one just built from the database that it signs off, with Liberty figures within 1% or 0.5 ps. After a change of the layout the released copies are renewed from the signed-off build with ``make release-views``. The GDS, DEF, netlist, SPEF and SDCs are not released in the repository.

Release 2.3's abstract, pin order, test protocol and list of memory captures are release 2.2's, byte for byte. Its six timing models and its release record are kept in views/eco2 at commit e1e2678, which rebuilds that release (section Release 2.3).

Every hand-off file is repeatable: two builds from empty build folders on one commit give the same bytes. The files that the project writes carry no date, and the GDS carries no time stamp in its library and structure headers. The SPEF files are the sign-off command's extraction, whose header names the time of its run; make replaces that line with the fixed text ``*DATE "not recorded, set by make views"`` when it copies the file into the views. The release record views/gannet_sf.sha256 lists the SHA-256 of each hand-off file, and ``make release`` fails where a file just built differs from it (``make check-handoff``). It is renewed with ``make release-record``.

Timing models
~~~~~~~~~~~~~

The models' clock-to-output arcs carry no OCV derate, whereas their setup and hold arcs already hold the block's 5% derates on cells and nets. The chip must apply its own 5% cell delay derates to each copy, as to its own cells, and no derate to the copy's timing checks. Without the derate a route_3 model gave outputs up to 0.34 ns too early at the slow corner (hrdata[7]).

``make check-models`` compares each of the six models with flat timing of the routed block in its mode at its corner. The flat side reads the routed netlist, the sign-off parasitics of that corner and the mode's constraints without the input drivers. The model side places the model in a wrapper with the same ports and applies the 5% derates. Both sides drive every input with an sg13g2_buf_4, load every output with 15 fF, set port delays of 0 against each port's clock at its pin and leave out clock uncertainty, which the chip adds. The check compares the setup and hold time of every input and the latest and earliest clock-to-output delay of every output. It fails where model and flat timing differ by more than 2% of the clock's functional period (0.166 ns for clk, 0.5 ns for hclk, in the test modes too), or where only one side has a path, unless the port is listed below.

.. list-table::
   :header-rows: 1

   * - Port
     - Check
     - Model less flat, slow and fast (ns)
     - Cause
   * - rst_n
     - setup against clk, func
     - -1.817, -0.741 (route_13)
     - The model counts the clock's insertion delay into the arc, whereas the block bounds rst_n by one compute period from the pin with clock latency ignored. The chip must bound rst_n into each copy by its own maximum delay, not by this arc.

The unread inputs, hrdata[31:30] and the inputs that a mode holds by case analysis have no arc and no path: test_mode and scan_en in func, test_mode, scan_en, rst_n and hresetn in shift, and test_mode, rst_n and hresetn in capture. rst_n has no hold arc in func. In the test modes every other port is within 21 ps of flat timing at both corners (trial build of release 2.2 on route_13's layout).

Abstract
~~~~~~~~

``make check-abstract`` reads the abstract with the kit's technology LEF and compares it with the routed DEF. Size and origin, every pin with its direction, use, layer and rectangles, and every row of the pin order must agree. Exactly the routing layers that the DEF uses must be blocked, each over the whole extent of the DEF's shapes on it, and no shape of the abstract may lie on TopMetal2.

Outline and placement
---------------------

The block is a rectangle 2080.92 um wide (west to east) and 1387.26 um high. Its cells and macros stand at least 11.34 um inside every edge, and its abstract blocks Metal1 to TopMetal1 over the whole outline, so the chip can cross it only on TopMetal2.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Allowed
     - Reason
   * - R0
     - yes
     - the orientation of the design, with hits and seeds on the north edge
   * - MX
     - yes
     - hits and seeds then enter on the south edge and segments leave on the north edge, while the readout bus still runs west to east
   * - MY, R180
     - no
     - the readout bus would run east to west, and the pins would leave the 0.48 um track grid, because the width is not a multiple of 0.48 um
   * - R90, R270
     - no
     - the TopMetal1 supply straps would run east to west, parallel to the chip's TopMetal2

The chip keeps its own cells at least 20 um from the block's edges, the halo that the block keeps around its SRAMs, so that the wires to the pins can leave the edge. Copies must not abut, so that the 20 um halo holds on both sides of a gap. rdo_in[i] and rdo_out[i] lie at the same height on the west and east edges, so a bus from one copy to the next runs straight. The origin of each copy is placed on a multiple of 0.48 um in x and 0.42 um in y. Every pin then lies on a track of a chip that keeps the block's track grid (offset 0, pitch 0.48 um in x and 0.42 um in y on Metal1 to Metal5). The height is a multiple of 0.42 um, so this holds in MX too.

Pins
----

Pins are placed by edge, each bus in bit order from the west or south end, and the pin order view gives every position. Each pin is a rectangle 0.20 um wide that reaches 0.72 um in from the edge. The groups on the north and south edges, in the order listed, are separated by gaps of 14 to 40 um. Release 1.1 keeps every pin of release 1.0 in place, and its pin order view is the same file. The figures come from ``make boundary`` on route_6 and route_7, which agree.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins, from west or south
     - Pitch (um)
     - Extent (um)
   * - north
     - Metal2
     - seed stream, hit stream (100)
     - 0.96
     - x 774.24 to 900.96
   * - south
     - Metal2
     - AHB-Lite slave with hresetn, then clk, rst_n, hclk, then test_mode, scan_en, scan_in, scan_out, then the segment stream (174)
     - 0.96
     - x 734.88 to 989.28
   * - west
     - Metal3
     - rdo_in (96)
     - 0.84
     - y 679.14 to 758.94
   * - east
     - Metal3
     - rdo_out (96)
     - 0.84
     - y 679.14 to 758.94

Supplies and power
------------------

The supply pins VDD and VSS are the TopMetal1 straps of the block's grid. They run north to south from y = 11.12 um to y = 1376.14 um, and VDD and VSS alternate 37.8 um apart (route_6 and route_7, ``make boundary``). They are the same as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
   * - VDD
     - 27
     - 4.00
     - 75.60
     - x = 87.12 + 75.6 k for k = 0 to 26, the last at 2052.72
   * - VSS
     - 27
     - 4.00
     - 75.60
     - x = 49.32 + 75.6 k for k = 0 to 26, the last at 2014.92

The chip's TopMetal2 straps run east to west across the block and join every strap of their own net with TopVia2 where they cross it, at any height between the strap ends. A crossing holds two cuts across the strap's width (0.9 um cuts, 1.06 um apart, 0.5 um enclosure). The block's Metal5 grid joins the straps of a net below, but every strap must be landed on, because the block's drop was measured with every strap fed.

The specification allows a static drop of 3% on each rail, and the drops of block and chip add. The block takes 1%, from its TopMetal1 straps to its cells, and leaves 2% to the chip, from its supply pads to the straps. The block's drop in route_13 at 40.9 mW on the workload, without fill, which carries no current:

.. list-table::
   :header-rows: 1

   * - Straps fed
     - VDD
     - VSS
   * - over their whole length, as sign-off feeds them
     - 0.120% (1.44 mV)
     - 0.120% (1.44 mV)
   * - at seven points each, 200 um apart (``make ir-landing``)
     - 0.122% (1.46 mV)
     - 0.122% (1.46 mV)

The second row stands for a TopMetal2 grid of 200 um pitch with ideal vias, and the TopVia2 cuts at each crossing come on top. A strap carries 1.26 mA (34.1 mA over 27 straps), so each crossing passes 0.18 mA and drops 0.20 mV in two cuts of 2.2 ohm. The block's share is then about 0.14% on the worse rail, an estimate, because no run has included the cuts.

Power of one copy on the sustained workload of the testbench, one 32-hit road every 238 clk cycles, at the typical corner (1.20 V, 25 C), in release 1.0 (route_4), release 1.1 (route_6), release 1.2 (route_7), release 2.0 (route_12), release 2.1 (route_13), release 3.0 (route_16), release 3.1 (route_17), release 3.2 (route_18) and release 3.3 (route_19), each without fill, with the memory self-test idle:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.0 (mW)
     - Release 1.1 (mW)
     - Release 1.2 (mW)
     - Release 2.0 (mW)
     - Release 2.1 (mW)
     - Release 3.0 (mW)
     - Release 3.1 (mW)
     - Release 3.2 (mW)
     - Release 3.3 (mW)
   * - clock network
     - 9.77
     - 7.51
     - 7.88
     - 8.46
     - 8.05
     - 8.45
     - 7.29
     - 7.82
     - 7.25
   * - registers
     - 24.47
     - 17.80
     - 17.68
     - 18.87
     - 18.32
     - 18.27
     - 14.43
     - 14.54
     - 14.36
   * - logic
     - 4.19
     - 4.26
     - 5.07
     - 4.58
     - 5.14
     - 5.34
     - 5.32
     - 5.48
     - 5.50
   * - SRAM macros
     - 9.38
     - 9.38
     - 9.38
     - 9.38
     - 9.38
     - 9.38
     - 9.38
     - 9.38
     - 9.38
   * - total
     - 47.80
     - 38.94
     - 40.01
     - 41.28
     - 40.90
     - 41.45
     - 36.41
     - 37.22
     - 36.50

In release 3.3, 27.38 mW is internal power, 9.11 mW switching power and 0.011 mW leakage. With the fill counted as grounded metal the total is 36.99 mW (make fill-timing, route_19), an upper bound, since floating fill adds less; release 3.2 drew 37.70 mW, release 3.1 36.90 mW and release 3.0 41.94 mW on that basis. Release 3.3 draws 0.71 mW less than release 3.2, most of it in the clock network (7.25 mW against 7.82 mW) on the new placement (run record of route_19). Release 3.2 drew 0.80 mW more than release 3.1, 0.53 mW of it in clock trees that the tree builder made larger on the new placement and 0.61 mW in the vote loop's buffer trees, against 0.45 mW less in the placer's repair buffers (run record of route_18). Release 3.1's 78 clock gates on the configuration and status words took 5.04 mW from release 3.0's figure, most of it in the registers' clock pins and the tree leaves that drove them (run record of route_17). A copy draws about 30.8 mA from each rail on average with the fill, and four copies take 148 mW. Release 3.0 drew 0.54 mW more than release 2.3, most of it in the clock trees that its new placement gave (runs/route_16.rst). The clock network of release 2.1 draws 0.41 mW less than release 2.0's and the logic 0.56 mW more (runs/route_13.rst). Release 2.0 draws 1.27 mW more than release 1.2, 0.58 mW of it in the clock network and 1.19 mW in the registers, for the self-test's crossing registers and the DOUT capture flops that the comparison keeps, against 0.49 mW less in the logic (runs/route_12.rst). mem_test's own registers are gated off. The gain over release 1.0 comes from the clock gates of release 1.1 (specification, Scan and clock gating), and runs/route_6.rst splits both by group. The spare cells of release 1.2 draw 0.54 mW, nearly all in their clocked flops and gates (runs/route_7.rst). The activity comes from a simulation without cell delays, so glitch power is left out.

The chip's grid takes each copy's current at every corner. The table gives the power and the mean current of each rail on the workload at the three corners and in a running self-test at the fast corner, where every macro port is enabled in each cycle (cycles 1 to 255 of M1 in the checkerboard run through port A), with the fill counted as grounded metal (``make supply-current``, route_19). The leakage at the slow corner is the leakage at 125 C. The drop is the block's own, from its TopMetal1 straps fed over their whole length to its cells, and stays within the block's 1% at every corner's current.

.. list-table::
   :header-rows: 1

   * - Case
     - Corner
     - Power (mW)
     - Leakage (mW)
     - Current per rail (mA)
     - Drop VDD
     - Drop VSS
   * - workload
     - fast, 1.32 V, -40 C
     - 45.16
     - 0.026
     - 34.21
     - 0.099% (1.31 mV)
     - 0.184% (2.43 mV)
   * - workload
     - typical, 1.20 V, 25 C
     - 36.99
     - 0.011
     - 30.82
     - 0.100% (1.20 mV)
     - 0.185% (2.22 mV)
   * - workload
     - slow, 1.08 V, 125 C
     - 30.84
     - 0.054
     - 28.55
     - 0.105% (1.13 mV)
     - 0.193% (2.08 mV)
   * - running self-test
     - fast, 1.32 V, -40 C
     - 116.81
     - 0.026
     - 88.50
     - 0.121% (1.60 mV)
     - 0.225% (2.97 mV)

The fast corner draws the most: 34.21 mA a copy on the workload, and 88.50 mA while a self-test runs. Release 3.2 drew 34.83 mA and 89.07 mA there (route_18), release 3.1 34.12 mA and 89.10 mA (route_17), and release 3.0 38.78 mA and 93.11 mA (route_16). The rail currents are the sums over the vias below the supply pins and equal the power over the corner's voltage within 1%. They are means over their windows, without glitches. The drop with the fill on a rail was not measured on that rail: the sign-off command's drop check gives no verdict on a rail that carries the grounded fill, so each rail's drop comes from a copy whose fill hangs on the other rail.

Fill and density
----------------

From release 2.1 the block is delivered with its own metal fill on Metal1 to Metal5 and TopMetal1, and its timing views count it (specification, Metal fill). The GDS carries the kit's no-fill marking (datatype 23 of each layer) on those six layers over the whole outline, and no NoMetFiller shape. A chip fill of the merged layout therefore leaves the outline alone on Metal1 to TopMetal1 and must not be told to ignore the marking: another fill there would close the space that the block keeps around its clock and vote loop nets and add coupling that no view holds. The chip fills TopMetal2 over the block, which carries no shape of the block, and fills Activ and GatPoly as it does elsewhere. Nothing of the block's own fill may be moved or removed.

The density of each layer is its drawn and fill area over the die area, and the windows are 800 um squares stepped by 400 um, with a last one flush with the upper and right edges, clipped to the block (route_13, ``make density`` on the sign-off GDS). The limits are those of the SG13G2 layout rules, sections 5.6, 5.9, 5.16 to 5.18, 5.22 and 5.25. ``make density`` fails on a window outside 25% to 75% on Metal1 to Metal5, on any shape on TopMetal2 and on missing marking. The sign-off command's own density option stays off, because it judges the kit's global rules for the die, TopMetal2's and Activ's included, which are the chip's to meet.

.. list-table::
   :header-rows: 1

   * - Layer
     - Whole block (%)
     - Lowest window (%)
     - Highest window (%)
     - Global limits (%)
     - Window limits (%)
   * - Activ
     - 33.3
     - 32.2
     - 34.8
     - 35 to 55
     - 25 to 65
   * - GatPoly
     - 22.6
     - 20.2
     - 24.0
     - at least 15
     -
   * - Metal1
     - 42.6
     - 41.7
     - 43.5
     - 35 to 60
     - 25 to 75
   * - Metal2
     - 38.6
     - 30.9
     - 41.1
     - 35 to 60
     - 25 to 75
   * - Metal3
     - 40.3
     - 31.3
     - 43.2
     - 35 to 60
     - 25 to 75
   * - Metal4
     - 36.7
     - 28.8
     - 41.1
     - 35 to 60
     - 25 to 75
   * - Metal5
     - 40.1
     - 33.5
     - 42.6
     - 35 to 60
     - 25 to 75
   * - TopMetal1
     - 34.4
     - 33.9
     - 34.8
     - 25 to 70
     -
   * - TopMetal2
     - 0.0
     - 0.0
     - 0.0
     - the chip's
     -

Every window on Metal1 to Metal5 lies between 25% and 75%, and the block as a whole lies within the kit's global range on Metal1 to Metal5 and TopMetal1. Activ stays under its global minimum of 35% and is left to the chip, whose fill of Activ and GatPoly outside the rows and macros sets the die's figure.

Clocks and timing
-----------------

clk (120.24 MHz) and hclk (40 MHz) are asynchronous. The port budgets count from the mean clock arrival at the block's port registers: 3.3 ns outside for hits and seeds, 4.2 ns for segments, 3.7 ns on each side of the readout bus, and 10 ns of the fabric period for the AHB-Lite slave. Every input is characterized with an sg13g2_buf_4 driver and every output with a 15 fF load. The budgets do not cover a wire from rdo_out of one copy straight to rdo_in of another, which the chip times with the timing models.

rdo_out follows rdo_in by exactly two clk cycles in every mode but shift, whatever the resets do, so the chip's readout bus can pass through the block without regard to the block's state.

Each clock has its own tree from its pin on the south edge. To balance the four copies against each other and against its own registers, the chip takes the clk and hclk pins of each copy as sinks with the insertion delay below. The timing models carry the tree as minimum and maximum clock tree paths of the clock pins.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the port registers (ns)
     - Earliest and latest sink (ns)
   * - clk
     - slow
     - 1.715
     - 1.394, 1.911
   * - clk
     - typical
     - not measured
     - not measured
   * - clk
     - fast
     - 0.726
     - 0.587, 0.797
   * - hclk
     - slow
     - 1.183
     - 1.027, 1.336
   * - hclk
     - typical
     - not measured
     - not measured
   * - hclk
     - fast
     - 0.477
     - 0.414, 0.537

The figures come from route_19 with the sign-off parasitics, without fill, and are the same in all three modes (``make final-checks``). With the fill counted as grounded metal the clk means rise to 1.776 ns at slow and 0.749 ns at fast, and hclk's to 1.193 ns and 0.480 ns (``make fill-checks``); the chip should take the range between the two. Release 3.3's mean clk insertion delay at slow is 2 ps earlier than release 3.2's without fill (1.717 ns) and 3 ps later with grounded fill (1.773 ns), and hclk's is 138 ps later (1.045 ns), so a chip balanced to release 3.2's figures must move each copy's hclk sinks. Release 3.2's means were 13 ps (clk) and 34 ps (hclk) earlier than release 3.1's, and release 3.1's 128 ps (clk) earlier and 382 ps (hclk) later than release 3.0's. A change of more than 50 ps goes to the chip, which must balance its trees to the figures above.

The timing views and sign-off read the standard cells at 1.08 V and 125 C (slow), 1.20 V and 25 C (typical) and 1.32 V and -40 C (fast), and the SRAMs at the same conditions but for the fast corner, where the kit's only SRAM model is characterized at -55 C. From release 3.0 every SRAM input keeps at least +0.10 ns of hold at fast beyond the 50 ps uncertainty, +0.130 ns at worst in release 3.3 (u_hit_mem0's A_DIN[3], route_19, without fill), where release 2.3 kept +73 ps. The kit's SRAM hold times grow toward slower conditions, so at -40 C the requirement is probably a little longer than the -55 C model gives, and the margin stands for that difference (specification, Timing budgets). A chip that signs off its fast corner at -40 C with the same SRAM models inherits this.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
     - Minimum length
   * - rst_n
     - at any time, asynchronously
     - at any time, through a two-flop synchronizer in each copy
     - 2 clk cycles
   * - hresetn
     - at any time
     - synchronously to hclk, within the AHB-Lite budget of 10 ns
     - 1 hclk cycle

Copies that share one rst_n can leave reset one clk cycle apart, because each synchronizes it alone. hresetn must be released synchronously, because the AHB-Lite slave answers the first transfer after it, and the block times its recovery and removal. After rst_n is released, hit_ready rises once both banks of the hit memories have been scrubbed, about 260 clk cycles later. The readout stages have no reset. What each reset clears is given in the Gannet-SF interface document, section Resets. rst_n leaves the AHB-Lite slave serving, and the fabric side shows a compute reset with STATUS.ready 0, busy 1 and a self-test start refused with ERROR, when and as long as the interface document gives in section Resets; a rst_n that passes while hclk is stopped may not be shown.

Test
----

The block is scan tested by the chip's pattern generator from the netlist and the test protocol gannet_sf.stil, which is for the chip's tools: no pattern generator was run on the block. In scan shift, the tester holds test_mode, scan_en, rst_n and hresetn at 1 and drives clk and hclk in phase at 25 MHz. In scan capture it holds test_mode, rst_n and hresetn at 1 and drives scan_en like any other input, and it pulses one clock in each capture cycle (procedures capture_clk and capture_hclk), because the hold of the crossings between the two clocks is not timed. Sign-off times both modes with both clocks in phase at 40 ns and 30% of the period outside every port, counted from the mean clock arrival at the registers. In every cycle of the protocol the inputs are forced at 0 ns, the outputs strobed at 25 ns and the clocks pulse from 30 ns to 35 ns (specification, Scan test), which ``make protocol-check`` holds to the SDC of both test modes at both corners, on the parasitics with and without grounded fill. Each chain's ScanCells lists exactly its ScanLength shift stages, and the lockup latches of chain 0 (two from release 3.1, four before) are named in annotations at their places, so a reader that takes each name as one shift stage counts right. ``make capture-sim`` loads a random pattern through the protocol, applies each capture procedure and unloads, on the routed netlist with its delays at both corners, against a copy without delays that takes the capture mode's values from the specification. The shift simulation of the routed netlist reads its chains from the protocol and also passes with hclk 10 ns early or late against clk. With test_mode at 1, rst_n bypasses its synchronizer and acts at once.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - chains
     - eight, from scan_in[i] to scan_out[i]
   * - length
     - 960 flops in chains 0 to 6 and 959 in chain 7, 7,679 in all with 91 spare flops (route_13)
   * - order
     - by location, in bands 40 um high from south to north, alternately west to east and east to west
   * - clocks
     - every chain starts and ends on a clk flop, and the hclk flops stand together in the middle of chain 0
   * - lockup latches
     - an sg13g2_dllrq_1 at each change of clock, open while the clock of the flop before it is low, four in route_13, all in chain 0
   * - clock gates
     - 814 sg13g2_slgcp_1 of the function, mem_test's among them, and 22 spare gates (route_13), each with its test enable on scan_en, so every gate is open while scan_en is high and each flop behind one shifts on every clock edge
   * - synchronizers
     - a flop that feeds only the data pin of a synchronizer stage is followed by that stage, and no chain ends on a first stage
   * - end of a chain
     - the clk flop nearest the chain's last flop that rst_n resets, that is no synchronizer stage, and whose data and clock enables come only from other such flops, test_mode and scan_en, moved to the end. A chain that has no such flop exchanges one of its own for the nearest one of another chain.
   * - scan_out
     - the end flop of the chain through a buffer

In operation scan_out[i] shows the end flop of chain i. It is known (0 or 1) from the assertion of rst_n on, after hresetn alone, and after rst_n while the fabric side has had no reset, but its value carries no information and must not be used. Two of the four lockup latches sit at the ends of the hclk group, and two around the clk synchronizer stages that follow the hclk flop feeding them.

The macros' own BIST inputs are tied inactive inside the block and have no port. From release 2.0 the block tests its memories itself, through the functional pins, on a start over AHB (section Memory self-test below). The macros are disabled while scan_en is high, so shift leaves their contents alone, and the chains reach only the registers around them. In capture the macros are enabled and read or write as the loaded registers ask, so the 192 flops that capture their outputs (gannet_sf_memory_captures.txt, the read_data registers of the six wrappers) must be treated as unknown after a capture cycle by a pattern generator that has no model of the memories. No scan test patterns have been generated, so the fault coverage of the chains, and of the logic in front of the memories' test multiplexers, is not known.

Spare cells
-----------

Release 1.2 carries 83 clusters of unconnected spare cells for a later change of function in the metal and via layers, 1,109 cells and 15,192 um2 with their 249 ties (route_7). The specification, section Spare cells, gives the mix, the grid and the connections. For the chip:

* Every spare cell's name starts with ``eco_spare_``. The cells are fixed, and the logic cells, diodes and ties are marked dont_touch, so tools that size or buffer the chip must leave them as they are.
* The spare flops (83 on clk, 8 on hclk) and the 22 spare clock gates are on the clock trees and in the scan chains, so they count as sinks in the insertion delays and as flops in the chain lengths of the section Test. A spare flop's output feeds only the next scan input, and no chain ends on one.
* The released netlist and abstract contain the spares. A spare has no path to a port, so the timing models hold no arc of one. A later change that uses spares comes with views of its own.
* Release 2.3 used fifteen logic spares of clusters 20, 26 and 47 (specification, ECO 2), and every kind still lay within 200 um of every register among the spares left, at most 195.5 um (MUX2, route_15). Release 3.0 places the clusters again, whole, and lays their ties so that a later change frees a spare input by cutting its stub alone (specification, Spare cells).

Memory self-test
----------------

A tester or the chip's controller runs the memory self-test over AHB, on the fabric clock, while clk runs at its functional frequency (interface, Memory self-test). The block must first be idle: the hit and seed streams stopped after an event has been served, and the last segment taken or left in the output buffer. A start on a busy block is refused and does no harm.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Expect
   * - 1
     - read TEST_STATUS until busy (bit 12) is 0
     - after hresetn, busy is 1 until the first snapshot, a few hclk cycles; while rst_n is low and in the scrub after it, busy is 1
   * - 2
     - write 0x1 to TEST_CONTROL (0x094)
     - OKAY; ERROR means a run is still pending
   * - 3
     - read TEST_CONTROL
     - the run number N of this start
   * - 4
     - read TEST_STATUS until busy is 0
     - 16,906 clk cycles (0.141 ms at 120.24 MHz) and a few hclk cycles
   * - 5
     - check TEST_STATUS.run (bits 23:16) and state (bits 9:8)
     - run N with state 2, done, or 3, refused (the block was busy: retry when idle); run 0 with state 0 means that rst_n ended the run
   * - 6
     - if TEST_STATUS.fail (bits 5:0) is not 0, read TEST_FAIL (0x09C)
     - the first failing memory, port, March element, background and word

While the test runs, hit_ready and seed_ready are low. After it every memory word holds 0, which the function reads as empty, so traffic can resume at once and no reset is needed. rst_n during a test ends it and is followed by the usual scrub. hresetn alone leaves it running.

During a test both ports of every macro can be active in each cycle. Over the 255 cycles in which every port is enabled, the block draws 95.9 mW at the typical corner, 55.9 mW of it in the macros, against 40.9 mW on the workload, and the static drop is 0.20% on VDD and 0.15% on VSS with the straps fed over their whole length (route_13, ``make test-power``, without fill). A chip that tests the four copies at once must supply about 390 mW for 0.14 ms.

Release 3.3
-----------

Release 3.3 lets the fabric side show a compute reset while rst_n is still low, and is placed and routed anew from that RTL (route_19). STATUS, the counters, TEST_STATUS and TEST_FAIL then read the compute side's reset values, when and as long as the interface document gives in section Resets; release 3.2 kept the last snapshot from before the reset there for as long as rst_n stayed low. Nothing else changes at the ports. The ports, pins and pin order, the outline, the clocks, the modes and the clock gates are release 3.2's.

For the chip:

- The mean hclk insertion delay at slow is 1.183 ns without fill and 1.193 ns with grounded fill, 138 ps later than release 3.2's (1.045 ns), so the chip must balance its hclk tree to the figures of Clocks and timing. The mean clk insertion delay at slow moves by 2 ps (1.715 ns) and needs no change.
- Power on the workload is 36.99 mW with the fill as grounded metal, 0.71 mW under release 3.2's, and the supply currents fall with it (Supplies and power).
- Every GDS layer differs. The pin order file and the list of memory captures are byte for byte release 3.2's, and the abstract differs only in its antenna figures.
- The protocol's chains hold 961 and seven times 960 flops (two synchronizer flops more than release 3.2's 960 and 959), with chain 0's two lockup latches. The order of the cells follows the new placement, so patterns of release 3.2 do not apply.
- The SDCs keep every delay, limit and clock, with the reference registers and cell lists of the new layout; the new synchronizer's first stage is one of the synchronizer inputs. The six timing models are renewed, and views/gannet_sf.sha256 records the new hand-off files.

Release 3.2
-----------

Release 3.2 is placed and routed anew from release 3.1's RTL, netlist and constraints, with the vote loop's fan-out nets built as buffer trees, room kept before the SRAM inputs and hold repair free to use delay cells (route_18). The ports, pins and pin order, the outline, the clocks, the modes, the clock gates and the behaviour at the ports are release 3.1's.

For the chip:

- The mean insertion delays move by 13 ps (clk) and 34 ps (hclk) at slow, both earlier and both under 50 ps, so the chip's trees stay as balanced for release 3.1 (Clocks and timing).
- Power on the workload is 37.70 mW with the fill as grounded metal, 0.80 mW over release 3.1's, and the supply currents rise by about 0.7 mA a rail (Supplies and power).
- Every GDS layer differs. The pin order file and the list of memory captures are byte for byte release 3.1's, and the abstract differs only in its antenna figures.
- The protocol keeps the chains' lengths and chain 0's two lockup latches. The order of the cells follows the new placement, so patterns of release 3.1 do not apply.
- The SDCs keep every delay, limit and clock, with the reference registers and cell lists of the new layout. The six timing models are renewed, and views/gannet_sf.sha256 records the new hand-off files.
- The netlist holds delay cells (sg13g2_dlygate4sd*) from hold repair, 95 of them where the readout inputs' port buffers were, so a chip flow that bars them must let them stand in this block.

Release 3.1
-----------

Release 3.1 puts clock gates on the configuration and status words, which load in few of their clock's edges, and is placed and routed anew from that RTL (route_17). The ports, pins and pin order, the outline, the clocks, the modes and the behaviour at the ports are release 3.0's: the gates change when a register is clocked, never the value that it holds after any edge (make gate-proof).

For the chip:

- Power on the workload is 36.90 mW with the fill as grounded metal, against 41.94 mW in release 3.0, and the supply currents fall with it (Supplies and power).
- The mean clk insertion delay at slow is 1.730 ns without fill and 1.783 ns with grounded fill, 128 and 141 ps earlier than release 3.0's, and the mean hclk insertion delay at slow is 1.078 ns, 382 ps later. The chip must balance its trees to the figures of Clocks and timing.
- Every GDS layer differs. The pin order file and the list of memory captures are byte for byte release 3.0's, and the abstract differs only in its antenna figures.
- The protocol keeps the chains' lengths; chain 0 now holds two lockup latches where release 3.0's held four, and the order of the cells follows the new placement, so patterns of release 3.0 do not apply.
- The SDCs keep every delay, limit and clock, with the reference registers and cell lists of the new layout. The six timing models are renewed, and views/gannet_sf.sha256 records the new hand-off files.

Release 3.0
-----------

Release 3.0 belongs to a revision of the chip that remakes every mask, and the block is placed and routed anew (route_16). The ports, pins and pin order, the outline, the clocks and the modes are release 2.3's, and so is the behaviour at the ports, since release 2.3's two rules of the AHB-Lite slave now stand in the RTL. Every sequence of accesses, hits and seeds gives release 2.3's responses, register reads and segments.

For the chip:

- Every GDS layer differs, as the revision intends. The pin order file and the list of memory captures are byte for byte release 2.3's, and the abstract differs only in its antenna figures.
- The mean clk insertion delay at slow is 1.858 ns without fill and 1.924 ns with grounded fill, 58 and 64 ps later than release 2.3's. The chip must balance its clk tree to the figures of Clocks and timing.
- The SDCs keep every delay, limit and clock. The port delays now count from gen_column[0].u_column.bin_count[8] on clk and u_status_cdc.status_overflows[8] on hclk, and the cell lists of the crossings carry the names that the new layout gave.
- The protocol keeps the chains' lengths and lockup latches. The order of the cells follows the new placement, so patterns of release 2.3 do not apply.
- The six timing models are renewed, and views/gannet_sf.sha256 records the new hand-off files.
- The spare clusters are whole again. Under each cluster the supply vias from the rails to the Metal4 straps are left out, 231 via stacks in all, so that the tie trunks can run on Metal3 over the rails; each rail there is fed by the straps beside the cluster (specification, Spare cells). A later change in the metal layers frees a spare input by cutting its Metal2 stub.
- Power on the workload is 41.942 mW with the fill as grounded metal, 0.542 mW more than release 2.3's, most of it in the clock trees that the new placement gave (run record of route_16).

Release 2.3
-----------

Release 2.3 is release 2.2 with two rules of the AHB-Lite slave changed through its spare cells in the metal layers (specification, ECO 2; interface, Configuration and Registers). A commit with ds = 0 gets the ERROR response and leaves the set in force, where release 2.2 accepts it and votes with slope s0 in every column. STATUS.ready reads 0 while TEST_STATUS.busy reads 1, where release 2.2 reads 1 during a self-test. Any sequence of accesses without a commit of ds = 0 gives release 2.2's responses, register reads and segments, STATUS bit 1 aside. The ports, pins and pin order, outline, supply straps, clocks, modes, scan chains and clock trees are release 2.2's.

Every cell, its master and its place, fill cells included, is release 2.2's, and the sign-off's frozen check holds the base layers, the clock tree, the ports, the pins, the pin order, the outline and every wire, via and fill shape from Via3 up to release 2.2's routed block. The masks that the chip remakes are the GDS layers that differ between the two releases (the layer comparison of route_15): Metal1, Via1, Metal2, Via2 and Metal3. Fifteen spare cells carry the new logic, in clusters 20, 26 and 47, and 40 nets were routed again (route_15).

At commit e1e2678 ``make signoff`` builds the hand-off files of release 2.3 into build/eco2/views. The abstract, the pin order, the test protocol and the list of memory captures equal release 2.2's byte for byte. The six timing models are released in views/eco2, because the new wires move the block's clock arrivals by up to 1.8 ps and its port timing by a few picoseconds. The three SDCs equal release 2.2's but for the register that the clk port delays count from (gen_column[7] bin_count[194] in place of bin_count[220]): the mean clk arrival moved by 1.8 ps at slow and another register now lies nearest to it, while every delay value is unchanged. The GDS, DEF, netlist and both SPEF files differ, as the change makes them. views/eco2/gannet_sf.sha256 at that commit records every hand-off file of release 2.3, and two builds of the change from empty folders gave the same bytes. The protocol correction of release 2.3's review (chain 0's lockup latches moved from ScanCells to annotations, and the Timing block named) applies to release 2.2's released protocol as well, which is renewed in views/ with the chains unchanged.

Release 2.2
-----------

Release 2.2 is release 2.1's layout with the scan test hand-off added: the test protocol and its list of memory captures, a capture mode in the constraints and sign-off, timing models of shift and capture, and a release record of every hand-off file. The RTL, the netlist, the layout and every mask are release 2.1's: the routed DEF is byte-identical to route_13's. The functional timing models, the abstract and the pin order are unchanged, and the GDS differs from release 2.1's only in the time stamps that its headers no longer carry. The SPEF views differ only in their date line.

Release 2.1
-----------

Release 2.1 is release 2.0 with metal fill on Metal1 to Metal5 and TopMetal1 inside the outline and no-fill marking over it (Fill and density), a clock tree rebuilt from named cells, the road lists' test multiplexers split between the two macros, and data-net transitions bounded at 1.0 ns. It is a new revision of every mask, since the split multiplexers change the netlist and the block was placed and routed anew. The ports, the pins and their order, the outline, the supply straps, the clocks, the registers and their behaviour are release 2.0's, but for TEST_STATUS.busy, which the interface now says falls at most four hclk cycles after the first read that shows a run's final state, where release 2.0's interface document said six; the RTL is release 2.0's there. The abstract's outline, pins and obstructions and the pin order are unchanged, and only the antenna areas of the pins follow the new routing. Both timing models are renewed in views/. The clock insertion delays moved (Clocks and timing), so a chip balanced to release 2.0 must move each copy's clk and hclk sinks.

Release 2.0
-----------

Release 2.0 is a new revision of the base layers: every mask changes. It adds the memory self-test and holds ECO 1's rule (k1 = max(k, 3)) in the RTL, so a seed gives the same segment in release 1.3 and release 2.0. The ports, the pins and their order, the outline, the supply straps and the clocks are release 1.3's. New at the ports are the three registers TEST_CONTROL, TEST_STATUS and TEST_FAIL at 0x094 to 0x09C, which read 0 in earlier releases, and the fall of hit_ready and seed_ready without a transfer when a test start is taken. The abstract and both timing models are renewed in views/, and the pin order view is unchanged. The spare clusters stand at their places of release 1.2, and none of them is used.

Release 1.3 (ECO 1)
-------------------

Release 1.3 is release 1.2 with one change of function made through its spare cells (specification, ECO 1). The bins of pass 3 are at least 2 units wide: pass 1 takes k1 = max(k, 3), and a road seed with k < 3 sets the segment's bad_k bit and counts in BAD_SEEDS (interface, Refinement and Registers). Nothing else changes at the ports. The pins, the pin order, the outline, the abstract and the supply straps are release 1.2's, and a seed with k of 3 or more gives the same segment in both releases.

Every cell, its master and its place, fill included, is release 1.2's, and the sign-off's frozen check holds the base layers, the clock tree, the ports, the pins, the pin order and the outline to release 1.2's routed block. Four spare cells (a NOR2 and an inverter of cluster 61, a MUX2 of cluster 50 and an AOI22 of cluster 47) carry the new logic, and 14 nets were routed again. The masks that the chip must remake are those of the layers that differ between the two GDS files (the layer comparison of route_10): Metal1 to Metal5 and Via1 to Via4. Metal1 and Via1 change only where the new wires reach the spare cells' pins. TopVia1, TopMetal1 and every layer below Metal1 are unchanged. These figures come from route_10 (runs/eco1.rst).

The abstract and the pin order of release 1.2 serve release 1.3 unchanged. The timing models of release 1.3 were released in views/eco1, because the rerouted seed_word nets move hold constraints at seed_data by up to 2 ps. At commit 599e9b4 they stand there, and ``make signoff`` builds the GDS, netlist, SPEF and SDCs into build/eco1/views.

Modes and views
---------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Settings
     - Views for timing
   * - func
     - test_mode and scan_en at 0, clk at 8.316 ns, hclk at 25 ns
     - the timing models gannet_sf_slow.lib and gannet_sf_fast.lib, or the netlist and SPEF with gannet_sf_func.sdc
   * - shift
     - test_mode, scan_en, rst_n and hresetn at 1, both clocks at 40 ns in phase
     - gannet_sf_shift_slow.lib and gannet_sf_shift_fast.lib, or the netlist and SPEF with gannet_sf_shift.sdc
   * - capture
     - test_mode, rst_n and hresetn at 1, scan_en timed, both clocks at 40 ns in phase
     - gannet_sf_capture_slow.lib and gannet_sf_capture_fast.lib, or the netlist and SPEF with gannet_sf_capture.sdc

The chip reads the functional models in its own operating mode, the shift models while it shifts its scan chains, and the capture models in its capture cycles. A model holds only its own mode's case analysis: the functional models have no arc at test_mode or scan_en, the shift models none at test_mode, scan_en, rst_n or hresetn, and the capture models none at test_mode, rst_n or hresetn. The abstract, the GDS and the pin order serve every mode.

Make targets
------------

Every target runs from the repository's root and builds into build/. The flow's stages hang on the content of their inputs, so a target rebuilds only what has changed.

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make synth``
     - synthesis of the RTL that design.json lists
   * - ``make floorplan``, ``make place``
     - the floorplan, the spare clusters, scan replacement, the power grid, chain stitching and placement
   * - ``make cts``, ``make route``, ``make eco``, ``make fill``, ``make final``
     - the clock trees, routing, the ECO stage on the routed block, filler cells and metal fill, and the final database
   * - ``make gds``
     - the flow through the GDS merge and the no-fill marking
   * - ``make extract``
     - the sign-off command's extraction alone, from which the timing models and SPEF views are written
   * - ``make views``
     - the hand-off views in build/views: GDS, DEF, LEF, a Liberty model for each mode and corner, netlist, SPEF, an SDC for each mode, pin order and test protocol
   * - ``make stil``, ``make protocol-check``
     - the test protocol traced from the routed database with its list of memory captures, and the protocol held to the shift and capture SDCs at both corners
   * - ``make handoff``, ``make release-record``, ``make check-handoff``
     - every hand-off file, views/gannet_sf.sha256 renewed from them, and their check against it
   * - ``make release-views``
     - the built abstract, models, pin order and protocol copied into views/
   * - ``make check-models``, ``make check-abstract``, ``make sdc-check``
     - each timing model against flat timing, the abstract and pin order against the routed DEF, and the hand-off SDCs read back on the sign-off parasitics
   * - ``make signoff``
     - the flow, the extraction and the views from an empty build folder, the whole sign-off, and every own check on its parasitics, failing if any part fails
   * - ``make release``
     - the sign-off command's release bars on the build of ``make signoff``, and the hand-off files against views/gannet_sf.sha256
   * - ``make ci``
     - ``make check-model``, ``make check-function``, ``make ci-flow``, ``make gate-proof`` and ``make reset-view``
   * - ``make check-model``
     - the model's self-test, and the generated cases against their generator
   * - ``make check-function``
     - the sign-off command's lock, design, bench, coverage and mutant checks
   * - ``make ci-flow``
     - the flow through placement with ``make check-floorplan``, ``make vote-loop``, ``make memory-paths``, ``make early`` and ``make equiv``
   * - ``make check-floorplan``, ``make vote-loop``, ``make memory-paths``
     - the floorplan and scan targets, the vote loop's slack at each corner, and the memory inputs through the test multiplexers with their slack
   * - ``make early``, ``make equiv``
     - the early sign-off of the placed DEF, and the placed netlist proved equal to the RTL
   * - ``make cts-checks``, ``make final-checks``
     - the clock trees and vote loop behind the tree, and on the routed block the clock trees, vote loop, memory paths, utilization, macro tie-offs, macro input transitions, scan_en's paths and the enables of release 3.1's clock gates
   * - ``make clock-split``
     - the tree cells by clock and role, and the clock network's power by part
   * - ``make buffer-table``
     - every cell that the layout added, by class, stage and step, with its root net, the buffers in series on that net and each class's power with grounded fill
   * - ``make scan-shift``, ``make reset-x``, ``make capture-sim``
     - the shift simulation through every chain, the four-state reset simulation, and the capture procedures with the routed netlist's delays at both corners
   * - ``make gate-proof``, ``make gate-proof-bad``
     - the proof that mem_test's clock gate held open changes none of its outputs after a reset, the proofs that ahb_slave, config_cdc and status_cdc with their gates equal their release 3.0 text (status_cdc's with release 3.3's compute reset state) at every register, and the same proofs on faulty copies, which must fail
   * - ``make reset-view``
     - status_cdc alone through 64 compute resets with hclk running: the status copy at the compute side's reset values from the fourth hclk edge after rst_n falls, changing only at hclk edges, and never again the fields from before the reset
   * - ``make fill-timing``, ``make fill-checks``
     - the sign-off command's timing, clock and power checks on a copy with the fill as grounded metal, and the own reports on that copy's parasitics
   * - ``make density``
     - every window of every layer on the GDS, failing outside 25% to 75% on Metal1 to Metal5, on a TopMetal2 shape or on missing no-fill marking
   * - ``make supply-current``, ``make test-power``, ``make test-cells``
     - power, rail currents and static drop at each corner's workload and in a running self-test with the fill counted, the power and drop of a running self-test without it, and the self-test's placed cells
   * - ``make spare-report``, ``make spare-mix``
     - the spare cells' count, area, reach and connections with the tie check on the routed DEF, and the cell kinds of the synthesized control logic
   * - ``make power-groups``, ``make ties``
     - a sign-off run's power by group of cells, and the tie cells by what they drive
   * - ``make register-power``
     - every register word's clock-pin, data and leaf power on the grounded fill run, its load share on the workload and a clock gate's expected saving
   * - ``make column-loop``, ``make congestion``
     - the slope column links, and the usage of each routing channel, each with a picture
   * - ``make boundary``, ``make ir-landing``
     - pins, supply straps and edge clearance, and the drop fed at a TopMetal2 grid
   * - ``make picture``, ``make route-picture``, ``make readme-picture``
     - pictures of the placed and the routed block, and the README's picture of the routed block, 400 pixels wide
   * - ``bash tb/run.sh``
     - the twelve testbench runs (``SIM`` selects the four-state simulator)
   * - ``python3 tests/gen_cases.py``
     - tests/cases/ regenerated from the reference model

Not covered
-----------

- The kit's own density deck was not run on the block; the project's density report on the GDS stands in. The sign-off extraction reads no fill, so timing with fill rests on the grounded-fill copy, an upper bound on each net's capacitance, and no extraction of floating fill was run.
- The drop in the TopVia2 cuts where the chip lands on the straps is an estimate.
- Power and supply currents are means without glitches. The self-test's current was computed at the fast corner only.
- No scan test patterns exist, and the logic in front of the memories' test multiplexers is covered only by scan. The capture procedures have run in simulation with one random pattern each, with the cells' timing checks on shift paths only counted (verification document, Scan test).
- The insertion delay at the typical corner is known only as the mean at the port registers.
- The SRAMs' fast-corner model is characterized at -55 C, the standard cells' at -40 C.
