Route run 7: release 1.2, spare cells
=====================================

Release 1.2 adds a reserve of spare cells for a later change in the metal layers and was built by
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit e2733f7 (the flow and the
released views). Since route_6 the design and flow have changed in these ways:

- The five bits of column 0's best_column register, which loaded 0 whichever way the compare went, left the
  RTL (2f1f760). Synthesis gives 26,649 cells against 26,677.
- A spare stage after the floorplan places 83 clusters on a grid of 13 by 9 points over the core and 4 by 2
  in the south region, and the place stage ties their inputs after the tie repair (c0e71eb, specification,
  Spare cells). The spare flops join the chains, the spare gates the tree.
- The finish and place stages declare their database, DEF and netlist as one grouped make target, so a
  remade final.def remakes the extraction and the views (3e26638).
- The own checks report the spares (``make spare-report``, ``make spare-mix``) and count them apart in the
  utilization, the floorplan check, the clock gating check and the power groups.

The own checks ran with the scripts of ea210a4, which changed only reports after e2733f7. One incident of the
run: a second make call on another build folder, started while the run synthesized, wrote the synthesized
netlist again after the run's floorplan stage had read it. The scan shift step then found the netlist newer
than the floorplan and rebuilt the flow into the same folder before it simulated. The rebuilt final.def
equals the one that sign-off read but for the order of the region members in its GROUPS section (cells, nets
and wires the same), so every own check still judged the signed-off layout. route_8 repeated the whole target
on the next commit, untouched, to give a clean run.

Sign-off
--------

The run ended with::

  PASS  slack        36 of 36 items passed, 82 s
  PASS  power        4 of 4 items passed, 309 s
  PASS  mutants      2 of 2 items passed, 405 s
  PASS  lvs          11 of 11 items passed, 497 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record

Both modes passed at every corner, with the power goal of release 1.1 (``power_mw``: 40.01, at most 42.0).
The mutant run caught 27 of 30 mutants over all modules and 19 of 20 in control logic, and the four survivors
are the four faults of releases 1.0 and 1.1. make exit 0: every own check passed.

route_8 repeated the whole target on 6d8a58e with the record compared, and ``make release`` ran the
release bars on its database (runs/route_8.rst).

Spares
------

From ``make spare-report`` on the routed block::

  kind          cells   area um2  share %
  flop clk         83     5270.8    0.717
  flop hclk         8      508.0    0.069
  gate             22      678.6    0.092
  tie high         83      602.4    0.082
  tie low         166     1204.8    0.164
  total          1109    15192.0    2.065
  clusters 83; function 36385 cells, 735556 um2 of standard cells, 676543 um2 without ties, buffers, diodes and lockup latches

  kind          maximum     99th registers  worst register
  diode           179.9    145.3      7330  u_hit_mem2.read_data\[0\]$_DFF_P_
  flop clk        172.7    146.2      6575  u_hit_mem2.read_data\[19\]$_DFF_P_
  flop hclk       131.1    125.9       755  u_config_cdc.hold_x_layer\[32\]$_DFFE_PP_
  nand2           177.2    144.5      7330  u_hit_mem3.read_data\[12\]$_DFF_P_
  spare_report: pass

Every other kind (a22oi, buffer, inverter, multiplexer, NOR, XOR) lies within 176.8 um. The mix follows the
count of the control logic's cell kinds in this run's synthesized netlist (``make spare-mix``)::

  cells 10783, of which logic 8054, registers 2729
  and-or-invert, two and two (a22oi)         1835     22.8%
  inverter                                   1653     20.5%
  exclusive OR                                815     10.1%
  two-input NAND                              775      9.6%
  two-input NOR                               662      8.2%
  buffer                                      655      8.1%
  or-and-invert (o21ai)                       610      7.6%
  and-or-invert, two and one (a21oi)          380      4.7%
  two-input multiplexer                         4      0.0%
  clock gate                                   21

The clusters were chosen from the same count on route_6's netlist, which differed by at most 2.2 points in any
kind. The spares take 2.07%
of the function's placed standard-cell area and 2.35% of the netlist's 647,563 um2 (the figure of the starting
utilization). The farthest registers are DOUT capture flops of the south hit memories, in strips that hold no
cluster. runs/spares_7.png draws the clusters: red on clk, blue with a flop on hclk, outlined with a clock gate.

The report was seen to fail on a copy of this database in which one spare input lost its tie, a spare
inverter's output drove another spare's input, and that input lost its tie (three failures, exit 1)::

  FAIL eco_spare_0_nand2/A is not tied
  FAIL eco_spare_1_inv0/Y drives a load
  FAIL eco_spare_2_buf/A is not tied

Before and after
----------------

Sign-off at the slow and fast corners in the functional mode unless named otherwise, and the own checks on
sign-off's parasitics as in route_6. Power is on the workload at the typical corner, split by
scripts/power_groups.py.

