Route run 6: release 1.1
========================

The clock-gated block was rebuilt by ``make signoff`` from an empty build folder on commit 6eca17e and given
to the whole sign-off, the release bars and every own check. Since route_4 the design and flow have changed in
these ways:

- Each bin of a slope column has its own clock gate below the column's gate and no hold mux, and the other
  words that load in few cycles have gates in place of their hold muxes, 813 gates in all (87a7453,
  runs/gates.rst).
- The floorplan stage takes route_4's die and core as fixed figures, and every pin stays at its place in
  release 1.0 (43c50bf, eae1858).
- The ECO stage mends drivers within 15% of a capacitance or slew limit, which sign-off's maximum-RC
  extraction had pushed over the limit in route_5 (runs/route_5.rst).
- The clock tree report times every gate's enable at both corners, and the sign-off target also reports
  power by group and the tie cells.

A first ``make signoff SIGNOFF_FLAGS=--record`` on commit 7fd3dfc renewed runs/signoff.csv and failed one
check, rebuilt: the two released timing models still came from route_5's database, which the ECO's 26 resized
and 4 added cells had changed. f1aa871 renewed them with ``make release-views``, and this run repeats the
whole target. Its database is the same as the first run's, and so are its sign-off figures.

Sign-off
--------

The run ended with::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lvs          11 of 11 items passed, 457 s
  PASS  drc          3 of 3 items passed, 1368 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

The goals include the power of release 1.1 (``power_mw``: 38.94, at most 42) and the frozen die. Both modes
passed at every corner. ``make release`` then ran the release bars on the same build::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  drc          3 of 3 items passed, 505 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

The release ran the main DRC rules, and the whole run before it all 862 on the same GDS with no marker. The
first run's sign-off figures equal these but for the simulator's run time. No pending row exists in
signoff/pending or tb/pending.

Before and after
----------------

Figures of sign-off at the slow and fast corners in the functional mode unless named otherwise. The own
figures come from ``make signoff``'s own checks on sign-off's parasitics: skew and insertion delay over every
register, latch and SRAM clock pin (scripts/clock_tree.tcl), the vote loop (scripts/vote_loop.tcl) and the
cell kinds and utilization (scripts/utilization.tcl). Power is on the workload at the typical corner, split by
scripts/power_groups.py.

==========================================  ======================  ======================
Figure                                      route_4 (release 1.0)   route_6 (release 1.1)
==========================================  ======================  ======================
power (mW)                                  47.80                   38.94
bin flops                                   3.81                    1.10
column and bin gates, their trees           1.47                    1.40
other registers and gates                   20.65                   16.74
clock trees of clk and hclk                 8.30                    6.06
logic                                       4.19                    4.26
SRAM macros                                 9.38                    9.38
synthesized cells                           34,625                  26,677
placed cells                                42,745                  35,146
from the netlist                            32,243                  24,484
clock tree                                  1,540                   2,270
repair and hold buffers                     6,445                   5,877
ties                                        2,514                   2,511
antenna diodes                              3                       4
clock gates                                 12                      813
standard-cell area (um2)                    773,481                 732,912
starting utilization                        52.8%                   51.4%
placed utilization                          55.9%                   54.4%
setup, slow and fast (ns)                   +0.839, +2.775          +0.823, +2.710
hold, slow and fast (ns)                    +0.221, +0.035          +0.233, +0.065
setup in shift, slow and fast (ns)          +18.024, +19.018        +17.613, +18.913
hold in shift, slow and fast (ns)           +0.332, +0.093          +0.318, +0.102
vote loop setup, slow and fast (ns)         +1.162, +5.355          +1.321, +5.433
vote loop hold, slow and fast (ns)          +0.659, +0.240          +0.663, +0.219
clock gating checks, slow and fast (ns)     not reported            setup +1.087, +2.792; hold +0.782, +0.248
clk skew, sign-off (ns)                     0.140                   0.253
clk skew over all sinks, slow and fast      0.394, 0.168            0.441, 0.198
clk insertion delay, mean, slow and fast    1.469, 0.635            1.713, 0.700
clk insertion delay, range at slow          1.150 to 1.543          1.401 to 1.842
hclk insertion delay, mean, slow and fast   0.756, 0.310            0.760, 0.310
clock slew at typical (ps)                  67.7                    77.1
wire length (um)                            2,553,116               2,456,653
first-route overflow (tracks)               2,787                   2,728
IR drop, VDD and VSS                        0.23%, 0.15%            0.12%, 0.14%
==========================================  ======================  ======================

