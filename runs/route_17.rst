Route run 17: release 3.1, clock gates on the words that load rarely
====================================================================

Release 3.1 takes back the power that the spare cells, the memory self-test, the fill and the rebuilt
trees added since release 1.1. Release 3.0 (route_16) drew 41.942 mW on the workload at typical with the
fill as grounded metal, 0.058 mW under the 42.0 mW budget, and the target of release 3.1 is 39.0 mW. The
RTL freeze was reopened for clock gates on register words that load in few of their clock's edges,
chosen from a table of route_16's register power. Ports, pins and pin order, outline, clocks, modes,
NUM_COLUMNS, the function and the locked limits and testbench are release 3.0's. route_17 is the release
run: one clean clone of the repository at 5edcb36, an empty build folder, and the two commands::

  $ make signoff SIGNOFF_FLAGS=--record
  ...
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record
  ...
  register_power: pass
  make signoff exit 0

  $ make release
  ...
  PASS  rebuilt      10 of 10 items passed, 6 s
  PASS  lvs          11 of 11 items passed, 724 s
  PASS  drc          3 of 3 items passed, 735 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults
  gannet_sf.def: OK
  ... (all eighteen files OK)
  make release exit 0

``make signoff`` took 1 h 33 min and ``make release`` 12 min. The first built the flow, the extraction
and the views, ran the whole sign-off (``--record`` renewed runs/signoff.csv) and then every own check
listed in the Makefile, the register power table and the gate enable report included; the second ran
the release bars on the same folder and checked the hand-off files against views/gannet_sf.sha256. The
final DEF and GDS have the SHA-256 f8e5f6dd... and 7e862366..., equal to those of the trial build whose
views and release record are committed (e596628). A second clone of 5edcb36 built the flow, the
extraction and the views from an empty folder (``make gds extract views``, 5 min 30 s), and
``make check-handoff`` found all eighteen hand-off files equal to the record there too. The only 'tool:' row standing is fill_timing; the
sign-off extraction of route_17's DEF with its 426,025 fill shapes and of a copy without them gave the
same SPEF at all three corners, and ``make fill-timing`` stands in (FILL TIMING PASS).

The register power table
------------------------

