Route run 19: release 3.3, the fabric side's view of a compute reset
====================================================================

Release 3.3 changes the RTL of status_cdc and lays the block out anew. In release 3.2 the fabric
side loaded its status copy only from a snapshot, and the compute side takes none while rst_n
holds its acknowledge and holdoff counter in reset. While rst_n stayed low, STATUS, TEST_STATUS,
TEST_FAIL and the counters therefore kept the last snapshot from before the reset, busy read 0 and
a self-test start was taken with OKAY. The locked testbench's reset_compute run now holds rst_n low
for 2,000 clk cycles and reads the registers 40 hclk cycles in; on release 3.2's RTL (a clone of
0a6614b with the new bench, reset_compute alone) it fails with::

  MISMATCH at 210127.501 ns: STATUS 00020002 40 hclk cycles into rst_n, expected ready 0 and generation 0 in force
  MISMATCH at 210127.501 ns: TEST_STATUS 00000000 40 hclk cycles into rst_n, expected busy with run 0 not run
  MISMATCH at 210127.501 ns: start accepted 40 hclk cycles into rst_n

The change (56dec99): holdoff_done, low from rst_n until 16 clk cycles after its release, crosses
to hclk through a two-flop synchronizer (u_status_cdc.u_sync_compute_running, reset by hresetn).
While its output is low, the status copy's seven clock gates open and every field takes the
compute side's reset value. The copy changes only at hclk edges, so a response in its data phase
keeps its value, and busy and the start drop follow from STATUS.ready at 0 as before. The
constraints count the new first stage among the synchronizer inputs, and the sign-off
configuration lists it as a synchroniser crossing.

route_19 is the release run: one clean clone of the repository at c87c808, an empty build folder,
and the two commands::

  $ make signoff SIGNOFF_FLAGS=--record
  ...
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record
  ...
  FILL TIMING PASS
  RESET VIEW PASS
  buffer_table: pass
  MAKE EXIT 0 after 6281 s

  $ make release
  ...
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults
  gannet_sf.def: OK
  ... (all eighteen files OK)
  MAKE EXIT 0 after 970 s

``make signoff`` built the flow, the extraction and the views, ran the whole sign-off (``--record``
renewed runs/signoff.csv) and every own check of the Makefile, ``make reset-view`` included.
``make release`` ran the release bars on the same folder and found the eighteen hand-off files equal
to views/gannet_sf.sha256, which trial 2 (e85d100, from an empty folder) had written; route_19's
DEF and GDS are byte for byte trial 2's. The only 'tool:' row standing is fill_timing, and ``make
fill-timing`` stands in (FILL TIMING PASS).

Checks of the change
--------------------