The bin flops lose 71% of their power, since each is clocked only when a vote lands in its bin or a start
token arrives. The other registers lose 3.9 mW, most of it on the merge buffer entries, the road settings,
the segment registers and the compare chain, which now see a clock only when they load. The clock trees of
clk and hclk lose 2.2 mW because fewer registers hang on the free-running clock. The column and bin group
counts the 792 gates inside the columns and the buffers below them. The 21 gates elsewhere count as registers,
so the groups' clock total differs from sign-off's own split by 0.04 mW.

Slack that fell by more than 0.1 ns: setup in shift fell by 0.41 ns at slow, 0.21 ns at typical and
0.11 ns at fast. The worst shift path starts at scan_lockup_0, the lockup latch where chain 0 passes from clk to
hclk. It opens on the falling edge of clk and sends to u_ahb_slave.address[10] on the next rising edge of
hclk, half a period later. The latch takes the clock of the flop before it in its chain, a spare_data
register of segment_out, which release 1.1 put behind a gate of its own, so the latch's clock now passes that
gate and the tree below it and arrives 1.71 ns after the edge at slow. The path keeps 17.6 ns of slack. The
fall at typical and fast follows the same path. Every other slack stayed within 0.07 ns of route_4 or rose.

The ties stayed as they were, with no change of the sharing: 2,511 ties on 7,857 pins, which
scripts/ties.py splits as in runs/power_4.rst into 6,263 reset pins on 919 ties, 1,586 SRAM pins with a tie
each, two output ports, and six data pins of flops on four ties (the reset synchronizer's first stage, and the five
bits of column 0's best_column, which load 0 whichever way the compare goes now that a gate replaced their
hold mux).

Own checks
----------

Every own check of the run passed. Lines from its log::

  clock clk at slow: 6594 sinks, insertion delay 1.401 to 1.842 ns (mean 1.714), skew 0.441 ns
  clock clk at fast: 6594 sinks, insertion delay 0.572 to 0.770 ns (mean 0.700), skew 0.198 ns
  clock gating setup at slow: 813 gates, worst slack 1.087 ns (u_segment_out.u_head_gate.u_cell/GATE)
  clock gating hold at fast: 813 gates, worst slack 0.248 ns (gen_column[2].u_column.gen_bin[31].u_clock_gate.u_cell/GATE)
  vote loop setup slack at slow: 1.321 ns (gen_column[11].u_column.vote_bin[0]$_DFF_P_ to gen_column[11].u_column.bin_count[203]$_DFF_P_)
  vote loop hold slack at fast: 0.219 ns (gen_column[10].u_column.vote_bin[0]$_DFF_P_ to gen_column[10].u_column.peak_bin[0]$_DFFE_PP_)
  utilization: 51.4% from the netlist and macros (outline derived at 53.0%), 54.4% with tree, repair, ties and diodes
  SCAN SHIFT PASS (at each of the three hclk offsets, all eight chains)
  RESET X PASS (both orders, netlist and RTL)
  sdc_compare: every figure within 10.0 ps
  MODELS PASS: every port within 2% of its clock's period of flat timing, but those listed
  check_abstract: the abstract and the pin order agree with the DEF

The floorplan check, the column links (every link positive, the return to pass_control +1.015 ns at slow),
the boundary, density, IR landing (0.124% and 0.137% at a 200 um grid), power group and tie reports ran as
well. The models differ from flat timing by at most 15 ps at slow and 11 ps at fast, but for rst_n (-1.616
and -0.648 ns, listed in the integration notes). The read-back SDCs reproduce sign-off within 2 ps. The
layout picture is runs/route.png, and runs/columns_6.png draws the placed columns.

Not checked
-----------

Power was computed at the typical corner without glitches. The trials behind the choice of gates ran only the
power step of sign-off. The release bars leave the kit's extra DRC rules out at this size, and the whole run
ran them.
