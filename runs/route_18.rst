Route run 18: release 3.2, margin and room in the layout
========================================================

Release 3.2 changes the layout alone. Release 3.1 (route_17) was signed off at 36.899 mW with
grounded fill, but its vote loop was 0.2 ns short of route_15's, since the placer's timing-driven
repair strung the loop's fan-out nets into chains of up to ten buffers, and its hold repair had run
out of room before the memory inputs in route_16 (RSZ-9913). The RTL, netlist, ports, pins and pin
order, outline, clocks, modes, NUM_COLUMNS, clock gates, ties, the function and the locked limits
and testbench are release 3.1's. route_18 is the release run: one clean clone of the repository at
a499c44, an empty build folder, and the two commands::

  $ make signoff SIGNOFF_FLAGS=--record
  ...
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record
  ...
  FILL TIMING PASS
  buffer_table: pass
  MAKE EXIT 0 after 5533 s

  $ make release
  ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults
  gannet_sf.def: OK
  ... (all eighteen files OK)
  MAKE EXIT 0 after 745 s

``make signoff`` built the flow, the extraction and the views, ran the whole sign-off (``--record``
renewed runs/signoff.csv) and every own check of the Makefile, the new table of added cells
included. ``make release`` ran the release bars on the same folder and found the eighteen hand-off
files equal to views/gannet_sf.sha256. A second clone of a499c44 built the flow, extraction and views
from an empty folder (``make gds extract views``) and ``make check-handoff`` found the same eighteen
files there; the views and record were committed from a trial build of 29dd515, whose layout
files are the same. The only 'tool:' row standing is fill_timing, and ``make fill-timing`` stands in
(FILL TIMING PASS). The row was tried again: sign-off's extraction of route_18's final DEF with its 427,633 fill
shapes and of a copy without its FILLS section (``signoff run ... -D layout_def=final_nofills --only
parasitics``) gave equal SPEF files at all three corners, the date line aside.

Cells that the layout adds
--------------------------

``make buffer-table`` replays the stages' records of the cells that each step added and removed.
route_17 had no records, so its stages were run again at 5edcb36 with the recording calls added
and nothing else changed, from route_17's chain database; each stage's DEF was byte for byte
route_17's, and the table was taken on route_17's final database and power table. Power is each
class's total at typical on the sign-off power run with grounded fill, output wire included.
Sorted by the larger count::

  ======================================  ========  ========  ========  ========  ========  ========
  Class                                   route_17  route_18    change    mW r17    mW r18    change
  ======================================  ========  ========  ========  ========  ========  ========
  placer's timing-driven repair              4,433     3,302    -1,131     3.382     2.934    -0.448
  ties                                       2,261     2,343       +82     0.000     0.000    +0.000
  clock tree, leaves of the bin gates        1,979     1,969       -10     0.076     0.078    +0.002
  vote loop trees                                0     1,461    +1,461     0.000     0.614    +0.614
  clock tree, other leaves                   1,162     1,265      +103     3.081     3.332    +0.251
  clock tree, balancing cells                1,100     1,073       -27     0.112     0.068    -0.043
  setup repair                                 978       372      -606     0.218     0.238    +0.020
  design repair                                583       656       +73     0.060     0.087    +0.028
  clock tree, upper levels                     526       592       +66     3.449     3.766    +0.317
  port buffers                                 439       441        +2     0.252     0.350    +0.098
  hold repair, ports                           309         1      -308     0.142     0.000    -0.142
  hold repair, SRAM inputs                     297       166      -131     0.023     0.020    -0.003
  setup repair, other cells                    124       118        -6     0.011     0.027    +0.016
  hold repair, scan neighbours                  37        71       +34     0.000     0.000    +0.000
  hold repair, the rest                          1        31       +30     0.000     0.000    -0.000
  antenna diodes                                 2         2        +0     0.000     0.000    +0.000
  all added cells                           14,231    13,863      -368    10.806    11.516    +0.710
  ======================================  ========  ========  ========  ========  ========  ========