- Locked bench on the RTL: the twelve runs pass (bash tb/run.sh on 56dec99, and the sign-off
  command's bench in route_19, with gatesim on the synthesized and the routed netlist).
  Coverage 100% of 844 lines and 347 branches; mutants 27 of 30 over all modules and 18 of 20 in
  control logic, with release 3.2's five survivors. No drawn mutant falls on the new lines.
- Five mutants of the new lines run by hand through reset_compute (one clone each, the run alone):
  no clear (clear_status held at 0), the status copy's gates without the clear term, the
  synchronizer's input tied high and ready left out of the clear fail it on the three messages
  above; the seed counter's copy left out of the clear passes it, because every counter already
  reads 0 when the run holds rst_n. That weakness is listed in the verification document.
- ``make reset-view`` (new, in ``make ci`` and ``make signoff``): status_cdc alone through 64 compute
  resets at random points of the hclk cycle, every fourth two clk cycles long, with every field of
  the copy away from its reset value before each. It passes (the copy at its reset values from the
  third hclk edge after rst_n falls; the interface allows four) and fails on all five hand mutants
  above, the seed counter's included.
- ``make gate-proof``: the status_cdc reference takes the same reset state through its hold mux, and
  the gated copy is proved equal at every register. A faulty copy whose status gates lack the clear
  term fails it from a reachable state at step 41 (by hand, the ``missed`` task with a depth of 60;
  at the task's depth of 12 the base case passes and induction fails, which is no verdict).
  ``make gate-proof-bad`` still fails on all six of its faulty copies.
- The sign-off crossings check passes with the new entry (11 of 11).

Trials
------

Each trial ran the flow from an empty folder; the layout stages take about five minutes.

1. Trial 1 at 56dec99 stopped in placement: the vote tree builder removed the placer's buffers from
   a fan-out net and then read the root net, which the removal had destroyed ('dbNet_getITerms: the
   object was destroyed'). The builder now finds the root again from its driver (ff637d0).
2. At ff637d0 sign-off's port_buffers check failed at scan_out[4]: a scan chain now ends on
   column 9's vote_start, a fan-out net of the vote loop, and the builder had removed its port
   buffer with the placer's buffers. The builder keeps a port's buffer and counts it among the
   driver's loads (b1769e3).
3. At b1769e3 (make signoff, without the record) every check passed but rebuilt and record, whose
   views and figures were release 3.2's, and two own checks: the floorplan check found
   u_road_list0's B_DOUT[8] captured 40.8 um from its pin (the reach is 40 um), and the worst setup
   at slow was +0.420 ns without fill and +0.155 ns with grounded fill, in the vote head's product
   adder (partial_origin_low[0] to product_offset[28]). Synthesis had mapped that adder 0.31 ns
   slower than for release 3.2 (5.22 ns against 4.91 ns to product_offset[28] at zero wire load, from partial_origin_high
   [1]); its 40 small cells lost 0.27 ns to the fill, and sign-off read it 0.09 ns slower than the
   flow's extraction (+0.510 ns), so no repair margin reached it. Placed cells of the function:
   38,019.
4. Two margins on that layout: the ECO's setup margin at 0.5 ns changed nothing, since the flow read
   the path at +0.510 ns; setup repair after the tree and the first global route at 0.4 ns in
   place of 0.05 ns gave +0.786 ns without fill and +0.719 ns with it, 37.149 mW with fill (37.137
   before) and hold +0.077 ns at fast. That margin was taken (90e2760).
5. Each DOUT capture flop now moves so that its data pin, not its middle, stands at the x of its
   pin (e85d100): the worst capture distance fell from 40.8 um to 39.2 um at placement.
6. Trial 2 at e85d100 built the flow, extraction and views from an empty folder and wrote the
   release record (make gds extract views release-views release-record, 331 s); its floorplan
   check passed. The views and record were committed from it (c87c808), and route_19's eighteen
   files equal them.

Timing
------

Sign-off without fill, and ``make fill-timing`` on the copy with grounded fill:

=============================  ===================  ===================
Check                          route_18             route_19
=============================  ===================  ===================
setup, slow / fast, no fill    +0.821 / +2.753      +0.927 / +2.958
setup, slow / fast, fill       +0.767 / +2.743      +0.767 / +2.947
hold, slow / fast (worse)      +0.280 / +0.088      +0.272 / +0.092
shift and capture, fill        +17.714 / +0.088     +18.162 / +0.092
SRAM inputs, hold at fast      +0.146 / +0.170      +0.130 / +0.194
  (function / test), no fill
SRAM inputs, fill              +0.165 / +0.183      +0.153 / +0.203
skew, no fill / fill           0.426 / 0.453        0.517 / 0.538
clock-pin slew, typ, fill      114.6 ps             81.9 ps
tree pins at slow, fill        0.227 ns             0.209 ns
clk insertion at slow          1.717 / 1.773 ns     1.715 / 1.776 ns
  (no fill / fill)
hclk insertion at slow         1.045 ns             1.183 ns
vote loop setup, slow / fast,  +2.249 / +5.854      +2.227 / +5.809
  fill
vote loop hold, slow / fast,   +0.651 / +0.217      +0.647 / +0.210
  fill
=============================  ===================  ===================

The worst setup path without fill is now in pass_control (pass_exponent[0] to pass_edge[23],
+0.927 ns), and with grounded fill +0.767 ns. The vote head's product adder, which set trial 1's
worst path, is repaired by the 0.4 ns margin. The skew rose to 0.517 ns (0.538 ns with fill),
between an SRAM clock pin and a spare flop, within the 0.6 ns limit. The mean hclk insertion delay
at slow rose by 138 ps, over the 50 ps that the chip can leave alone, so the integration notes give
the new figures; clk's moved by -2 and +3 ps. Trial 1 at b1769e3 had read 1.920 ns for clk and
1.129 ns for hclk: the tree builder's insertion delays move by over 0.1 ns between placements of
the same netlist. The vote loop's columns keep at most five buffers in series on their worst
paths and span 447.6 to 564.3 um in the routed block; every column meets the target without guides.

The rest as release 3.2
-----------------------

- Eight chains of 961 and seven times 960 flops (the two synchronizer flops are new) with the end
  rule and chain 0's two lockup latches; the shift, reset and capture simulations pass; PROTOCOL
  PASS with and without fill.
- Spare clusters whole, every kind within 179.4 um of every register (flops 168.9 um on clk and
  131.6 um on hclk), 1.96% of the function's area; the tie check passes, 1,532 tied pins, no
  crossing.
- The gate proofs pass, and the gate enable report passes on both bases (78 gates; worst setup at
  slow +3.653 ns with fill, worst hold at fast +0.298 ns without).
- The register power table: 7,683 registers at 14.414 mW, equal to sign-off's table (route_18
  14.596 mW); the two synchronizer flops take 3.4 uW at their clock pins.
- The six timing models within tolerance (MODELS PASS), the SDCs of the three modes read back, the
  density windows within 27.7% to 43.6% on Metal1 to Metal5 (Activ 33.3%), DRC 0 and LVS clean
  with the fill, the sign-off crossings check with the new entry (11 of 11).
- Supply currents per rail 34.21, 30.82 and 28.55 mA at fast, typical and slow on the workload
  (route_18 34.83, 31.41 and 29.11), 88.50 mA in a running self-test (89.07); static drop at most
  0.193% on the workload (VSS at slow) and 0.225% in a self-test (VSS at fast).
- Power on the workload at typical: 36.987 mW with grounded fill and 36.497 mW without (route_18
  37.697 and 37.216). By sign-off's groups without fill the clock network falls by 0.57 mW (7.25
  against 7.82 mW), the registers by 0.18 mW and the logic rises by 0.02 mW.
- Room before the SRAM inputs after the ECO stage: 80.0% to 97.5% free; no repair or legalization
  failure in any stage's log; the vote tree check passes after every stage (521 fan-out nets,
  1,465 tree and scan buffers).

