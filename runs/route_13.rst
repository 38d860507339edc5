Route run 13: release 2.1, metal fill and a sign-off with it
============================================================

Release 2.1 fills Metal1 to Metal5 and TopMetal1 in the block's own database, marks the outline against a
second fill by the chip, names the clock trees' cells, splits the road lists' test multiplexers between the
two macros and bounds data-net transitions at 1.0 ns (specification, Metal fill, Floorplan and Timing
budgets). route_13 was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit
3ae9ee7. The released abstract and models had been renewed from trial build r13 of the same flow inputs,
whose final DEF a second build from an empty folder matched byte for byte.

Sign-off
--------

::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  electrical   19 of 19 items passed, 77 s
  PASS  slack        36 of 36 items passed, 82 s
  PASS  clocks       16 of 16 items passed, 305 s
  PASS  routing      6 of 6 items passed, 438 s
  PASS  lvs          11 of 11 items passed, 639 s
  PASS  drc          3 of 3 items passed, 1628 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, levels, faults, record

make exit 0, with every own check passing: the clock trees (every tree pin within 0.24 ns at slow), the
vote loop, the memory paths, the transition at every macro input pin at each corner, the utilization, the
macro tie-offs, the floorplan and scan targets, the spare report, scan shift at three hclk offsets, the
four-state reset simulation in both orders, the SDC read-back (every figure within 1 ps), the models
against flat timing, the abstract, the column links, the boundary, the density on the sign-off GDS, the IR
landing, the power of a running test, the power groups, the ties and the spare mix. DRC and LVS ran on
the GDS with its 429,192 fill shapes and the no-fill marking. The fill stage drew 124,037 shapes on
Metal1, 108,242 on Metal2, 97,116 on Metal3, 45,858 on Metal4, 44,847 on Metal5 and 9,092 on TopMetal1,
and kept clear of 9,536 vote loop nets and 5,044 clock nets.

``make release`` then ran the release bars on route_13's database::

  PASS  drc          3 of 3 items passed, 603 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

The sign-off extraction reads no fill (runs/fill_1.rst), so ``make fill-timing``, part of make signoff,
ran the sign-off command's timing, clock and power checks on the copy with every fill shape on VSS and
judged them against the run above (scripts/fill_timing.py)::

  figure                                      without fill  with fill     judged
  setup_slack_func_slow_1p08V_125C_ns                0.874      0.794      0.794
  hold_slack_func_slow_1p08V_125C_ns                 0.312      0.288      0.288
  setup_slack_func_fast_1p32V_m40C_ns                2.759      2.744      2.744
  hold_slack_func_fast_1p32V_m40C_ns                 0.073      0.085      0.073
  hold_slack_shift_fast_1p32V_m40C_ns                0.092      0.097      0.092
  clock_slew_ps                                     76.210     78.501     78.501
  power_mw                                          40.901     41.395     41.395
  FILL TIMING PASS

As in the trial, grounded fill made hold better at fast, so the run without fill decides hold there. The
fill-aware reports (``make fill-checks``) gave the vote loop +2.123 ns and +5.793 ns of setup at slow and
fast, the worst tree pin 0.215 ns at slow, skew over all sinks 0.500 ns at slow, and the worst macro input
pin 0.449 ns at slow, 75% of its own limit (u_hit_mem1 B_ADDR[2]).

Clock trees
-----------

Release 2.0's clock-pin slew at typical, 127.3 ps against release 1.2's 79.1 ps, sat on hclk's tree at
u_config_cdc.hold_x_layer[33]. Its leaf, clkbuf_leaf_130_hclk, was an sg13g2_buf_2 at (1365.1, 185.2) um
that drove six registers at x 1189 to 1206 um over 277.9 um of wire: 127.2 ps at typical and 207 ps at
slow on sign-off's parasitics. 816 of the 818 hclk registers lie in the south region, and detailed
placement keeps other cells out of a region, so the tree builder's leaves landed at its edge, on average
125 um from their registers in both releases (61 of 106 leaves over 100 um in release 1.2, 92 of 169 in
release 2.0). Release 1.2 came through because 84 of its 106 hclk leaves were sg13g2_inv_8; in release
2.0, 131 of 169 were buf_2. The builder's own estimate of hclk's slew at slow, 180.9 ps, lay under the
flow's upsizing bound of 0.2 ns, so nothing was made larger.

No setting had changed. On release 2.0's placement, the tree stage with release 1.2's placement gave the
mixed tree again, removing the 53 new hclk registers or the 205 new clk registers still gave buffers,
and disconnecting u_mem_test.u_clock_gate.u_cell/CLK alone gave a mixed tree (3,138 cells). The
self-test's clock gate turned the builder's choice, and it printed no reason beyond a note that the tree
keeps to the buf_1 family. hclk's insertion delay rose by 0.21 ns with buffer stages at the same depth
of four and the slow leaves.

The flow now names the root buffer (buf_16), the tree cells (buffers and inverters of sizes 2 to 16) and
the leaf cells (sizes 2 to 8), places each leaf whose registers all lie in one region at their centroid
inside it, and places each clock gate's only tree load beside the gate. An inverter-only list stopped the
builder with CTS-0900, and buffer-only lists with strong leaves cost more clock power (9.41 against 8.00
mW at slow at the tree stage, the layout tool's own estimate). The first trial build left 0.239 ns of slew
at slow on the input of mem_test's first tree buffer, 127 um from its gate, against the report's bound
of 0.24 ns, which the gate rule removed.

scripts/clock_tree.tcl now reads the slew at every pin of the clock nets, 17,779 pins, and fails over
0.24 ns at slow. It was seen to fail on trial build r13 with sign-off's capacitance scaled up 2.2 times
(121 pins over, worst 0.368 ns), and release 2.0's routed block fails it at a bound of 0.2 ns (0.207 ns at
hold_x_layer[33]).

