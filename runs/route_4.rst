Route run 4: release 1.0
========================

The block was rebuilt by ``make signoff`` from an empty build folder on commit a025d35 and given to the whole
sign-off, the release bars and every own check. Since route_3 the flow has changed in these ways:

- Every scan chain ends on a register that rst_n defines, and the reset simulation requires scan_out known
  after each reset (3720690).
- The readout stages sit in regions 250 um high, which gives the readout channel 20% of its tracks free
  where it is narrowest, against 8.6% (place_2, place_3). A chain without an end flop takes one from another
  chain.
- The ECO stage repairs only failing paths and holds a cell budget (eco_2). It found nothing to mend here.
- The timing models and SPEF views come from sign-off's own extraction of each corner. The views include
  an SDC for each mode, and the released LEF, models and pin order in views/ are held equal to the built
  ones (views_1, views_sdc).

A first ``make signoff SIGNOFF_FLAGS=--record`` on commit 410b83d gave SIGNOFF PASS and renewed
runs/signoff.csv. It then failed in its own checks at one step, the picture of ``make column-loop``
at the final stage, whose report had passed. The picture step looked for the place stage's file name, so
2addfa6 names the picture after the stage. This run repeats the whole target on a025d35. Its database
is the same, and every sign-off figure is equal to the first run's but the simulator's run time.

Sign-off
--------

The run ended with::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lvs          11 of 11 items passed, 564 s
  PASS  drc          3 of 3 items passed, 1672 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

``make release`` then ran the release bars on the same build::

  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  drc          3 of 3 items passed, 632 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

The release ran the main DRC rules (590), since the command leaves the extra ones out of a release of this
size, and the whole run before it had run all 862 on the same GDS with no marker. No pending row exists.

========================================  ==================  ==================
Figure (sign-off)                         route_3             route_4
========================================  ==================  ==================
setup, func, slow and fast (ns)           +0.823, +2.810      +0.839, +2.775
hold, func, slow and fast (ns)            +0.282, +0.079      +0.221, +0.035
hold, shift, fast (ns)                    +0.106              +0.093
clock skew, clk (ns)                      0.165               0.140
port register skew, clk, slow (ns)        0.066               0.070
placed cells                              41,849              42,745
standard-cell area (um2)                  767,497             773,481
wire length (um)                          2,535,866           2,553,116
power on the workload (mW)                48.19               47.80
IR drop, VDD and VSS                      0.31%, 0.30%        0.23%, 0.15%
DRC markers (862 rules)                   0                   0
========================================  ==================  ==================

The worst fast-corner hold path runs from ``u_coarse_scan.write_word[1]`` into ``A_DIN[1]`` of
u_road_list1, as in place_3, whose layout this is line for line. The SRAM's hold time of 0.35 ns takes
most of the clock tree's spread there.

Own checks
----------

=============================  ============================================================================
Check                          Result
=============================  ============================================================================
clock trees, final             clk skew over all 6,594 sinks 0.394 ns at slow, 0.168 ns at fast
vote loop, final               setup +1.162 ns at slow, +5.355 ns at fast; hold +0.659 and +0.240 ns
utilization                    52.8% at the start, 55.9% placed
floorplan and scan targets     pass; chains 917 x 7 + 916, 4 lockup latches
scan shift                     SCAN SHIFT PASS at hclk offsets 0, +10 and -10 ns, all eight chains
four-state reset               RESET X PASS, netlist and RTL, both orders
hand-off SDCs read back        every figure within 1.0 ps of sign-off (28 rows)
timing models against flat     MODELS PASS, every port within 15 ps but rst_n (listed)
abstract and pin order         agree with the routed DEF, 468 pins, nothing on TopMetal2
column links, final            worst link +0.843 ns at slow (column 1 to 2), return to pass_control +0.872 ns,
                               picture in runs/columns_4.png
boundary, density, IR landing  figures in the integration notes; drop 0.23% fed at a 200 um grid
=============================  ============================================================================

The chain stage moved ``gen_column[8].u_column.slot_valid`` from chain 5 to end chain 6, as in place_3. The
model comparison printed, at the slow corner::

  group            ports  setup                hold                 output late          output early         limit
  hits and seeds     100  -0.007 hit_data[30]  +0.008 hit_data[30]  +0.010 seed_ready    +0.007 hit_ready     0.166 clk
  segments            66  -0.001 seg_ready     +0.003 seg_ready     +0.010 seg_data[41]  +0.007 seg_data[40]  0.166 clk
  readout in          96  -0.007 rdo_in[95]    +0.008 rdo_in[93]    -                    -                    0.166 clk
  readout out         96  -                    -                    +0.010 rdo_out[77]   +0.007 rdo_out[77]   0.166 clk
  AHB                 87  -0.005 haddr[4]      +0.007 hsel          +0.015 hrdata[15]    +0.010 hrdata[13]    0.500 hclk
  reset                1  -1.438 rst_n         -                    -                    -                    0.166 clk
  test pins           18  +0.010 scan_in[0]    -0.008 scan_in[0]    +0.010 scan_out[3]   +0.007 scan_out[5]   0.166 clk

and at the fast corner every difference was 10 ps or less but rst_n (-0.637 ns).

The links of the slope columns on the final layout were timed with the sign-off parasitics (``make
column-loop CHECK_STAGE=final``, picture in runs/columns_4.png). The columns lie much as in place_2, where
every link was found bound by its logic rather than by its wire:

===============  ===========  ==========  ===========  ==========  ==========
Link             Centres      Worst path  Longest net  Setup,      Setup,
                 apart (um)   (um)        (um)         slow (ns)   fast (ns)
===============  ===========  ==========  ===========  ==========  ==========
head to 0        865          194         65           1.849       5.507
0 to 1           152          496         323          1.056       5.162
1 to 2           169          471         532          0.843       5.055
2 to 3           256          505         246          1.068       5.156
3 to 4           531          484         521          1.009       5.117
4 to 5           196          405         585          0.958       5.129
5 to 6           461          391         221          0.889       5.087
6 to 7           312          336         212          1.000       5.146
7 to 8           459          261         288          1.070       5.184
8 to 9           218          274         642          0.969       5.144
9 to 10          707          263         556          1.053       5.191
10 to 11         760          304         490          1.455       5.369
11 to pass       858          562         844          0.872       5.183
11 to segment    854          764         844          0.907       5.195
===============  ===========  ==========  ===========  ==========  ==========

Views built
-----------

build/views holds the GDS, the LEF, the routed netlist, a Liberty model and a SPEF for each corner, an SDC
for each mode and the pin order. The LEF, both models and the pin order equal the copies in views/, which
were built from the same database by ``make views`` at commit 410b83d.

Not checked
-----------

The kit's density rules were not run, and the block has no metal fill. The SRAMs are black boxes to DRC
and LVS. Equivalence was proved with scan_en at 0 and without the scan outputs, and 23 of 24,066 compare
points rest on random simulation. The timing models hold only the functional mode, and the typical corner
has no model. Power was computed at the typical corner only. The TopVia2 cuts where the chip lands on the
supply straps were not part of any drop analysis.
