Route run 5: first whole sign-off of the clock-gated block
==========================================================

``make signoff SIGNOFF_FLAGS=--record`` ran from an empty build folder on commit 7663a0d, the clock-gated RTL
of gates_3 (runs/gates.rst) with the die and core of route_4 and the pins of release 1.0. It ended with::

  FAIL  electrical   17 of 19 items passed, 66 s
  PASS  goals        10 of 10 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL gannet_sf (not signed off): 29 passed; failed: electrical; not applicable: frozen, levels, faults, record

The two failing items were the same two pins in both modes at the slow corner::

  capacitance/func/slow_1p08V_125C: 2 pins over; worst rebuffer9138/X 316.8 fF (at most 300), rebuffer8864/X 310.4 fF (at most 300)

Both are sg13g2_buf_1 cells that repair put on long nets, one of them on the first readout stage
(u_readout_pipe.stage1[36]). The flow's own extraction, which is nominal at both corners, put the worse one
at 280 fF, 6.2% under its limit, so neither the route stage nor the ECO stage saw a miss. Sign-off's
maximum-RC extraction at the slow corner loads such a net about 11% more.

The ECO stage now takes a driver within 15% of its capacitance or slew limit for a miss and repairs such
nets to 25% under the limit (commit ``ECO mends drivers near their capacitance or slew limit``). Run alone on
route_5's routed database it resized 26 cells, added 4 and routed 59 nets again with no router marker, and
setup and hold by its own extraction stayed within 2 ps. The record that this run wrote was not committed.
route_6 repeats the whole sign-off with the changed stage.

Other figures of the run, all of which passed: setup +0.825 and +2.710 ns and hold +0.233 and +0.065 ns
(func, slow and fast), power 39.01 mW on the workload against the goal of 42.0 mW, 35,142 placed cells,
DRC 0 and LVS clean. Of the own checks after the sign-off command, the clock tree, vote loop, utilization,
floorplan, scan shift, reset, SDC read-back, model, abstract, column and boundary checks passed. The density,
IR landing, power group and tie reports were stopped unfinished when route_6 began in the same build folder.
The run's log and report were kept outside the repository, and only the lines above are recorded.