``make register-power`` splits the power of every register into its clock pin and the rest, on the
power step of a sign-off run and its activity, and counts from the workload run of the bench on the RTL
the share of its clock's edges after which each word holds a new value. The clock-pin power is the
flop's internal power with every other pin held still, as ``make clock-split`` counts it, and the tree
leaves that drive a word are charged to it by its share of each leaf's sinks. A word's expected saving
is its clock-pin and leaf power times the share of edges in which it keeps its value, plus its hold mux,
less one gate for each 16 bits (2.38 uW on clk, 0.79 uW on hclk, from the gates of route_16). On
route_16 with the fill as grounded metal (the target's basis), the registers draw 18.320 mW, the same as
sign-off's table of the same run, and the largest savings are:

========================================  ====  =====  =======  =========  =====  ===========  ======  =========
Word                                      Bits  Clock  Load     Clock pin  Data   Leaves       Saving  Gated
                                                       share    (uW)       (uW)   (uW)         (uW)    in 3.1
========================================  ====  =====  =======  =========  =====  ===========  ======  =========
column slot_step                           308  clk     30.03%       1320    381   115 ( 376)    1134  no
u_config_cdc.cfg_y_offset                  128  clk      0.01%        659      1    30 ( 163)     802  yes
u_config_cdc.cfg_x_layer                   128  clk      0.01%        658      2    38 ( 160)     799  yes
spare flops on clk                          61  clk      0.00%        317      3    61 ( 181)     488  no
column slot_intercept                      409  clk     75.25%       1726    831   134 ( 494)     466  no
u_coarse_scan.seed_word                     58  clk      0.41%        246      2    14 (  69)     305  no
u_config_cdc.hold_y_offset                 128  hclk     0.02%        221      0    44 (  48)     263  yes
u_config_cdc.hold_x_layer                  128  hclk     0.02%        221      0    27 (  48)     263  yes
column slot_exponent                        48  clk      1.19%        202     19    37 (  60)     230  no
u_hit_mem1.read_data                        32  clk     18.58%        153     15    13 (  64)     172  no
u_hit_mem0.read_data                        32  clk     18.12%        154     15    14 (  61)     171  no
u_hit_mem3.read_data                        32  clk     19.18%        152     15    14 (  60)     166  no
u_hit_mem2.read_data                        32  clk     19.00%        152     16    16 (  56)     164  no
u_config_cdc.cfg_window                     24  clk      0.01%        124      1    13 (  32)     151  yes
u_road_list1.read_data                      32  clk     19.66%        130     33    13 (  55)     144  no
u_road_list0.read_data                      32  clk     19.66%        130     35    13 (  54)     143  no
========================================  ====  =====  =======  =========  =====  ===========  ======  =========

The full table has 427 rows, one for each word, and the slot rows sum each slot register over the
twelve columns.

By group, on route_16 and on route_17 (same basis):

=============================  ====  ===========  ===========  ===========  ======  ===========  ===========
Words                          Bits  Gated        Clock pin    Leaves       Saving  Clock pin    Leaves
                                     (words)      route_16     route_16     (uW)    route_17     route_17
=============================  ====  ===========  ===========  ===========  ======  ===========  ===========
configuration copy on clk       332   8 of 8          1708 uW       427 uW    2081         0 uW         0 uW
holding set on hclk             332   7 of 8           573 uW       126 uW     680        14 uW         5 uW
slave words on hclk             344  21 of 25          595 uW       134 uW     708        35 uW        13 uW
snapshot and counters on clk    209  16 of 22         1012 uW       267 uW    1223        50 uW        13 uW
status copy on hclk             123  11 of 11          204 uW        44 uW     237       102 uW        21 uW
total                          1340                   4093 uW       997 uW    4930       200 uW        52 uW
=============================  ====  ===========  ===========  ===========  ======  ===========  ===========

Each group counts every word of its unit and clock, the few left ungated included (the slave's
address, phase and error flags and TEST_CONTROL, the self-test's held run number, and the snapshot's
handshake flags).

The three groups that the plan names give 4.96 mW of expected saving against the 2.94 mW that the target
needs. They were gated but for the slave's address and TEST_CONTROL and the self-test's held run
number, and the other words of the table were left as they are:

- u_ahb_slave.address loads on transfer, which comes from the ports (hsel, htrans, hready), and
  TEST_CONTROL and the self-test's held run number load on test_start, which takes hwdata[0]. A gate's
  enable is to come from registers, and together these three would save about 40 uW.
- The slot registers of the slope columns are not gated. slot_step takes a new value in 30% of the clk
  edges, but a gate that opens whenever a point or a token enters its slot is open in 78.6% of them, which
  gives 0.31 mW for slot_step, 0.39 mW for slot_intercept and 0.03 mW for slot_exponent with 69 gates;
  slot_valid, slot_start and slot_end would cost more than they save. The target is met without them,
  and each such gate would need the proof of the unit's observable state (review J1).
- The 61 spare flops on clk keep release 1.2's rule, a flop clocked from the tree that a later change can
  use as it stands.
- seed_word of coarse_scan (0.31 mW) loads on a port handshake, and the memory read words (0.96 mW
  together) load on every read, in 18% to 20% of the edges, so a gate would open more often than they
  change.

After the change the registers draw 14.488 mW in route_17 (7,681 registers, two lockup latches fewer).
The gated groups' clock pins fall from 4,093 to 200 uW and their leaves from 997 to 52 uW. The status copy
on hclk keeps 102 uW of clock-pin power, because load_status stays high from the acknowledge until the
next request, about half of the hclk edges.

The gates
---------

78 gates in three units, each a clock_gate with its test enable on scan_en, each replacing its word's
hold mux (specification, Scan and clock gating):

=================  ====  =====  ==============================================================
Unit               clk   hclk   Opens on
=================  ====  =====  ==============================================================
ahb_slave          0     20     the write's data phase at the word's address; generation on a commit
config_cdc         20    19     adopt (copy in force, 19), run_load (run number, 1); commit (holding set, 19)
status_cdc         12    7      each counter's increment (5), take_snapshot (7); load_status (7)
=================  ====  =====  ==============================================================

Every enable comes from registers through logic in its own clock's domain. The crossings load on the
strobes that they already used (adopt, take_snapshot and load_status come from a synchronizer's second
stage), so the crossing scheme, its bounds and the reset rules are release 3.0's. Synthesis gives
25,376 cells against 27,999 (sign-off's count), most of the difference being the hold muxes and the logic of their selects.

Two flow scripts followed from the gates. A holding word now feeds only its copy on clk, so the chain
stage kept the two together as it keeps a synchronizer's stages, which put 1,072 flops off clk into one
chain of 960 and stopped the stage; a flop is now kept beside its one data follower only on the same
clock, and the floorplan check reads the rule the same way. The first layout then failed the tree pin
slew bound at six of the new gates, whose first tree cells lay apart (0.372 ns at slow with grounded
fill, bound 0.24 ns, on u_ahb_slave's x_layer[1] gate with leaves 215 um away); the tree stage now gives
such a gate a buf_4 beside it (six gates), and the worst tree pin is 0.212 ns.

Proofs
------

``make gate-proof`` (CI) proves each gated unit equal to its release 3.0 text (kept in
tests/proof/reference) at every register and output in every step, with clk and hclk free inputs whose
edges come in any order, each reset low in the first step and free after, and the registers without a
reset equal at the start. The gate latch is the model of the kit's cell, open while its clock is low.
Each proof closes by k-induction in a few seconds. ``make gate-proof-bad`` runs six faulty copies, and
each fails from a reachable state:

===========  ===========================================================  ====================  ====
Unit         Fault                                                        First unequal         Step
===========  ===========================================================  ====================  ====
ahb_slave    x_layer gate of layer 5 misses its case (a write is lost)     x_layer               4
ahb_slave    window gate's enable one hclk cycle late                     staging_window        4
config_cdc   cfg_y_offset gate of layer 7 misses adopt                    cfg_y_offset          7
config_cdc   cfg slope gate's enable one clk cycle late                   cfg_generation        7
status_cdc   overflow counter's gate misses the point overflow            overflow_count        2
status_cdc   the snapshot gates' enable one clk cycle late                snapshot_events       34
===========  ===========================================================  ====================  ====

Every gated word had a hold mux (a counter's hold is the add of zero), so the proof by register covers
all 78 gates; no word without a hold mux was gated, and the unit-state proof of review J1 is not needed.
The proofs hold scan_en low and use zero delays. The enables are timed by the gate enable report (in
``make final-checks`` and ``make fill-checks``), which lists each of the 78 gates at slow and fast:

===============  =====  ===============  =========================================
Check            Clock  Worst slack      Gate
===============  =====  ===============  =========================================
setup at slow    clk    +3.422 ns        u_config_cdc x_layer copies (layers 1, 4)
setup at slow    hclk   +16.745 ns       u_config_cdc hold x_layer, layer 0
hold at fast     clk    +0.335 ns        u_status_cdc segment counter
hold at fast     hclk   +0.346 ns        (over 46 gates)
===============  =====  ===============  =========================================

(with grounded fill; without fill the worst are +3.598, +16.801, +0.338 and +0.345 ns).

It failed on route_16's layout, which holds none of the gates (0 of 78).

The locked bench passes on the RTL, on its synthesis and on the routed netlist (sign-off's bench and
gatesim). Coverage is 100% of lines and branches. The mutants catch 27 of 30 over all modules and 18 of
20 in control logic (90%, 90%). The draw follows the RTL, and the fifth survivor, u_vote_head.word_end
without its reset, is a fault that releases 1.0 to 1.3 drew and that no port can show (verification
document, Known weaknesses).

Clock trees and clock power
---------------------------

``make clock-split`` on route_17:

::

  clock trees of build/flow/final.def, traced from the ports clk and hclk
  
  tree cells                     clk    hclk   total
  leaves of the bin gates       1979       0    1979
  other leaves                   914     248    1162
  upper levels                   452      74     526
  balancing cells               1011      89    1100
  repair                           0       0       0
  total                         4356     411    4767
  clock pins                    6876     817    7693
  clock gates                    868      46     914
  
  clock network power at typical on sign-off's workload, mW
  
  part                                       clk      hclk     total
  clock pins of registers and latches      9.848     0.179    10.027
  clock pins of SRAMs                      9.284     0.000     9.284
  clock gates                              0.746     0.036     0.782
  tree cells                               4.567     0.136     4.703
  wire                                     1.751     0.054     1.804
  total                                   26.197     0.405    26.602
  
  tree cells by role, without their wire, mW
  leaves of the bin gates                                      0.063
  other leaves                                                 2.402
  upper levels                                                 2.164
  balancing cells                                              0.074
  repair                                                       0.000

The trees have 519 cells more than route_16's, 263 of them on hclk, where the new gates' branches each
get their own leaves, and 210 more balancing cells, which switch only behind their gate. They draw
less: the tree cells 4.703 mW against 5.686 mW, and the clock network 26.602 mW against 31.672 mW, since
the clock pins of the gated words no longer switch (10.027 against 13.933 mW).

The mean clk insertion delay at slow:

===================  ========  ========  =======
Parasitics           route_16  route_17  change
===================  ========  ========  =======
without fill         1.858 ns  1.730 ns  -128 ps
grounded fill        1.924 ns  1.783 ns  -141 ps
===================  ========  ========  =======

Both moved by more than 50 ps, so the integration notes give the new figures to the chip. Skew over all
clk sinks at slow is 0.469 ns without fill and 0.509 ns with it.

The path trace of route_15 and route_16
---------------------------------------

The review of release 3.0 found two falls of setup slack from route_15 to route_16 that the record did
not trace, and on different bases (review J3). route_15 was rebuilt for the trace from e1e2678 (ECO 2 on
release 2.2's database), and its final DEF and both SPEF files equal release 2.3's record byte for byte.
``scripts/path_trace.tcl`` times named paths in sign-off's set-up, one corner a session, and splits each
into launch clock, cell, wire and capture clock; its sessions reproduce sign-off to 1 ps. Each release's
worst path was timed in the other release, on one basis at a time (slow, ns):

==============================================  ============  ========  ========  ======  ======  ======  ======  =======
Path                                            Basis         route_15  route_16  Change  Cell    Wire    Launch  Capture
==============================================  ============  ========  ========  ======  ======  ======  ======  =======
worst of each (different paths)                 without fill  +0.874    +0.419    -0.455
column 6 slot_step[1] to column 7 intercept     without fill  +1.139    +0.419    -0.720  +0.640  +0.006  +0.049  +0.038
u_hit_mem2 B_DOUT[4] to read_data[4]            without fill  +0.874    +0.914    +0.040  -0.002  +0.000  +0.091  +0.115
worst of each (different paths)                 grounded      +0.795    +0.338    -0.457
column 6 to 7, as above                         grounded      +1.049    +0.338    -0.711  +0.657  +0.005  +0.045  +0.062
column 0 slot_step[0] to column 1 intercept     grounded      +0.794    +0.511    -0.284  +0.371  +0.001  +0.001  +0.014
vote loop, worst of each                        without fill  +2.186    +1.744    -0.442
vote loop, column 8 vote_bin[2] to peak_count   without fill  +2.871    +1.744    -1.127  +1.142  +0.019  +0.074  +0.104
vote loop, column 6 vote_bin[3] to peak_bin     without fill  +2.186    +2.583    +0.398  -0.299  -0.029  +0.032  +0.095
vote loop, worst of each                        grounded      +2.124    +1.600    -0.524
vote loop, column 8, as above                   grounded      +2.780    +1.600    -1.180  +1.186  +0.020  +0.091  +0.113
==============================================  ============  ========  ========  ======  ======  ======  ======  =======

Cell, wire, launch and capture give the change of each part in ns; a later launch lowers slack and a
later capture raises it, and the clock reconvergence credit makes up the rest (-0.061 ns on the column
6 to 7 path). The stage-by-stage reports are not kept in the repository; scripts/path_trace.tcl makes
them again from each release's build.

Every fall is cell delay; wire RC moves by 20 ps at most, and the trees, 58 ps later in route_16, move
both sides nearly alike. Causes:

1. Worst setup path, in the layout. In route_16's global route stage, hold repair put 402 buffers before
   the SRAM inputs (release 3.0's 0.15 ns hold uncertainty at their clock pins), found no room in the
   rows for more (RSZ-9913) and then sized 660 cells down on paths with setup to spare, 11 of the 37 on
   the column 6 to 7 chain; its worst endpoint went from 0.766 to 0.432 ns. Putting the 525 cells that
   stage sized down back to their size gains 0.345 ns on that path. route_14's stage sized nothing down.
   The hold repair of the tree and global route stages now sizes no cell down (``-skip_size_down``). On
   route_16's own tree database, that stage then keeps +0.766 ns and leaves +0.019 ns of hold at fast
   under the layout's uncertainty for the ECO stage; carried to the end of the flow on a copy of route_16,
   setup rose to +0.559 ns without fill and +0.468 ns with grounded fill and the vote loop to +2.003 and
   +1.897 ns, with every SRAM input at +0.139 ns or more of hold at fast (that copy ran the sign-off slack
   check and the memory path report only). In route_17 the stage found room for its hold cells (7 and
   107 buffers, no RSZ-9913) and sized nothing down to make room, and the option leaves its DEF unchanged.
2. Vote loop, in the layout. Column 8's read and compare logic was placed wider than in route_15
   (1,048 um from stage to stage against 634 um), a nand4_1 of the 64-way mux drives 30.7 fF over 121 um,
   and bit 1 of the incremented count (next_count[1], which feeds all 64 bins and the peak register)
   passes five buffers in series, each with a fanout of 6 to 8 (about 1.5 ns), four from the placer's
   timing-driven repair and one from the tree stage; the downsizing of cause 1 took 0.17 ns more. route_15's worst loop path is 0.40 ns better in route_16, so
   the logic did not slow. This cause is not removed: route_17's worst loop path also passes strings of
   buffers from the placer's repair. One attempt left the placer's repairs virtual
   (``-keep_resize_below_overflow 0``), so that repair after placement buffers those nets: setup rose to
   +0.816 ns at global route, but the ECO stage could not legalize its repairs in the full rows before the
   SRAM inputs (DPL-0038, 4 sites short), and it was not taken.
3. Two further paths fell by 0.55 and 0.89 ns with no resizing: the load enable of seg_data, whose tree
   is one level deeper in route_16's synthesis and ends in a buf_1 driving 82.9 fF, and the multiply into
   product_offset, placed over 1,026 um against 554 um.

The vote loop against route_16
------------------------------

The vote loop report of route_17 against route_16's, each figure's worst path timed in both layouts
(``scripts/path_trace.tcl``, setup with the maximum and hold with the minimum delays, within 2 ps of
the vote loop report; ns):

===================  ========  ========  ======  =======================  =======================
Check                route_16  route_17  Change  route_16's worst path    route_17's worst path
===================  ========  ========  ======  =======================  =======================
setup slow           +1.744    +2.030    +0.285  column 8, +1.636         column 5, -1.225
setup slow, fill     +1.600    +1.928    +0.327  column 8, +1.724         column 7, -0.548
setup fast           +5.646    +5.699    +0.054  column 8, +0.589         column 5, -0.534
setup fast, fill     +5.600    +5.673    +0.073  column 8, +0.617         column 5, -0.519
hold slow            +0.700    +0.608    -0.092  column 5, -0.006         column 8, -0.227
hold slow, fill      +0.713    +0.630    -0.083  column 7, +0.353         column 8, -0.260
hold fast            +0.238    +0.188    -0.051  column 5, +0.014         column 8, -0.091
hold fast, fill      +0.250    +0.194    -0.057  column 5, +0.014         column 8, -0.102
===================  ========  ========  ======  =======================  =======================

The last two columns give the change from route_16 to route_17 of each layout's worst path, timed in
both, positive where route_17 gains. Nearly all of each change is cell delay; wire delay moves by 24 ps at most, and the earlier clock of route_17 (mean insertion 1.730 against
1.858 ns at slow) moves launch and capture alike to within 0.06 ns but on column 7 with fill (0.11 ns).

- Setup. Each bit of the incremented count feeds all 64 bins, and the bin index feeds the 64-way read
  mux. The placer's repair turns these nets into strings of buffers, and the worst path lies in the
  column with the longest string. Column 8, route_16's worst, is packed into 459 um against 1,048 um
  and lost its five-buffer string. Column 5, route_17's worst without fill, now has nine buffers in
  series (2.51 ns against 0.89 ns), and column 7, worst with fill at slow, ten on next_count[3] over
  1,193 um. The global route stage's setup repair took four cells of column 5's path down a size; put
  back on fixed wires, they and three on column 7 would move the loop's worst to column 9 at +2.113 ns
  (+2.036 ns with fill), so that sizing costs the figure about 0.1 ns.
- Hold. The new worst hold path is column 8's vote_bin[0] into peak_bin[0], 0.18 ns faster than in
  route_16 because its cells lie within 45 um (256 um before) and the register's load fell from 40.3 to
  23.7 fF. route_16's worst hold path is within 15 ps of its old figure.

The loop keeps 1.9 ns of setup at slow and 0.19 ns of hold at fast. The buffer strings are cause 2 of the
path trace above and stay open.

Timing
------

Sign-off's timing on route_17 without fill, and ``make fill-timing``'s on the copy with grounded fill
(ns, hold the worse of the two):

=========================================  ================  ================
Figure                                     without fill      grounded fill
=========================================  ================  ================
setup, func, slow and fast                 +0.694, +2.804    +0.600, +2.790
hold, func, slow and fast                  +0.293, +0.088    +0.235, +0.088
setup, shift and capture, slow             +17.997           +17.952
hold, shift and capture, fast              +0.088            +0.088
SRAM input hold at fast, function          +0.149            +0.165
SRAM input hold at fast, self-test         +0.204            +0.209
vote loop setup, slow and fast             +2.029, +5.699    +1.926, +5.673
vote loop hold, slow and fast              +0.608, +0.187    +0.630, +0.193
clk skew over all sinks, slow              0.469             0.509
worst tree pin slew, slow                  0.200             0.212
clock-pin slew, typical                    80.0 ps           86.2 ps
=========================================  ================  ================

The worst setup path at slow is again the skewed chain from column 6's slot_step[0] into column 7's
slot_intercept[30], on both bases, 0.275 ns (without fill) and 0.262 ns (with grounded fill) better than
route_16's column 6 to 7 path. The worst hold path at fast runs from a spare flop on hclk into the next
flop of its chain (u_config_cdc.hold_x_layer[37]). The worst SRAM input hold at fast is u_road_list0's
B_ADDR[6] from the function with grounded fill and B_ADDR[4] without.
Every slack is positive in the three modes at both corners on both bases.

The rest as release 3.0
-----------------------

Every other part is built as in release 3.0, and each own check of ``make signoff`` passed: eight chains
of 960 flops and one of 959 with the end-of-chain rule (91 spare flops chained, 22 spare gates), now with
two lockup latches in chain 0; the 83 spare clusters whole at release 1.2's places with the tie check
passing (1,532 tied pins, no crossing of 1,932 spare inputs); the fill with its 1.0 um guard and the
no-fill marking; the protocol and its check with and without fill; the shift simulation at three hclk
offsets, the four-state reset simulation and the capture simulation at both corners; the six timing
models within 2% of each clock's functional period of flat timing; the SDC read-back within 10 ps; the
supply currents and drops; the density report; and the hand-off comparison. What changed against
release 3.0:

- Chain 0 holds two lockup latches where route_16's held four. In route_16 the request flop of the
  status snapshot (hclk) fed only its synchronizer on clk and was chained with it, which put a clk pair
  into chain 0's run of hclk flops; it is now chained apart from its synchronizer, and the hclk flops
  form one run.
- The GDS, DEF, netlist and SPEF, and every mask. The abstract differs only in its antenna figures, and
  the pin order and the list of memory captures are byte for byte release 3.0's.
- The protocol keeps the chains' lengths, and the order of its cells follows the new placement.
- The SDCs keep every delay, limit and clock, with the reference registers and cell lists of the new
  layout.
- The six timing models are renewed from the new layout.
- Supply currents with the fill as grounded metal: 45.04, 36.90 and 30.76 mW and 34.12, 30.75 and
  28.48 mA per rail at fast, typical and slow, 117.62 mW and 89.10 mA in a running self-test at fast;
  drops at most 0.166% on the workload and 0.200% in the self-test.
- Density windows on Metal1 to Metal5 from 28.3% to 43.6%, Activ 33.2% over the block.
- The spares' reach from every register is at most 176.8 um for every kind (flops 172.7 um on clk and
  131.6 um on hclk), and the spares take 1.98% of the function's standard-cell area (route_16: 177.7 um
  and 1.94%), since the function is smaller.

Checksums
---------

The release record views/gannet_sf.sha256 (from the trial build of the same layout, equal in route_17),
first 16 hex digits::

  f8e5f6ddfd3fb1bc  gannet_sf.def
  7e86236636fcdb17  gannet_sf.gds
  d8e7e10f65bf13ff  gannet_sf.lef
  096b119c87ad60eb  gannet_sf.pins
  5df8fe0256d5690e  gannet_sf.stil
  2b387f9358c2549f  gannet_sf.v
  3114ecdaba7a6821  gannet_sf_capture.sdc
  48160dbc9095e5f2  gannet_sf_capture_fast.lib
  14f68adf55390703  gannet_sf_capture_slow.lib
  fd605cc51f48419d  gannet_sf_fast.lib
  09c47a826b22d3ca  gannet_sf_fast.spef
  6576452f9955f76a  gannet_sf_func.sdc
  124294665e3199fd  gannet_sf_memory_captures.txt
  d8a5fd17d8a2aa6c  gannet_sf_shift.sdc
  ce9f9fafee183388  gannet_sf_shift_fast.lib
  16dadb4165e9dada  gannet_sf_shift_slow.lib
  ed3bfae1aec636c4  gannet_sf_slow.lib
  5edcaad449224931  gannet_sf_slow.spef

Figures against route_16
------------------------

=====================================================================  =================================  =================================
Figure                                                                 route_16                           route_17                         
=====================================================================  =================================  =================================
power, without and with grounded fill                                  41.447, 41.942 mW                  36.412, 36.899 mW                
registers (power table, grounded fill)                                 18.320 mW                          14.488 mW                        
clock network at typical (clock-split)                                 31.672 mW                          26.602 mW                        
setup at slow and fast, with grounded fill                             +0.338, +2.584 ns                  +0.600, +2.790 ns                
hold at slow and fast, the worse of with and without fill              +0.285, +0.096 ns                  +0.235, +0.088 ns                
SRAM input hold at fast, function, without and with fill               +0.162, +0.166 ns                  +0.149, +0.165 ns                
SRAM input hold at fast, self-test, without and with fill              +0.217, +0.218 ns                  +0.204, +0.209 ns                
vote loop setup and hold, slow and fast, with grounded fill            +1.599, +5.601; +0.713, +0.250 ns  +1.926, +5.673; +0.630, +0.193 ns
capture and shift, setup at slow and hold at fast, with grounded fill  +17.604, +0.096 ns                 +17.952, +0.088 ns               
clk skew over all sinks at slow, without and with fill                 0.504, 0.501 ns                    0.469, 0.509 ns                  
clock-pin slew at typical, worst tree pin at slow, with grounded fill  77.2 ps, 0.218 ns                  86.2 ps, 0.212 ns                
mean clk insertion delay at slow, without and with grounded fill       1.858, 1.924 ns                    1.730, 1.783 ns                  
mean hclk insertion delay at slow, without fill                        0.696 ns                           1.078 ns                         
tree cells (clk, hclk)                                                 4,248 (4,100, 148)                 4,767 (4,356, 411)               
clock gates of the function                                            814                                892                              
drop, workload and self-test                                           0.176%, 0.208%                     0.166%, 0.200%                   
supply current per rail at fast, workload and self-test                38.78, 93.11 mA                    34.12, 89.10 mA                  
synthesized cells (sign-off)                                           27,999                             25,376                           
placed cells, spares apart (all)                                       39,541 (40,650)                    37,685 (38,794)                  
scan chains, lockup latches                                            960 x7 + 959, 4                    960 x7 + 959, 2                  
mutants, all and control                                               27 of 30, 19 of 20                 27 of 30, 18 of 20               
density windows, Metal1 to Metal5                                      28.0% to 43.6%                     28.3% to 43.6%                   
=====================================================================  =================================  =================================