Cells that the layout adds
--------------------------

``make buffer-table`` on route_19, by class against route_18 (run record of route_18). Power is
each class's total at typical on the sign-off power run with grounded fill, output wire
included::

  ======================================  ========  ========  ========  ========  ========  ========
  Class                                   route_18  route_19    change    mW r18    mW r19    change
  ======================================  ========  ========  ========  ========  ========  ========
  placer's timing-driven repair              3,302     3,321       +19     2.934     2.743    -0.191
  ties                                       2,343     2,351        +8     0.000     0.000    +0.000
  clock tree, leaves of the bin gates        1,969     2,002       +33     0.078     0.076    -0.002
  vote loop trees                            1,461     1,465        +4     0.614     0.616    +0.002
  clock tree, other leaves                   1,265     1,212       -53     3.332     3.121    -0.211
  clock tree, balancing cells                1,073     1,163       +90     0.068     0.085    +0.017
  design repair                                656       713       +57     0.087     0.470    +0.383
  clock tree, upper levels                     592       605       +13     3.766     3.396    -0.370
  port buffers                                 441       440        -1     0.350     0.347    -0.003
  setup repair                                 372       412       +40     0.238     0.098    -0.140
  hold repair, SRAM inputs                     166        93       -73     0.020     0.011    -0.009
  setup repair, other cells                    118       162       +44     0.027     0.032    +0.005
  hold repair, scan neighbours                  71        46       -25     0.000     0.000    +0.000
  hold repair, ports                             1        49       +48     0.000     0.002    +0.002
  hold repair, the rest                         31         2       -29     0.000     0.000    +0.000
  antenna diodes                                 2         0        -2     0.000     0.000    +0.000
  all added cells                           13,863    14,036      +173    11.516    10.997    -0.519
  ======================================  ========  ========  ========  ========  ========  ========

