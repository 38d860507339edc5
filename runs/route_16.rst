Route run 16: release 3.0, the all-layer revision
=================================================

Release 3.0 belongs to a revision of the chip that remakes every mask, so the block is placed and routed
anew from its RTL (doc/releases.rst). Release 2.3's two rules of the AHB-Lite slave now stand in the RTL,
the spare clusters are placed again whole with ties that a later change in the metal layers can cut one
input at a time, and every SRAM input keeps +0.10 ns of hold at the fast corner beyond the uncertainty.
route_16 is the release run: one clean clone of the repository at 045a6c8, an empty build folder, and
the two commands::

  $ make signoff SIGNOFF_FLAGS=--record
  ...
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record
  ...
  make signoff exit 0

  $ make release
  ...
  PASS  rebuilt      10 of 10 items passed, 7 s
  PASS  drc          3 of 3 items passed, 789 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults
  ...
  gannet_sf.def: OK
  ... (all eighteen files OK)
  make release exit 0

``make signoff`` took 2 h 6 min. It built the flow, the extraction and the views, ran the whole sign-off (``--record`` renewed
runs/signoff.csv) and then every own check listed in the Makefile; ``make release`` ran the release bars
on the same folder and checked the hand-off files against views/gannet_sf.sha256. The final DEF and GDS
have the SHA-256 2b5434f3... and 298aedef..., equal to those of the build of 28e87f9 (build C below),
whose views and release record are committed, so two builds from empty folders gave the same eighteen
hand-off files.

The RTL change
--------------

rtl/ahb_slave.sv refuses a commit when the staging ds is 0 (the refusal takes the zero detect of the
twelve ds bits) and reads STATUS.ready as ready AND NOT TEST_STATUS.busy, as release 2.3's patch did. The
model, the case generator and the model's tests take the same changes, the regenerated cases equal the
committed ones, and tb/ is the locked copy of release 2.3's patched testbench. The sign-off command's lock
check passed (3 of 3), its bench passed on the RTL and gatesim on the synthesized and the routed netlist
(24 of 24), and its equivalence check proved the placed netlist equal to the RTL (6 of 6). Coverage is
100% of lines and branches, and the mutants catch 90% over all modules and 95% in control logic, as in
release 2.3.

Spare cells and their ties
--------------------------

The 83 clusters keep release 1.2's places and are whole again; each is packed into its two rows at the
narrowest width, now with the tied inputs of the two rows as even as that width allows. Each cluster's
three ties run as Metal3 trunks over its three rails (the high tie over the middle rail in all 83), and
each of the 1,532 tied pins and 249 tie outputs reaches its trunk by a Metal2 stub of its own; the 231
supply via stacks from the rails to the Metal4 straps under the clusters are left out. The wiring is the
nets' own fixed wiring, which the router keeps. The spare report on route_16's DEF::

  spare_tie_check: pass, 1532 tied pins in 83 clusters, each with a stub of its own, no crossing of 1932 spare input pins
  spares 1.94% of the function's standard-cell area, 2.14% of it without ties, buffers, diodes and lockups
  mux2            177.7    146.6      7588  u_hit_mem3.read_data\[31\]$_DFF_P_
  spare_report: pass

Every kind lies within 177.7 um of every register (flops 173.2 um on clk, 142.9 um on hclk), and all 91
spare flops are in the chains. The check failed on trial 1 (below).

Hold margin at the memories
---------------------------

In the layout mode of the constraints the SRAM clock pins take 0.15 ns of hold uncertainty, so hold
repair gives every SRAM input 0.10 ns beyond the 50 ps that sign-off uses. The memory path report at fast,
on the sign-off parasitics and on those of the grounded fill copy:

=========================  ===============  =====================
Source                     without fill     with grounded fill
=========================  ===============  =====================
function                   +0.162 ns        +0.166 ns
self-test                  +0.217 ns        +0.218 ns
=========================  ===============  =====================

(worst at u_road_list1 A_DIN[2] from the function and u_hit_mem1 B_ADDR[1] from the self-test). At slow
every SRAM input keeps at least +0.470 ns. Trial 1, without the margin, failed the bound in 11 buses
(below). After the first global route 84 inverters and buffers before SRAM input drivers were sized up,
where they slowed the driver's input past 0.3 ns at slow.
Clock trees and clock power
---------------------------

