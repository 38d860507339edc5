Route run 1: clock trees, routing and the first whole sign-off
==============================================================

``make signoff`` rebuilt the design from an empty build folder at 12 slope columns: synthesis, the layout
stages through placement, then the new stages for the clock trees (``cts``), global routing with repair and
antenna diodes (``grt``), detailed routing (``route``), fill and extraction (``final``) and the GDS merge. It
then ran the whole sign-off on the synthesized netlist, the final DEF and the GDS, and the own checks of the
clock trees, the vote loop and the utilization on sign-off's parasitics. The flow took 1 min 32 s and the
sign-off 16 min.

.. image:: route.png
   :width: 800

Stage times
-----------

==========  ======  ==========  ======
Stage       Time    Stage       Time
==========  ======  ==========  ======
synthesis   8 s     cts         32 s
floorplan   2 s     grt         9 s
scan        1 s     route       11 s
pdn         1 s     final       5 s
chains      1 s     gds         12 s
place       10 s    sign-off    956 s
==========  ======  ==========  ======

Figures by stage
----------------

Slacks are in ns at the slow corner, the fast corner in parentheses, in the layout mode of the constraints
up to ``final`` and in the functional mode at sign-off. Placement has ideal clocks. ``final`` is the flow's own
extraction, sign-off its own at maximum RC (slow) and minimum RC (fast).

=======================  ================  =============  =============  =============  =============
Figure                   place             cts            grt            final          sign-off
=======================  ================  =============  =============  =============  =============
Setup WNS                0.767 (2.784)     0.901 (2.757)  0.890 (2.746)  0.876 (2.772)  0.823 (2.810)
Setup TNS                0 (0)             0 (0)          0 (0)          0 (0)          0
Hold WNS                 -0.283 (-0.118)   0.260 (0.100)  0.281 (0.100)  0.242 (0.095)  0.282 (0.079)
Hold TNS                 -2.444 (-1.205)   0 (0)          0 (0)          0 (0)          0
Hold buffers added                         254            82
Antenna violations                                        4 left         0              0
Router markers                                                           0              0
=======================  ================  =============  =============  =============  =============

In the shift mode sign-off gives 18.151 (19.147) ns of setup slack and 0.342 (0.106) ns of hold slack. The
vote loop has 1.310 (5.492) ns of setup slack and 0.657 (0.232) ns of hold slack on sign-off's parasitics.

The final layout has 41,849 placed cells without fill (767,497 um2), 2.54 m of signal wire and 320,270 vias.
The netlist's cells and the macros fill 52.8% of the core, and 55.6% with the clock trees (1,569 cells), hold
buffers (336), repair buffers (5,461), ties (2,491) and diodes (2). Power on the sustained workload is
48.2 mW at the typical corner, and the static drop is 0.31% on VDD and 0.30% on VSS, fed at the 27 TopMetal1
pin shapes of each net.

Clock trees
-----------

The tree of clk has 1,434 buffers over 6,594 sinks, and that of hclk 135 over 757, with at most eight sinks
on each leaf. Every leaf is a buffer of the ``sg13g2_buf`` family. No gated branch was left without a buffer.
The figures below are without derates, on sign-off's parasitics, over every register, latch and macro clock
pin, clock gates left out.

======  =========  ====================  ===========  ==========
Corner  Clock      Insertion delay (ns)  Mean (ns)    Skew (ns)
======  =========  ====================  ===========  ==========
slow    clk        1.160 to 1.541        1.474        0.381
slow    hclk       0.870 to 0.935        0.905        0.065
fast    clk        0.459 to 0.617        0.590        0.159
fast    hclk       0.345 to 0.371        0.360        0.027
======  =========  ====================  ===========  ==========

The earliest clk sinks are the SRAM clock pins, and every one of the 142 DOUT capture flops is clocked no
earlier than its macro's read clock. Sign-off reports a skew of 0.165 ns between registers joined by a path,
a largest clock-pin slew of 73 ps at the typical corner and 66 ps of skew at the port registers.

Routing
-------