Transitions into the macros
---------------------------

route_12's macro input pins were within their own limits, which the sign-off command already applies at
each pin (the worst was u_hit_mem0 B_ADDR[3], 0.431 ns against 0.5952 ns at slow). The 1 to 1.6 ns slews
that runs/route_12.rst named lay on nets in front of the last buffer, and 360 data nets exceeded 1.0 ns at
slow, the worst a clock gate's enable at 2.13 ns. The SDC now bounds data nets at 1.0 ns. Two builds were
compared, each against route_12 on the same flow (slacks in ns, sign-off's parasitics):

==========================================  ===========  ================  ======================
Figure                                      route_12     bound alone       bound and split
==========================================  ===========  ================  ======================
setup at slow / fast                        0.747/2.906  0.574/2.673       0.567/2.687
hold at slow / fast                         0.291/0.077  0.240/0.066       0.235/0.064
road lists, test setup at slow              1.454        2.432             3.676
road lists, function hold at fast           0.096        0.078             0.125
==========================================  ===========  ================  ======================

The split gained twice as much on the road lists' test paths and kept more hold at fast, for the same
cell count (35,215 against 35,208 at the tree stage), so the road lists' wrappers keep their pin nets
(dont_touch), and each macro's multiplexers sit in their region in front of its pins (median 93 to 116
um from the pins, at most 380 um, against 1,509 um before). scripts/macro_pins.tcl reports every macro
input pin against its own limit at each corner, one corner a session, and failed on route_12 with its
capacitance doubled (9 pins over, u_hit_mem3 B_ADDR[3] 0.698 ns at slow).

Before and after
----------------

Sign-off in the functional mode at the slow and fast corners unless named otherwise, own checks on
sign-off's parasitics. route_13's first figure is with the fill counted (the stand-in; hold as the worse
of the two runs), the second without it.

==========================================  ========================  ===================================
Figure                                      route_12 (2.0)            route_13 (2.1)
==========================================  ========================  ===================================
synthesized cells                           27,985                    28,023
placed cells                                38,087                    40,186
standard-cell area (um2)                    778,385                   792,466
utilization, start / placed                 52.3% / 56.0%             52.2% / 56.5%
wire length (um)                            2,718,767                 2,743,633
first-route overflow (tracks)               3,673                     4,086
worst setup, slow / fast                    +0.747 / +2.906           +0.794 / +2.744; +0.874 / +2.759
worst hold, slow / fast                     +0.291 / +0.077           +0.288 / +0.073; +0.312 / +0.073
shift hold, fast                            +0.101                    +0.092
vote loop setup, slow / fast                +2.311 / +5.824           +2.123 / +5.793; +2.185 / +5.819
vote loop hold, slow / fast                 +0.601 / +0.220           +0.674 / +0.243; +0.632 / +0.226
memory inputs from the test, setup slow     +1.454                    +2.589; +2.901
memory inputs, hold at fast                 +0.077                    +0.073 (worse of the two)
clock-pin slew at typical                   127.3 ps                  78.5 ps; 76.2 ps
worst tree pin at slow                      0.207 ns                  0.215 ns; 0.200 ns
clk insertion mean, slow / fast             1.748 / 0.722             1.863 / 0.788; 1.802 / 0.764
hclk insertion mean, slow / fast            0.884 / 0.350             0.734 / 0.297; 0.722 / 0.292
skew, sign-off / all sinks at slow          0.322 / 0.556             0.378 / 0.500; 0.352 / 0.494
power on the workload                       41.28 mW                  41.40 mW; 40.90 mW
power of a running test                     97.21 mW                  95.87 mW (without fill)
IR drop, workload VDD / VSS                 0.180% / 0.138%           0.120% / 0.120%
lowest 800 um window, Metal1 to Metal5      10.8% (Metal2)            28.8% (Metal4)
DRC / LVS                                   0 (862 rules) / clean     0 (862 rules) / clean, with fill
mutants                                     27/30, 19/20              27/30, 19/20
==========================================  ========================  ===================================

Placed cells rose by 2,099, of which 1,666 are in the clock trees (4,177 cells against 2,511); the trial
builds put about 480 on the 1.0 ns bound. Power without fill fell by 0.38 mW, 0.41 mW of it in the clock
network (8.05 against 8.46 mW), and the fill's 0.49 mW leaves 0.60 mW of the 42.0 mW goal.

Checks seen failing on a bad input
----------------------------------

- scripts/density.py failed on release 2.0's GDS (61 windows under 25% and no marking on six layers, 67
  failures), on a copy with one TopMetal2 box or text, and on copies with the marking short of the outline,
  past it or with a NoMetFiller shape.
- scripts/fill_timing.py failed when given the running test's power run as the fill run (no slack, slew
  or skew figures, and 97.21 mW over the 42.0 mW goal).
- scripts/clock_tree.tcl failed on trial build r13 with the capacitance scaled up 2.2 times, as above.
- scripts/macro_pins.tcl failed on route_12 with its capacitance doubled, as above.
- The bench's busy check failed on two copies of the RTL with one more synchronizer stage on either side
  of the self-test's start handshake (verification document, Runs).

Not checked
-----------

Grounded fill bounds each net's capacitance from above; no extraction that treats the fill as floating
was run, so the real cost lies between the two columns. Power was computed at the typical corner without
glitches. The drop of a running test was computed without fill, which carries no current. The proof that
the mutant holding mem_test's gate open changes no output ran outside the repository and is not kept.