The trees are built as in release 2.3. ``make clock-split`` traces them from the clock ports and counts
each tree cell once by role (review I2, I3):

=========================  =====  =====  =====
Tree cells                 clk    hclk   total
=========================  =====  =====  =====
leaves of the bin gates    1,952  0      1,952
other leaves               828    123    951
upper levels               430    25     455
balancing cells            890    0      890
repair                     0      0      0
total                      4,100  148    4,248
=========================  =====  =====  =====

The 768 bin gates clock four flops each; 344 of them have two leaves, 420 three leaves and two balancing
cells, and 4 one leaf. The clock network's power at typical on sign-off's workload, by part:

=====================================  ======  =====  ======
Part (mW)                              clk     hclk   total
=====================================  ======  =====  ======
clock pins of registers and latches    12.530  1.403  13.933
clock pins of SRAMs                    9.284   0.000  9.284
clock gates                            0.685   0.000  0.685
tree cells                             5.205   0.481  5.686
wire                                   1.944   0.140  2.084
total                                  29.649  2.024  31.672
=====================================  ======  =====  ======

Of the tree cells' 5.69 mW, the other leaves take 3.17 mW and the upper levels 2.41 mW, and the bin
gates' leaves and the balancing cells, which switch only while their gate is open, take 0.06 and
0.04 mW. Gates and tree cells come to 8.454 mW, sign-off's clock power. The clock pins are each sink's
internal power with every other pin held still, and the wire is the drivers' switching power times the
wire's share of each net's capacitance; the port wires to the first tree cells (98.5 fF) have no driver
in the block and are not counted.

The mean clk insertion delay at slow, on both bases (review I4):

===================  ========  ========  ======
Parasitics           route_15  route_16  change
===================  ========  ========  ======
without fill         1.80 ns   1.858 ns  +58 ps
grounded fill        1.86 ns   1.924 ns  +64 ps
===================  ========  ========  ======

Both moved by more than 50 ps, so the integration notes (Clocks and timing, Release 3.0) give the new
figures to the chip. Skew over all sinks at slow is 0.504 ns without fill and 0.501 ns with it, the
worst tree pin 0.218 ns at slow with grounded fill, and clock-pin slew 77.2 ps at typical.

Power against route_15
----------------------