==========================================  ======================  ======================
Figure                                      route_6 (release 1.1)   route_7 (release 1.2)
==========================================  ======================  ======================
power (mW)                                  38.94                   40.01
bin flops                                   1.10                    1.10
column and bin gates, their trees           1.40                    1.11
other registers and gates                   16.74                   16.18
clock trees of clk and hclk                 6.06                    6.64
logic                                       4.26                    5.07
SRAM macros                                 9.38                    9.38
spare cells and their ties                  none                    0.54
synthesized cells                           26,677                  26,649
placed cells                                35,146                  37,494
function                                    35,146                  36,385
from the netlist                            24,484                  24,525
clock tree                                  2,270                   3,131
repair and hold buffers                     5,877                   6,226
ties                                        2,511                   2,500
antenna diodes                              4                       3
spare cells, their ties included            none                    1,109
clock gates of the function                 813                     813
standard-cell area (um2)                    732,912                 750,748
of the function                             732,912                 735,556
of the spares                               none                    15,192
starting utilization                        51.4%                   51.4%
placed utilization                          54.4%                   55.1%
setup, slow and fast (ns)                   +0.823, +2.710          +0.743, +2.737
hold, slow and fast (ns)                    +0.233, +0.065          +0.223, +0.071
setup in shift, slow and fast (ns)          +17.613, +18.913        +17.614, +18.918
hold in shift, slow and fast (ns)           +0.318, +0.102          +0.334, +0.102
vote loop setup, slow and fast (ns)         +1.321, +5.433          +1.151, +5.407
vote loop hold, slow and fast (ns)          +0.663, +0.219          +0.723, +0.252
clock gating setup, slow and fast (ns)      +1.087, +2.792          +1.418, +2.941
clock gating hold, slow and fast (ns)       +0.782, +0.248          +0.708, +0.236
clk skew, sign-off (ns)                     0.253                   0.295
clk skew over all sinks, slow and fast      0.441, 0.198            0.469, 0.227
clk sinks                                   6,594                   6,672
clk insertion delay, mean, slow and fast    1.713, 0.700            1.743, 0.705
clk insertion delay, range at slow          1.401 to 1.842          1.442 to 1.911
hclk insertion delay, mean, slow and fast   0.760, 0.310            0.678, 0.285
clock slew at typical (ps)                  77.1                    79.1
wire length (um)                            2,456,653               2,515,902
first-route overflow (tracks)               2,728                   2,686
IR drop, VDD and VSS                        0.12%, 0.14%            0.13%, 0.16%
spare reach, maximum and 99th (um)          none                    179.9, 146.9
spare flop on hclk, reach from hclk         none                    131.1, 125.9
==========================================  ======================  ======================

The spares draw 0.54 mW, nearly all of it in the 91 spare flops and 22 gates, which are clocked on every
cycle. The clock trees draw 0.58 mW more, for 78 more sinks and a tree that the tree builder made with
inverters this time (3,131 cells against 2,270). It gave no reason, and the builds before it kept to the
buffer family (tools/README.rst). The registers' group lost 0.56 mW of switching power and the logic group
gained 0.81 mW, which was not traced cell by cell.

Slack that fell by more than 0.1 ns: the vote loop's setup at slow, by 0.17 ns, to +1.151 ns. The worst loop
path runs from vote_bin[1] to bin_count[202] of column 6. Its launch flop hangs at the end of a ten-stage
branch of the new tree (1.846 ns), while the bin flop, behind its column's and its bin's gates, is clocked at
1.615 ns, 0.23 ns earlier. The shared next count reaches the 64 bins through a string of nine repair buffers.
The loop keeps 1.15 ns. Every other slack stayed within 0.08 ns of route_6 or rose; setup at slow fell by
0.080 ns.

Own checks
----------

Lines from the run's log::

  clock clk at slow: 6672 sinks, insertion delay 1.442 to 1.911 ns (mean 1.743), skew 0.469 ns
  clock clk at fast: 6672 sinks, insertion delay 0.566 to 0.793 ns (mean 0.705), skew 0.227 ns
  clock gating: 813 gates of the function, 22 spare gates left out
  clock gating setup at slow: 813 gates, worst slack 1.418 ns (u_segment_out.u_head_gate.u_cell/GATE)
  clock gating hold at fast: 813 gates, worst slack 0.236 ns (gen_column[4].u_column.u_best_gate.u_cell/GATE)
  vote loop setup slack at slow: 1.151 ns (gen_column[6].u_column.vote_bin[1]$_DFF_P_ to gen_column[6].u_column.bin_count[202]$_DFF_P_)
  vote loop hold slack at fast: 0.252 ns (gen_column[8].u_column.vote_bin[4]$_DFF_P_ to gen_column[8].u_column.peak_bin[4]$_DFFE_PP_)
  utilization: 51.4% from the netlist and macros (outline derived at 53.0%), 55.1% with tree, repair, ties, diodes and spares
  utilization 51.8% (outline derived at 53.0%), 52.3% with the spares' 15192 um2
  scan chains: 928 928 928 928 928 927 927 927, 4 lockup latches, 91 of 91 spare flops chained, 22 spare clock gates
  check_floorplan: pass
  SCAN SHIFT PASS (at each of the three hclk offsets, all eight chains)
  RESET X PASS (both orders, netlist and RTL)
  sdc_compare: every figure within 10.0 ps
  MODELS PASS: every port within 2% of its clock's period of flat timing, but those listed

The read-back SDCs reproduce sign-off within 1.2 ps. The models differ from flat timing by at most 15 ps on
the clk ports at slow and 9 ps at fast, 27 ps and 21 ps on the AHB ports (limit 0.5 ns), and by -1.648 and
-0.680 ns on rst_n, listed in the integration notes. The column links (worst +0.789 ns at slow), boundary,
density, IR landing (0.130% and 0.160% at a 200 um grid), power groups, ties and the control logic's cell
count ran as well. The layout picture is runs/route.png.

Extraction after a new final.def
--------------------------------

On the trial build of the same commit (build/flow2, views and extraction in place), ``touch eco.odb`` and
``make gds extract views`` reran the finish stage, the GDS merge, sign-off's extraction and both timing models
and SDCs, in that order (final.def 15:18:24, SPEF 15:18:47, models 15:19:38, SDCs 15:19:43). Before the grouped
target the same call left the SPEF and the views as they were.

Not checked
-----------

Power was computed at the typical corner without glitches. The spare cells were not used in any trial change,
so the reach bounds the wire of a change but no change was routed or timed through them. The release bars
leave the kit's extra DRC rules out at this size, and the whole run ran them.