Global routing began with 5,251 tracks of overflow and needed five extra rounds. After the repairs and the
incremental route, 12 tracks lay over the capacity that the 0.3 layer adjustment leaves, on 8 gcell edges, all
with free tracks, so no edge lacks a real track::

  [INFO GRT-9038] Overflow: 17 tracks on 12 gcell edges, 0 edges short of tracks.
  [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 12 tracks; all have free tracks.

The first detailed route converged to 0 markers in 6 s. Metal3 carries 0.88 m of signal wire, Metal2 0.61 m,
Metal5 0.57 m, Metal4 0.46 m and TopMetal1 11 mm.

Findings and fixes
------------------

The first route ended with 77 slew and capacitance misses after extraction, which repair on the global
routes had not seen. All lay on the 1.8 mm nets of the readout stages (``u_readout_pipe.stage1[54]`` to ``stage2[54]``)
and on scan links that cross the readout channel::

  u_readout_pipe.stage1[54]$_DFF_P_/Q     0.30    0.39   -0.09 (VIOLATED)

The estimates went by ``set_wire_rc`` alone and gave these nets less than 0.24 pF, so repair with 20%
margins still left 70. The flow now takes its estimates from the extraction rules in every stage, and the
misses are gone. The same change moved the final setup slack by the flow's extraction from 0.582 to 0.876 ns.

With the new estimates the timing-driven placement put an inverter and a buffer on two SRAM read data nets
(``u_hit_mem0.u_sram/B_DOUT[12]``), which the floorplan check stopped. The placement stage now marks every
macro output net do-not-touch before the timing-driven placement, which also keeps later repairs off them.

After the route one AHB input net (``hwdata[29]``) kept an antenna ratio of 802 against 200 on TopMetal1.
The route stage now repeats diodes and routing up to three times while the check finds a violation, and
the second round cleared it.

The first whole sign-off ran while the RTL's default of NUM_COLUMNS moved from 16 to 12, so its bench and
equivalence checks read a 16-column RTL against the 12-column netlist. It failed gatesim (11 of 24 runs, such
as ``MISMATCH at 15038.986 ns: road 5``) and rtl (1,433 RTL registers without a partner). The second run, on
the committed default of 12, passed both.

The own checks first read sign-off's final parasitics on the tree's database as well, where 241 drivers were
only in part annotated. Both timing scripts now stop when any driver is in part unannotated, and the tree's
checks run on estimates.

Sign-off
--------

The second run ended with::

  FAIL  rtl          7 of 8 items passed, 666 s
          fail sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for gannet_sf: run once with --record, and commit it
  SIGNOFF FAIL gannet_sf (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

Timing, clocks, electrical, parasitics, routing, antenna, grid, power, ir, drc (590 rules, 0 markers), lvs,
equiv, crossings, structure, gatesim, bench, coverage, mutants and goals (238 road cycles) passed. The own
checks passed.

========================  =====================================================================
Item                      Figure
========================  =====================================================================
rtl: sync/hresetn         design.json gives hresetn as synchronous, the RTL resets asynchronously
record                    runs/signoff.csv has no row yet
========================  =====================================================================

Checks on bad inputs
--------------------

Each was made on a copy of the final database and seen to stop the check.

==================================================  ====================================================
Bad input                                           Failure
==================================================  ====================================================
four delay cells before one register's clock pin    skew of clk at slow is 2.641 ns, over 0.600 ns
four delay cells before ``u_hit_mem0``'s B_CLK      read_data[16] is clocked 1.994 ns before its B_CLK
bin flops of columns 10 and 11 removed              utilization 51.6% is not within one point of 53.0%
final parasitics read on the tree's database        the parasitics do not fit this layout
a Metal2 supply bar across routed wires             77 router markers (39 Metal Spacing, 38 Short)
==================================================  ====================================================

Not checked
-----------

The kit's extra DRC rules and the density rules were not run, and the SRAMs are black boxes to DRC and LVS.
The static drop is fed at every TopMetal1 pin shape, not at the chip's bumps, so it shows little. Activity for
power comes from a run without cell delays, and glitches are left out. 23 of 24,066 compare points of the
rtl check rest on 20,000 random cycles. No ECO stage was needed, since timing, antennas and DRC were clean.