Power on the workload at typical is 41.447 mW without fill and 41.942 mW with the fill as grounded metal,
0.542 mW over route_15's 41.400 mW. route_15 is release 2.2's layout with fifteen spares rewired, so the
groups of a rebuild of release 2.2 (92eb8ad, DEF cae8493a..., the same bytes as route_14's) measure its
base on the same sign-off and workload (route_15 gave 40.901 mW on release 2.2's bench and 40.906 mW on
the patched bench, which route_16 runs):

.. list-table::
   :header-rows: 1

   * - Group (mW, without fill)
     - release 2.2
     - route_16
     - change
   * - clock trees of clk and hclk (cells)
     - 6.656 (1,092)
     - 7.046 (1,136)
     - +0.390
   * - column and bin clock gates, their trees
     - 1.268
     - 1.278
     - +0.010
   * - other registers, latches and clock gates
     - 16.820
     - 16.762
     - -0.058
   * - logic, ties, buffers, antennas, fillers
     - 5.143
     - 5.343
     - +0.200
   * - bin flops, SRAM macros, spares
     - 11.015
     - 11.017
     - +0.002
   * - total
     - 40.901
     - 41.447
     - +0.546

Most of the rise lies in the clock trees above the gates, which the tree builder made anew on the new
placement: a first layout of the new RTL alone (trial 1, router-laid ties and no hold margin) already
gave 1,322 such cells and 6.931 mW, and 41.478 mW in all, so the rise comes with the rebuilt trees and not
with the ties or the hold margin. The logic group carries the hold cells before the SRAM inputs and the
84 sized drivers.
Trials before the release run
-----------------------------

Each trial ran the flow from the netlist in a build folder of its own; the sign-off figures of a trial
come from the sign-off command's own checks on that build.

Trial 1 (4f93f17) is the new RTL laid as release 2.3's flow lays it: ties routed by the router and no
added hold margin at the SRAMs. It is the layout on which both new checks were seen failing (design
review I1). Its first ECO stage, with one round only, stopped at 0.016 ns of hold at a hit memory's
A_DIN at slow, after its slew repair had put an inverter pair on that path which the estimate read with
margin. The ECO stage now finds its hold paths again after the slew and setup repairs and runs again on
its own extraction, up to three rounds. The tie check on trial 1's DEF::

  spare_tie_check: FAIL, 2719 tie shapes over 1114 spare input pins in 83 clusters

(Metal3 1,398, Metal2 1,233, Via2 81, Metal4 5, Via3 2; no tied pin lacked a stub, but in 695 of the
1,532 tied pins the stub was the Via1 alone, with the branch wires over the pin). The memory path report
on its sign-off parasitics::

  FAIL hold B_ADDR slack 0.067 ns at fast from the function (u_hit_mem3.u_sram/B_ADDR[1]), under 0.10 ns
  worst hold slack at fast from the test: 0.122 ns (u_hit_mem3.u_sram/B_DIN[1])
  memory_paths: 11 failures

The tie layout took four trials of the placement stage. A spare flop's D lies right over its SCD on one
side, so its stub can leave only on the other; in cluster 1 the flop filled the lower row and left 3 tied
pins there against 15 above, so the middle tie needed 9 pins against its fanout of 8; and stubs of the
two rows met the middle rail at one place. The packing now evens out the tied pins of the two rows at
the same width, a spare flop's D takes either tie, and two stubs that meet a rail from either side share
its Via2. Drawn as special wiring, the stubs failed the placer's check of blocked layers on 1,026 spare
cells (DPL-0033); drawn as the nets' own fixed wiring, the router keeps them as they are and the global
router leaves those nets out.

Build A (e958189), the first whole ``make signoff`` of release 3.0, passed the sign-off command but for
the rebuilt check of the release 2.3 views, and found two faults in the project's own checks. The
fill-aware stand-in's electrical check failed at slow with the fill as grounded metal::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst u_hit_mem2.read_data[0]$_DFF_P_/SCD 1.261 ns (at most 1), input7947/X 1.255 ns (at most 1)

on the 1.3 mm net from scan_in[7]'s port buffer to chain 7's first flop, and the capture simulation
counted 102,760 of 102,761 wires annotated, because a 0.4 ps wire into seed_ready lay under the
simulator's 1 ps precision and was dropped. The simulator now rounds delays to its precision (tools/).

The long net took four attempts. Sizing the scan inputs' buffers at placement moved the placement
enough that the tree stage found no room for hold cells before the SRAM inputs (RSZ-9913), and the ECO
stage then needed 224 cells against its budget of 200. A limit margin of 35% in the ECO stage resized
122 cells and added 70 buffers, which could not be legalized (DPL-0038). Sizing the buffers after the
first global route (build B, 20f68d6) did not hold, since hold repair sized the buffer down again to
keep the path's delay (1.224 ns with grounded fill); holding it at size, or cutting every wire over
1 mm at placement (583 buffers), left cells that the ECO or the global route stage could not legalize
in the full rows before the SRAM inputs. The ECO stage now gives a net from an input's port buffer
longer than 1 mm a buffer at its middle, and repairs limits only where a limit misses; it adds one
sg13g2_buf_4 and routes two nets, and the stand-in's electrical check passes (28 of 28). Build C
(28e87f9) made the views and the release record that route_16 compares with.
The rest as release 2.3
-----------------------

Every other part is built as in release 2.3, and each own check of ``make signoff`` passed: eight chains
of 960 flops and one of 959 with four lockup latches in chain 0 and the end-of-chain rule (91 spare flops
chained, 22 spare gates), 836 clock gates, the fill with its 1.0 um guard (9,482 vote loop nets and 5,086
clock nets kept clear) and the no-fill marking, the protocol and its check with and without fill, the
shift simulation at three hclk offsets, the four-state reset simulation, the capture simulation at both
corners (0 wrong; 6,347 counted violations outside capture cycles at slow), the six timing models within
2% of each clock's functional period of flat timing (rst_n in func as listed), the SDC read-back, the
supply currents, the density report and the hand-off comparison. What changed against release 2.3:

- The GDS, DEF, netlist and SPEF, and every mask, as the revision intends.
- The abstract differs from release 2.2's and 2.3's only in its antenna figures; the pin order and the
  list of memory captures are byte for byte the same.
- The protocol keeps the chains' lengths and lockup latches, and their order follows the new placement.
- The three SDCs keep every delay, limit and clock; the registers that the port delays count from are
  now gen_column[0].u_column.bin_count[8] for clk (release 2.3: bin_count[194] of column 7) and
  u_status_cdc.status_overflows[8] for hclk (u_ahb_slave.y_offset[117]), and the lists of cells that the
  layout made carry their new names.
- The six timing models are renewed from the new layout.
- Supply currents with the fill as grounded metal: 51.18, 41.94 and 34.77 mW and 38.78, 34.95 and 32.19 mA per rail at fast, typical and slow, 122.91 mW and 93.11 mA in a running self-test at fast; drops at most 0.176% on the workload and 0.208% in the self-test.

Checksums
---------

The release record views/gannet_sf.sha256 (from the build of 28e87f9, equal in route_16), first 16 hex digits::

  2b5434f32c49859b  gannet_sf.def
  298aedef9f4a66a9  gannet_sf.gds
  f98e052d67c02961  gannet_sf.lef
  096b119c87ad60eb  gannet_sf.pins
  215eadc05a1279d9  gannet_sf.stil
  56948f083570d557  gannet_sf.v
  58ddc235ddce5797  gannet_sf_capture.sdc
  935989298e5bfdc0  gannet_sf_capture_fast.lib
  be59a3b16472dcf0  gannet_sf_capture_slow.lib
  783992568fd0f0b9  gannet_sf_fast.lib
  a402e9f3405760f5  gannet_sf_fast.spef
  acb6f037c1fb25e0  gannet_sf_func.sdc
  124294665e3199fd  gannet_sf_memory_captures.txt
  62bbe0a3204aff2b  gannet_sf_shift.sdc
  2cc86b48bf1bde68  gannet_sf_shift_fast.lib
  2fffe1760bf62496  gannet_sf_shift_slow.lib
  d00b495f94c4dbe0  gannet_sf_slow.lib
  73774f24147d4b74  gannet_sf_slow.spef


Figures against route_15
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route_15 (release 2.3)
     - route_16 (release 3.0)
   * - setup at slow and fast, with grounded fill
     - +0.795, +2.741 ns
     - +0.338, +2.584 ns
   * - hold at slow and fast, the worse of with and without fill
     - +0.288, +0.073 ns
     - +0.285, +0.096 ns
   * - SRAM input hold at fast, worst, without and with fill
     - +0.073 ns (road list A_DIN)
     - +0.162 and +0.166 ns (function), +0.217 and +0.218 ns (self-test)
   * - vote loop setup and hold, slow and fast, with grounded fill
     - +2.123, +5.793; +0.675, +0.243 ns
     - +1.599, +5.601; +0.713, +0.250 ns
   * - capture and shift, setup at slow and hold at fast, with grounded fill
     - +17.667, +0.073 ns
     - +17.604, +0.096 ns
   * - clk skew over all sinks at slow, without fill
     - 0.494 ns
     - 0.504 ns
   * - clock-pin slew at typical, worst tree pin at slow, with grounded fill
     - 78.5 ps, not recorded
     - 77.2 ps, 0.218 ns
   * - mean clk insertion delay at slow, without and with grounded fill
     - 1.80, 1.86 ns
     - 1.858, 1.924 ns
   * - power, without and with grounded fill
     - 40.906, 41.400 mW
     - 41.447, 41.942 mW
   * - drop, workload and self-test
     - 0.129%, 0.196%
     - 0.176%, 0.208%
   * - placed cells, spares apart (all)
     - 39,077 (40,186)
     - 39,541 (40,650)
   * - spare reach, worst kind
     - 195.5 um (after ECO 2)
     - 177.7 um (clusters whole)
   * - tie wiring over spare inputs
     - tie nets over freed inputs (14, 10 and 14 router markers in ECO 2)
     - none (1,532 tied pins, each with its own stub)
   * - density windows, Metal1 to Metal5
     - 28.1% to 43.5%
     - 28.0% to 43.6%
   * - DRC and LVS with the fill
     - clean
     - clean (0 markers)
   * - coverage, mutants
     - 100%, 27 of 30 and 19 of 20
     - 100%, 90% and 95%

Not checked or left open
------------------------

The SRAMs' hold at -40 C is still read from their -55 C model; the +0.10 ns bound stands for the
difference. The sign-off extraction again read the 429,080 fill shapes of route_16's DEF as if absent (the
same SPEF with and without the FILLS section at all three corners), so the 'tool:' row stays and the
grounded copy stands in. The tree builder's larger upper trees are traced but not reduced. No scan
patterns were generated.
