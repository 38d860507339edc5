Route run 12: release 2.0, the memory self-test
===============================================

Release 2.0 adds a built-in self-test of the six SRAMs, started and read over AHB, and holds ECO 1's rule
(k1 = max(k, 3)) in the RTL (specification, Memory self-test; interface, Memory self-test). route_12 was
``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit 4771866, after the fixes that
route_11 called for (runs/route_11.rst): the start request dropped on a compute reset, the timing reports
read in the functional mode, and the test multiplexer regions moved clear of the spare clusters. The
released abstract and models had been renewed from a trial build of the same flow inputs (ec14efd).

Sign-off
--------

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  bench        16 of 16 items passed, 67 s
  PASS  gatesim      24 of 24 items passed, 418 s
  PASS  mutants      2 of 2 items passed, 497 s
  PASS  lvs          11 of 11 items passed, 588 s
  PASS  drc          3 of 3 items passed, 1679 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record

make exit 0, with every own check passing: the clock trees and gates, the vote loop, the memory paths, the
utilization, the floorplan and scan targets, the spare report, the macro tie-offs, scan shift at three hclk
offsets, the four-state reset simulation in both orders on the routed netlist and the RTL, the SDC read-back
(every figure within 10 ps), the models against flat timing, the abstract, the column links, the boundary,
density, the IR landing, the power of a running test, the power groups, the ties and the spare mix.
``make release`` then ran the release bars on route_12's database::

  PASS  drc          3 of 3 items passed, 646 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

The release ran the main DRC rules, and the whole run all 862. Nothing was open, and no pending row exists.

Before and after
----------------

Sign-off at the slow and fast corners in the functional mode unless named otherwise; own checks on sign-off's
parasitics. route_10 is release 1.3, which changed 14 nets of route_7's layout through four spare cells, and
whose every slack lay within 1 ps of route_7's; rows that route_10 did not measure again read "as route_7".
The self-test's cells are counted by scripts/test_cells.tcl (``make test-cells``): mem_test's cells and the
new registers of the slave and the crossings, the gates that they drive up to the next register or macro pin,
and the gates that feed them from the previous registers, buffers included.

==========================================  ==================  ==================  ==================
Figure                                      route_7 (1.2)       route_10 (1.3)      route_12 (2.0)
==========================================  ==================  ==================  ==================
synthesized cells                           26,649              26,680              27,985
placed cells                                37,494              37,494              38,087
from the netlist                            24,525              as route_7          25,772
clock tree                                  3,131               as route_7          2,511
repair and hold buffers                     6,226               as route_7          6,410
ties                                        2,500               as route_7          2,279
antenna diodes                              3                   as route_7          6
spare cells, their ties included            1,109               1,109 (4 used)      1,109
self-test cells                             none                none                1,824 (27,806 um2)
clock gates of the function                 813                 813                 814
standard-cell area (um2)                    750,748             750,748             778,385
starting utilization                        51.4%               51.4%               52.3%
placed utilization                          55.1%               55.1%               56.0%
setup, slow and fast (ns)                   +0.743, +2.737      +0.743, +2.737      +0.747, +2.906
hold, slow and fast (ns)                    +0.223, +0.071      +0.223, +0.071      +0.291, +0.077
setup in shift, slow and fast (ns)          +17.614, +18.918    as route_7          +17.828, +18.969
hold in shift, slow and fast (ns)           +0.334, +0.102      as route_7          +0.326, +0.101
vote loop setup, slow and fast (ns)         +1.151, +5.407      as route_7          +2.311, +5.824
vote loop hold, slow and fast (ns)          +0.723, +0.252      as route_7          +0.601, +0.220
memory inputs from the test, setup          none                none                +1.454, +5.680
memory inputs from the test, hold           none                none                +0.357, +0.109
memory inputs from the function, setup      not reported        not reported        +2.572, +6.138
memory inputs from the function, hold       +0.071 at fast      +0.071 at fast      +0.292, +0.077
clock gating setup, slow and fast (ns)      +1.418, +2.941      as route_7          +1.239, +2.942
clock gating hold, slow and fast (ns)       +0.708, +0.236      as route_7          +0.740, +0.258
clk skew, sign-off (ns)                     0.295               as route_7          0.322
clk skew over all sinks, slow and fast      0.469, 0.227        as route_7          0.556, 0.213
clk sinks                                   6,672               6,672               6,877
clk insertion delay, mean, slow and fast    1.743, 0.705        as route_7          1.748, 0.722
clk insertion delay, range at slow          1.442 to 1.911      as route_7          1.394 to 1.950
hclk insertion delay, mean, slow and fast   0.678, 0.285        as route_7          0.884, 0.350
clock slew at typical (ps)                  79.1                as route_7          127.3
power on the workload (mW)                  40.01               40.01               41.28
power of a running test (mW)                none                none                97.21
IR drop on the workload, VDD and VSS        0.13%, 0.16%        0.13%, 0.16%        0.18%, 0.14%
IR drop of a running test, VDD and VSS      none                none                0.19%, 0.15%
wire length (um)                            2,515,902           2,516,794           2,718,767
first-route overflow (tracks)               2,686               as route_7          3,673
DRC markers, main and extra rules           0                   0                   0
==========================================  ==================  ==================  ==================