By stage and step, route_17::

  class                                stage step              count       mW series  top nets (buffers, series)
  placer's timing-driven repair        place global_placement   4433    3.382     26  scan_en (1424, 26), _05401_ (119, 11), hresetn (60, 13)
  ties                                 place tie_fanout         2261    0.000
  clock tree, leaves of the bin gates  cts   clock_tree         1978    0.076      2  _00601_ (3, 2), _00586_ (3, 2), _00568_ (3, 2)
  clock tree, other leaves             cts   clock_tree         1140    3.012      9  clk (455, 9), _01342_ (24, 3), hclk (19, 7)
  clock tree, balancing cells          cts   clock_tree         1100    0.112      9  clk (9, 9), _01343_ (5, 3), _01354_ (5, 3)
  setup repair                         grt   setup_repair        535    0.079     26  scan_en (154, 26), _05401_ (25, 11), hresetn (16, 13)
  clock tree, upper levels             cts   clock_tree          520    3.449      9  clk (153, 9), _00686_ (29, 6), hclk (27, 7)
  setup repair                         cts   setup_repair        443    0.139     26  scan_en (30, 26), _08001_ (13, 4), _11063_ (13, 3)
  port buffers                         place buffer_ports        439    0.252     26  haddr[10] (1, 1), haddr[11] (1, 1), haddr[2] (1, 1)
  design repair                        grt   repair_design       350    0.034     26  scan_en (122, 26), hresetn (49, 13), _02859_ (8, 6)
  hold repair, ports                   cts   hold_repair         297    0.135      4  rdo_in[92] (3, 4), rdo_in[88] (3, 4), rdo_in[91] (3, 4)
  design repair                        place repair_design       233    0.026     26  scan_en (73, 26), hresetn (17, 13), _05401_ (5, 11)
  hold repair, SRAM inputs             cts   hold_repair         209    0.015     10  _02452_ (13, 7), _02455_ (13, 7), _02450_ (6, 6)
  setup repair, other cells            cts   setup_repair        124    0.011
  hold repair, SRAM inputs             grt   hold_repair          88    0.008     10  _02449_ (7, 6), net15747 (4, 8), _02505_ (3, 10)
  hold repair, scan neighbours         cts   hold_repair          30    0.000      3  scan_in[3] (2, 3), eco_spare_30_flop_hclk_q (1, 1), gen_co
  clock tree, other leaves             cts   small_branches       22    0.069      1  eco_spare_0_gclk_leaf15300 (1, 1), eco_spare_13_gclk_leaf1
  hold repair, ports                   grt   hold_repair          12    0.008      4  rdo_in[16] (1, 4), rdo_in[1] (1, 4), rdo_in[27] (1, 4)
  hold repair, scan neighbours         grt   hold_repair           7    0.000      2  gen_column[0].u_column.bin_count[149] (1, 2), scan_in[1] (
  clock tree, upper levels             cts   gate_buffers          6    0.000      3  _00514__drive15293 (1, 3), _00515__drive15294 (1, 3), _013
  antenna diodes                       route antenna_repair        2    0.000
  clock tree, leaves of the bin gates  cts   small_branches        1    0.000      1  _01240__leaf15299 (1, 1)
  hold repair, the rest                cts   hold_repair           1    0.000      1  gen_column[5].u_column.slot_end (1, 1)

and route_18::

  class                                stage step              count       mW series  top nets (buffers, series)
  placer's timing-driven repair        place global_placement   3302    2.934     18  scan_en (1216, 18), _05401_ (122, 14), hresetn (60, 12)
  ties                                 place tie_fanout         2343    0.000
  clock tree, leaves of the bin gates  cts   clock_tree         1962    0.078      2  _00953_ (3, 1), _00602_ (3, 1), _00662_ (3, 2)
  vote loop trees                      place vote_trees         1461    0.614      2  _13472_ (11, 2), _13469_ (11, 2), _13466_ (11, 2)
  clock tree, other leaves             cts   clock_tree         1243    3.264      9  clk (583, 9), _01342_ (23, 3), hclk (18, 5)
  clock tree, balancing cells          cts   clock_tree         1072    0.068      9  _01364_ (8, 4), _00685_ (7, 4), _00513_ (7, 4)
  clock tree, upper levels             cts   clock_tree          589    3.766      9  clk (166, 9), _00620_ (29, 6), _00884_ (28, 6)
  port buffers                         place buffer_ports        440    0.350     18  haddr[10] (1, 1), haddr[11] (1, 1), haddr[2] (1, 1)
  setup repair                         cts   setup_repair        357    0.238     18  scan_en (181, 18), _02504_ (7, 9), u_mem_test.expected[1]
  design repair                        grt   repair_design       336    0.021     18  scan_en (159, 18), hresetn (46, 12), gen_column[11].u_colu
  design repair                        place repair_design       314    0.065     18  scan_en (146, 18), hresetn (24, 12), _05401_ (19, 14)
  setup repair, other cells            cts   setup_repair        118    0.027
  hold repair, SRAM inputs             cts   hold_repair          96    0.014     11  _02504_ (3, 9), _02447_ (3, 4), _02453_ (3, 6)
  hold repair, SRAM inputs             grt   hold_repair          70    0.006     11  _02353_ (3, 11), _02446_ (3, 6), _02453_ (2, 6)
  hold repair, scan neighbours         grt   hold_repair          59    0.000      2  u_mem_test.count[9] (1, 2), gen_column[4].u_column.best_bi
  clock tree, other leaves             cts   small_branches       22    0.069      1  eco_spare_0_gclk_leaf15254 (1, 1), eco_spare_13_gclk_leaf1
  hold repair, the rest                cts   hold_repair          16    0.000      2  u_mem_test.first_fail[3] (1, 1), u_mem_test.first_fail[1]
  hold repair, the rest                grt   hold_repair          15    0.000      2  u_mem_test.first_fail[9] (1, 2), u_mem_test.first_fail[11]
  setup repair                         grt   setup_repair         15    0.001      9  _02454_ (4, 7), _02445_ (3, 6), u_road_list0.a_pin_data[6]
  hold repair, scan neighbours         cts   hold_repair          12    0.000      2  gen_column[9].u_column.bin_count[30] (1, 1), gen_column[9]
  clock tree, leaves of the bin gates  cts   small_branches        7    0.001      1  _01299__leaf15247 (1, 1), _01054__leaf15248 (1, 1), _01075
  design repair                        eco   repair_design         6    0.001      9  u_coarse_scan.read_address[2] (1, 1), u_mem_test.b_address
  clock tree, upper levels             cts   gate_buffers          3    0.000      3  _00515__drive15244 (1, 3), _00518__drive15245 (1, 3), _013
  antenna diodes                       route antenna_repair        2    0.000
  clock tree, balancing cells          cts   gate_buffers          1    0.000      2  _00970__drive15243 (1, 2)
  hold repair, ports                   cts   hold_repair           1    0.000      1  _18073_ (1, 1)
  port buffers                         eco   port_buffers          1    0.000      3  hwdata[14] (1, 3)

The netlist cells that remain after repair are 23,454 (16.173 mW) in route_17 and 23,549
(16.260 mW) in route_18, so the function has 37,685 and 37,412 placed cells, 26.980 and
27.777 mW. The longest series on any class's net is scan_en's tree, 26 buffers in route_17 and 18
in route_18, from the placer's repair.

The classes, and what this release took from each:

- The placer's timing-driven repair (4,433) held the vote loop's strings, up to ten buffers in series
  (the tree check below, on route_17's routed block). Item 2 takes those nets from it: they are
  kept from its repair and get trees, 1,382 buffers and 79 scan buffers, and the class falls by
  1,131. Its other nets (scan_en with 1,216 buffers in route_18, the resets) meet their limits
  and are left.
- The clock trees (4,767 and 4,899 cells) are the tree builder's on the new placement: 110 more clk
  leaves and 76 more upper cells, with 27 fewer balancing cells. They take 0.527 mW more, the main
  rise of this release; the skew, slew and insertion delay stay within their limits, and they were
  left as built.
- Ties (2,261 and 2,343) stay as they are (design review, K3); the new count follows the placement.
- Setup repair fell from 978 to 372 buffers: route_17's global route stage added 535, mostly on
  scan_en's tree, and route_18's 15.
- Hold repair fell from 644 cells to 269. The readout inputs took 309 buffers in route_17 and none
  in route_18, since hold repair sized 95 of their 96 port buffers into delay cells
  (sg13g2_dlygate4sd3_1 or sd2_1) instead, and the SRAM inputs took 166 cells against 297. The scan
  neighbours rose from 37 to 71 on the new chain order; the 79 scan branches
  split off the trees stay open to them (design review, K1).
- Design repair, port buffers, the remapped logic of setup repair and the antenna diodes change
  little and were left.

Room before the SRAM inputs (item 3) takes no cells; the choice there follows from where hold
repair ran out of room, below.

The vote loop's fan-out trees
-----------------------------

The query finds 517 fan-out nets in the twelve columns: the count bits, the bin index registers' nets
and their decodes into the read mux, and the other nets of the loop's cone with more than eight
loads. 512 were kept from the placer's repair; five more nets became fan-out nets during
placement, and the five buffers that the placer had put on them were removed before the trees were
built. Of the 517 trees, 99 have two levels. The 72 bin index registers were held among their
loads through the second global placement. Every stage's check passed with at most two buffers
between any driver and functional load::

  place: vote trees whole, 517 fan-out nets and 1382 tree buffers, at most two buffers to any functional load
  ...
  final: vote trees whole, 517 fan-out nets and 1382 tree buffers, at most two buffers to any functional load

On route_17's placed database the same check fails (seen failing)::

  place: 1963 faults of the vote loop's fan-out trees, such as
    _02625_ is not kept from repair
    _02625_ is split by rebuffer14215

By column, at slow with grounded fill, the worst setup of the loop, the buffers in series on that
path, and the span of the bin flops (half perimeter) in route_17's routed block, after global
placement in route_18 (GP) and in route_18's routed block::

  ======  =========  =========  =========  =========  =========  =========  =========  ========
  Column  r17 setup  r17 bufs   r17 span   r18 setup  r18 bufs   r18 GP     r18 span   change
  ======  =========  =========  =========  =========  =========  =========  =========  ========
       0     +2.110          7      455.7     +3.053          4      434.9      467.2    +0.943
       1     +2.341          7      466.9     +2.497          2      442.2      471.1    +0.156
       2     +2.270          8      465.4     +2.812          2      497.3      466.0    +0.542
       3     +2.291          1      567.8     +2.925          3      506.7      549.5    +0.634
       4     +2.513          0      485.2     +2.763          4      434.8      460.7    +0.250
       5     +1.946          7      477.8     +2.590          5      442.9      815.2    +0.644
       6     +2.166          9      467.8     +2.748          3      436.6      464.9    +0.582
       7     +1.926         10      454.9     +2.569          3      490.5      518.6    +0.643
       8     +2.094          8      455.8     +2.933          3      440.7      480.7    +0.839
       9     +2.035          9      451.5     +2.600          5      447.5      490.5    +0.565
      10     +2.267          5      463.2     +2.736          5      451.2      447.8    +0.469
      11     +2.053          9      472.6     +2.249          4      529.7      473.2    +0.196
  ======  =========  =========  =========  =========  =========  =========  =========  ========

The loop's worst setup at slow with grounded fill is +2.249 ns (column 11), 0.323 ns over route_17's
+1.926 ns (column 7, ten buffers in series) and over route_15's +2.124 ns. Each column's worst path
now passes at most five buffers in series, against up to ten. At fast the loop's setup is +5.854 ns (route_17 +5.673); hold is +0.651 and
+0.217 ns at slow and fast (route_17 +0.630 and +0.193), where the trees' buffers add delay to the
shortest paths too. Without fill: +2.308 and +5.873 ns setup, +0.628 and +0.209 ns hold.

Column 5's bin flops spread to 815 um in the placement that follows the trees (443 um before). The
column still has +2.590 ns, so no column was held in a guide or region (design review, K4).

Room before the SRAM inputs
---------------------------

The windows start at the outer edge of the capture strip and test multiplexer regions and reach
40 um beyond, over the span of the SRAM's input pins (design review, K2). Free share of the counted
sites after each stage (route_17 measured on its saved databases with the same script)::

  ================  ======  ======  ======  ======  ======  ======
  stage             mem0    mem1    mem2    mem3    list0   list1
  ================  ======  ======  ======  ======  ======  ======
  route_17 place    86.0%   80.3%   86.9%   80.4%   80.5%   84.4%
  route_17 cts      83.9%   76.7%   85.8%   77.9%   77.2%   80.1%
  route_17 grt      83.3%   76.1%   85.6%   77.3%   76.1%   79.4%
  route_17 eco      83.3%   76.1%   85.6%   77.3%   76.1%   79.4%
  route_18 place    89.7%   91.4%   90.1%   92.2%   83.8%   88.7%
  route_18 cts      88.9%   90.5%   88.8%   90.4%   80.5%   86.6%
  route_18 grt      88.5%   90.0%   88.8%   90.1%   79.7%   86.2%
  route_18 route    88.5%   90.0%   88.8%   90.1%   79.7%   86.2%
  route_18 eco      88.5%   90.0%   88.8%   90.1%   79.6%   86.2%
  route_18 final    88.5%   90.0%   88.8%   90.1%   79.6%   86.2%
  ================  ======  ======  ======  ======  ======  ======

Each window counts 14,140 sites (mem0 to mem3) or 14,500 (the road lists) in route_18; route_17's
north windows counted 13,952, one row nearer the macros. The 10% floor after the ECO stage is met
with room to spare in both releases: the windows were never where hold repair ran out. In route_16
and in a trial of this release hold repair reported RSZ-9913 while the windows were mostly
free (route_16's global route stage: 74.3% to 93.4%). Its buffers before the test multiplexers join the multiplexers' region, and that region of
one row was 97% to 100% full (route_16: test_u_hit_mem0 100%, 12 hold buffers; trial: test_u_hit_mem1
98.7%, 17). The region has two rows from this release. The density screen of 75% over each window
during global placement (specification, Floorplan) holds the windows for later repairs; the
windows were 80% to 92% free without it, so it moved nothing in route_18.

No stage's log shows RSZ-9913, RSZ-9906 or a legalization failure (DPL-0033, DPL-0036,
DPL-0038), and every stage ends with every cell placed. The log rule fails on route_16's global
route log (tools/README.rst), and the room report fails on route_17's ECO database with one window
crowded by 3,450 extra buffers::

  eco: u_hit_mem0 window 288 of 13952 counted sites free (2.1%)
  Error: eco: SRAM input windows under 10% free: u_hit_mem0 2.1%

Trials
------

Trials ran the stages from route_17's chain database or from the floorplan, each to the final
stage in about two minutes.

- The first trees (one level per group of eight, a second level where the loads lay over 120 um
  apart) gave the loop +2.455 ns on the flow's extraction (route_17 +2.130) but 38,144 placed cells.
  Trees with the nearest loads on the driver gave 1,311 buffers, but the global route stage met
  RSZ-9913 (test_u_hit_mem1 at 98.7%) and the ECO stage DPL-0038; the two-row test regions followed.
- With the trees alone the cell count stayed over route_17's (38,192 in one trial): the readout inputs
  took 481 hold buffers there. Delay cells in hold repair took it to 37,596.
- The placer had drawn some bin index registers toward the vote head, 700 um from their loads, whose
  net, kept from repair, then missed the ECO's slew margin (0.936 ns); the registers are now held among
  their loads. A net from a flop that repair left at 0.936 ns led to the ECO's driver sizing.
- A second placement after the trees moved the DOUT capture flops off their pins, which the
  floorplan check failed on; they now move to their pins after it.
- The trial build's reset simulation failed on a delay cell taken for a latch; the chain list now
  counts latches and flops by name.

Timing
------

Sign-off without fill, and ``make fill-timing`` on the copy with grounded fill:

=============================  ===================  ===================
Check                          route_17             route_18
=============================  ===================  ===================
setup, slow / fast, no fill    +0.694 / +2.804      +0.821 / +2.753
setup, slow / fast, fill       +0.600 / +2.790      +0.767 / +2.743
hold, slow / fast (worse)      +0.235 / +0.088      +0.280 / +0.088
shift and capture, fill        +17.952 / +0.088     +17.714 / +0.088
SRAM inputs, hold at fast      +0.149 / +0.204      +0.146 / +0.170
  (function / test), no fill
SRAM inputs, fill              +0.165 / +0.209      +0.165 / +0.183
skew, no fill / fill           0.469 / 0.509        0.426 / 0.453
clock-pin slew, typ, fill      86.2 ps              114.6 ps
tree pins at slow, fill        0.212 ns             0.227 ns
clk insertion at slow          1.730 / 1.783 ns     1.717 / 1.773 ns
  (no fill / fill)
hclk insertion at slow         1.078 ns             1.045 ns
=============================  ===================  ===================

The worst setup path with fill is in the slope columns' intercept logic in both layouts. The
clock-pin slew rose to 114.6 ps at a DOUT capture flop of u_hit_mem1 (route_17: 86.2 ps at one of
u_hit_mem0), within the 150 ps limit. The mean clk insertion delay moved by -13 and -10 ps and hclk's
by -34 ps, all under 50 ps, so the integration notes keep the chip's balance and renew the figures
and the supply currents.

The rest as release 3.1
-----------------------

- Eight chains of 960 flops (959 in the last) with the end rule and chain 0's two lockup latches;
  the shift, reset and capture simulations pass; PROTOCOL PASS with and without fill.
- Spare clusters whole, every kind within 179.4 um of every register (flops 173.2 um on clk and
  135.4 um on hclk), 1.96% of the function's area; the tie check passes, 1,532 tied pins, no
  crossing of 1,932 spare inputs.
- The gate proofs pass, and the gate enable report passes on both bases (worst setup at slow
  +4.249 ns with fill, worst hold at fast +0.310 ns).
- The register power table: 7,681 registers at 14.596 mW, equal to sign-off's table (route_17
  14.488 mW).
- The six timing models within tolerance (MODELS PASS), the SDCs of the three modes read back, the
  density windows within 28.2% to 43.6% on Metal1 to Metal5 (Activ 33.3%), DRC 0 and LVS clean
  with the fill.
- Supply currents per rail 34.83, 31.41 and 29.11 mA at fast, typical and slow on the workload
  (route_17 34.12, 30.75 and 28.48), 89.07 mA in a running self-test (89.10); static drop at most
  0.201% on the workload (VSS at slow) and 0.211% in a self-test (VSS at fast).
- Power on the workload at typical: 37.697 mW with grounded fill and 37.216 mW without (route_17
  36.899 and 36.412). By sign-off's groups with fill the clock network rises by 0.529 mW, the
  registers by 0.108 mW and the logic by 0.161 mW; by class, above, the clock trees take 0.527 mW
  and the loop's trees 0.614 mW, against 0.448 mW less in the placer's repair.

Changes in the hand-off: every GDS layer differs; the pin order and the memory captures are byte
for byte release 3.1's; the abstract differs only in antenna figures; the protocol keeps the
chains' lengths and lockup latches, the order of the cells follows the new placement; the SDCs
keep every delay, limit and clock; the netlist holds 203 delay cells.

Checksums
---------

The release record views/gannet_sf.sha256, first 16 hex digits::

  c10bd95aa733ed94  gannet_sf.def
  24b3cc8c4dea6dfc  gannet_sf.gds
  7418ffbda111c56b  gannet_sf.lef
  096b119c87ad60eb  gannet_sf.pins
  d6650038a9e3cf87  gannet_sf.stil
  05d1e749dd2776db  gannet_sf.v

Figures against route_17
------------------------

=======================================  ====================  ====================
Figure                                   route_17              route_18
=======================================  ====================  ====================
synthesized cells                        25,376                25,376
placed cells of the function             37,685                37,412
added by the layout                      14,231                13,863
standard-cell area (um2)                 783,574               789,941
utilization, placed                      56.2%                 56.4%
wire length (um)                         2,741,442             2,784,819
vote loop, slow, fill                    +1.926 ns             +2.249 ns
worst setup, slow, fill                  +0.600 ns             +0.767 ns
power, typical, fill                     36.899 mW             37.697 mW
hold cells                               644                   269
vote loop buffers in series, worst       10                    5
=======================================  ====================  ====================

``.ci/run`` on a clean clone of the head (4aa83cb, later commits change documents only) with an
empty HOME passed in 7 min 54 s.

Not done: the columns were not held in guides or regions (every column meets the loop target
without them), and no attempt was made to reduce scan_en's buffer tree or the clock trees' growth.
