Route run 2: the first whole sign-off that passes
=================================================

``make signoff`` rebuilt the block from an empty build folder on commit b7e2ce2, built the hand-off
views, ran the whole sign-off in both modes at every corner, and then the own checks: clock trees, vote loop
and utilization on sign-off's parasitics, the floorplan and scan targets on the placed database, the scan
shift through every chain and the four-state reset simulation on the final netlist. Every part passed.

Since route_1 the design description gives hresetn as an asynchronous reset (``"sync": false``), which is
what the RTL does, the sign-off configuration holds the die width and height of the frozen outline as goals,
and ``make signoff`` also builds the views and runs the floorplan, scan shift and reset checks. The flow
gained an ECO stage (runs/eco_1.rst), which found nothing to mend. The layout is the same as that of route_1,
since the final DEF is equal line for line, so the picture of route_1 stands.

Sign-off
--------

The run ended with::

  PASS  rtl          7 of 7 items passed, 355 s
  PASS  lvs          11 of 11 items passed, 481 s
  PASS  drc          3 of 3 items passed, 484 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run with runs/signoff.csv, which the sign-off command wrote from the same
layout on commit 06be8d3 with ``--record``. frozen, rebuilt, levels and faults have nothing to judge: no
[frozen] block, committed view, hardened sub-block or planted fault is listed.

==================================  ===============================  ===============================
Figure                              Slow (1.08 V, 125 C)             Fast (1.32 V, -40 C)
==================================  ===============================  ===============================
setup slack, func                   +0.823 ns                        +2.810 ns
hold slack, func                    +0.282 ns                        +0.079 ns
setup slack, shift                  +18.151 ns                       +19.147 ns
hold slack, shift                   +0.342 ns                        +0.106 ns
clk insertion delay, mean           1.475 ns                         0.590 ns
vote loop setup and hold slack      +1.310 and +0.657 ns             +5.492 and +0.232 ns
clk skew, every sink (own script)   0.381 ns                         0.159 ns
==================================  ===============================  ===============================

At the typical corner the slack is +2.228 ns of setup and +0.155 ns of hold in func. Power on the sustained
workload is 48.2 mW (9.6 mW of it in the clock trees and 9.4 mW in the SRAMs), and the static drop 0.31%
(3.7 mV). The die is 2080.92 by 1387.26 um, with 41,849 placed cells, 0 router markers and 0 DRC markers.
Coverage is 100% of lines and branches, and the bench catches 27 of 30 mutants and 19 of 20 in control logic.

Views
-----

The timing models were written in one session for each corner, from the nominal extraction:

==========  ==================  ==================
Corner      Setup slack         Hold slack
==========  ==================  ==================
slow        +0.876 ns           +0.242 ns
fast        +2.815 ns           +0.090 ns
==========  ==================  ==================

The fast model's clock-to-output delays are those of the fast corner (seg_valid, 0.94 to 1.68 ns against
2.21 to 3.84 ns in the slow model), as they must be for hold at the chip.

Not checked
-----------

The kit's extra DRC rules and the density rules were not run (``[decks] extra_rules = false``), and the block
has no metal fill. The SRAMs are black boxes to DRC and LVS. The static drop is fed at every TopMetal1 pin
shape of the block, not at the chip's bumps. The timing models were read back by the static timer, but not
compared with flat timing of the block.
