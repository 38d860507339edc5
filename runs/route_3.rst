Route run 3: the whole sign-off with the kit's extra DRC rules
==============================================================

The whole sign-off had left the kit's extra DRC rules out for time. A run of the drc check alone with them
on the GDS of route_2 took 21 minutes, ran 862 rules and found no marker, so the configuration now runs them,
and ``make signoff`` rebuilt the block from an empty build folder on commit 5c429cf. The layout is that of
route_1 and route_2, line for line in the final DEF.

The run ended with::

  PASS  rtl          7 of 7 items passed, 327 s
  PASS  lvs          11 of 11 items passed, 455 s
  PASS  drc          3 of 3 items passed, 1377 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS gannet_sf: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals that of route_2 (setup +0.823 ns and hold +0.079 ns at the worst corners, 48.2 mW,
0.31% drop, 0 DRC markers). The ECO stage found nothing to mend, and the own checks passed. The DRC check now
takes 23 of the run's 24 minutes.

========================  ==================  ==================
Figure                    route_2             route_3
========================  ==================  ==================
DRC rules run             590                 862
DRC markers               0                   0
sign-off time             about 9 minutes     about 24 minutes
========================  ==================  ==================

Not checked
-----------

The density rules were not run, and the block has no metal fill. The SRAMs are black boxes to DRC and LVS.