The self-test takes 1,824 placed cells against the plan's 1,800 and the limit of 3,600: 221 registers and
named cells (mem_test's 110 registers behind its gate, its gate and synchronizer, and the registers of the
slave and the crossings), and 1,603 gates that these registers drive, which take in the six comparators, the
sequencer and the multiplexers. The count includes a few buffers that timing repair put on the scan paths
from these registers, and a few gates that the function shares, such as the ready logic that the hold
enters. The placed cells of the whole block rose by 593 over route_7, and those of the netlist by 1,247,
because the clock tree took 620 cells fewer (a buffer tree this time, against route_7's inverters) and the
ties 221 fewer.

The vote loop gained 1.16 ns at slow over route_7. The loop's registers carry 1.1 ns of extra setup
uncertainty in the layout mode, so that repair builds the next count's fan-out to the 64 bins as a tree
rather than a chain of buffers (runs/route_11.rst), where route_7 had a string of nine. The worst loop path
runs from vote_bin[1] to peak_bin[5] of column 11.

Power on the workload rose by 1.27 mW. Of it, 0.46 mW is in the clock trees of clk and hclk (7.10 mW against
6.64 mW). clk has 205 more sinks: mem_test's 110 registers, the new registers of the crossings, and the
capture flops of the DOUT bits that the function leaves unread (bits 31:20 of a hit memory word and bit 31 of
a road list word), which synthesis kept because the comparison reads them. The remainder is in the registers' and the logic's groups. mem_test's gate
is closed on the workload, so its registers draw no clock power. The clock slew at typical rose to 127.3 ps
(limit 150) on the hclk tree, at u_config_cdc.hold_x_layer[33], and hclk's insertion delay by 0.21 ns at slow.
Neither was traced further.

Power of a running test
-----------------------

``make test-power`` ran the sign-off command's power and IR checks on a copy of the configuration whose
workload is the bench run mem_test, over the window that the run marks: cycles 1 to 255 of M1 in the
checkerboard run through port A, in which every port of every macro is enabled in each cycle::

  test power: 97.21 mW over 2120.6 ns at the typical corner
    internal          82.44 mW
    switching         14.76 mW
    clock              7.49 mW
    sequential        24.42 mW
    combinational      9.38 mW
    macro             55.92 mW
  static drop on VDD: 0.19 % (at most 3), 2.28 mV at clkbuf_leaf_105_hclk (1099.75, 264.322)
  static drop on VSS: 0.14825 % (at most 3), 1.78 mV at clkbuf_leaf_550_clk (2055.8, 1130.01)

The macros draw six times their power on the workload. The drop rises little, because the macros are fed by
their own Metal5 straps and the worst points lie in the standard-cell rows. The straps were fed over their
whole length, as sign-off feeds them, and the landing on a TopMetal2 grid was not rerun for the test.

Memory input paths
------------------

``make memory-paths`` lists every macro input bus with its worst setup and hold at both corners, from
mem_test's registers and from the function's registers apart. The worst, on sign-off's parasitics::

  worst setup slack at slow from the test: 1.454 ns (u_road_list0.u_sram/A_DIN[11])
  worst hold slack at fast from the test: 0.109 ns (u_hit_mem1.u_sram/B_DIN[0])
  worst setup slack at slow from the function: 2.572 ns (u_hit_mem2.u_sram/A_MEN)
  worst hold slack at fast from the function: 0.077 ns (u_hit_mem2.u_sram/B_ADDR[8])

The road lists' port A data is shared by both road lists in operation, so synthesis shares its test
multiplexers, and the cells stand between the two macros with 1 to 1.6 ns slews on the long nets. It keeps
1.45 ns. The function's worst hold at fast, the block's worst, is again on a read address into a hit memory,
where the SRAM's hold time takes most of the margin (+0.077 ns against +0.071 ns in route_7).

Not checked
-----------

Power was computed at the typical corner without glitches. The drop of a running test was not computed with
the chip's TopMetal2 landing. No scan patterns cover the logic in front of the test multiplexers. The hclk
slew and insertion delay rises were not traced to a cause.
