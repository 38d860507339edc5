Route run 11: release 2.0, first whole sign-off with the memory self-test
==========================================================================

route_11 was ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder on commit 4c6f3cb, the first
commit with the memory self-test's RTL, bench, floorplan and own checks (specification, Memory self-test).
It ran in a clean clone of the repository, so the lock check had no lock to compare (N/A). Before it, trial
builds to GDS on c6839f4 had decided the flow's changes:

- The self-test's registers made the south region 14 um taller, which moved and renumbered the spare
  clusters on their grid. The spare stage now places the 83 clusters at release 1.2's places, read from
  flow/spares.csv, and stops if a place is no longer free.
- Without a margin for it, timing repair built the vote loop's next-count fan-out to the 64 bins as a chain
  of eight buf_1 cells, and the loop fell to +0.955 ns at slow on sign-off's parasitics. In the layout mode
  the loop's bin and peak registers now carry 1.1 ns more setup uncertainty, repair builds a tree, and the
  trial used 5,770 repair cells against 6,663.
- Chain stitching stopped on "no unit of 2 flops to give chain 1" and now exchanges only end units that it
  can give back. One buf_2 in a spare gate's branch gave 0.644 ns of skew over all sinks at the tree stage,
  and the tree stage now sizes up any clock buffer whose output slew is over 0.2 ns (0.475 ns at the end).

Sign-off
--------

::

  FAIL  rebuilt      1 of 4 items passed, 0 s
  PASS  gatesim      24 of 24 items passed, 409 s
  PASS  mutants      2 of 2 items passed, 454 s
  PASS  lvs          11 of 11 items passed, 520 s
  PASS  drc          3 of 3 items passed, 1629 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL gannet_sf (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, levels, faults, record

Every check but rebuilt passed: setup +0.723 ns at slow and +2.659 ns at fast, hold +0.257 and +0.032 ns,
power 41.29 mW on the workload, IR drop 0.131%, 38,290 placed cells, DRC and LVS clean. rebuilt failed as
expected, since the released abstract and timing models were still release 1.3's. Three own checks failed.

Four-state reset
~~~~~~~~~~~~~~~~

::

  rst_n alone: hit_ready: 600 samples, 341 unknown, the last in cycle 599, FAIL
  hresetn alone: hit_ready: 600 samples, 600 unknown, the last in cycle 599, FAIL

In the order "alone" rst_n acts while the fabric side has had no reset. The unreset start request reached
the compute side's start logic, and through the hold on the ports, hit_ready. In two states no test can
start there, because the fabric side takes no start without an AHB write, but the netlist simulation cannot
show that, and the RTL simulation, whose if statements take an unknown as false, passed. The fix (1efd3f6):
the fabric side drops its request as soon as a snapshot shows STATUS.ready low, so the request settles to 0
from the compute side's reset alone, and busy covers STATUS.ready low, so no start is taken while the compute
side is in reset or its scrub. A rst_n during a run now ends it as run 0, not run, and the interface says so.
On a build of 18b3b75 all four simulations (netlist and RTL, both orders) passed.

SDC read-back
~~~~~~~~~~~~~

::

  func   slow  vote_setup       1.1170    2.2171  +1100.1 ps over
  func   fast  vote_setup       4.6910    5.7906  +1099.6 ps over

The vote loop's own report read the layout mode, with its extra 1.1 ns of uncertainty, whereas the hand-off
SDC has none. The vote loop, memory path, clock tree and column reports now read the func mode, as sign-off
does (f078ae3), and the layout stages keep the layout mode. The loop's true slack in route_11 was +2.217 ns
at slow.

Power of a running test
~~~~~~~~~~~~~~~~~~~~~~~

``make test-power`` failed with "the bench prints no FIGURE mbist_window_start_ns", since the bench at
4c6f3cb did not yet mark the window. The bench marks it from a49eea1 on.

A later synthesis of the revised RTL gave u_hit_mem1 more multiplexer gates of its own, whose wider region
met spare cluster 82, and the spare stage stopped on it. The region now moves along its row by the fewest
sites that clear every cluster (18b3b75).