The netlist after scan replacement keeps 23,688 cells after repair (16.072 mW), 139 more than
route_18's 23,549, most of them the status copy's clear; with the 14,036 added cells the function
has 37,724 placed cells (27.068 mW), 312 more than route_18 and 39 more than route_17's 37,685. The
margin of 0.4 ns took setup repair after the tree from 357 buffers to 409 and its rebuilt logic from
118 cells to 162; trial 1, with the old margin, had 38,019 cells. The placer's repair on scan_en's tree
is the longest series (18 buffers, 1,286 of them on that net). Hold repair took 190 cells against
269, and the design repair at placement 370 cells that draw 0.435 mW, against 314 cells and
0.065 mW in route_18; no change was made to either class.

Changes in the hand-off: every GDS layer differs; the pin order and the memory captures are byte
for byte release 3.2's; the abstract differs only in antenna figures; the protocol's first chain
holds 961 flops and the others 960 (release 3.2: 960 and 959 in the last), and the order of the
cells follows the new placement; the SDCs keep every delay, limit and clock.

Checksums
---------

The release record views/gannet_sf.sha256, first 16 hex digits::

  8580e46f0e0e6f4e  gannet_sf.def
  3a2688ad835dcfce  gannet_sf.gds
  a08d52df4b4cd44d  gannet_sf.lef
  096b119c87ad60eb  gannet_sf.pins
  98e0a0ca84fec79c  gannet_sf.stil
  fc29ef527c406bac  gannet_sf.v

Figures against route_18
------------------------

=======================================  ====================  ====================
Figure                                   route_18              route_19
=======================================  ====================  ====================
synthesized cells                        25,376                25,561
placed cells of the function             37,412                37,724
added by the layout                      13,863                14,036
standard-cell area (um2)                 789,941               792,252
wire length (um)                         2,784,819             2,745,459
worst setup, slow, fill                  +0.767 ns             +0.767 ns
vote loop, slow, fill                    +2.249 ns             +2.227 ns
power, typical, fill                     37.697 mW             36.987 mW
hold cells                               269                   190
vote loop buffers in series, worst       5                     5
=======================================  ====================  ====================

The fill_timing 'tool:' row was tried again: sign-off's extraction of route_19's final DEF with its
425,623 fill shapes (in trial 2, whose DEF route_19's equals) and of a copy without its FILLS
section (``signoff run ... -D layout_def=final_nofills --only parasitics``) gave equal SPEF files at
all three corners, the date line aside.

``.ci/run`` on a clean clone of abe8075 (later commits change this record only) with an empty HOME
passed in 9 min 25 s.

The path trace diagnostic (scripts/path_trace.tcl, outside make signoff) did not run here: the
installed layout tool has no sta::set_path_divider, and the older OpenROAD cannot read its
databases. Trial 1's worst path was read from the flow's worst-path report and a timing session of
each synthesized netlist instead.

Not done: no third layout was made to bring the placed cells under route_17's 37,685 (39 over);
the columns were not held in guides or regions; scan_en's buffer tree and the clock trees were left
as built. The scripts of earlier ECOs and metal changes were not touched: release 3.3 is a new
layout and needs none of them.
