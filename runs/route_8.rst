Route run 8: release 1.2, the sign-off repeated
===============================================

route_8 repeated ``make signoff`` from an empty build folder on 6d8a58e, the commit after route_7 that holds
the record route_7 renewed, and compared the record. The design, flow and scripts are route_7's (runs/route_7.rst).
This record is written from the lines of the run that were kept with route_7's record, since the run's own
log was not kept.

Sign-off
--------

The run ended with::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lvs          11 of 11 items passed, 474 s
  PASS  drc          3 of 3 items passed, 1533 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

Every figure of its report equals route_7's but the simulator's run time. The released views and
runs/signoff.csv were left unchanged, the flow was built once, and make exit 0 with every own check passing.
Its final.def equals, line for line but the tool's header line, that of the trial build of c0e71eb, which
was itself built twice, so make rebuilds release 1.2's routed database exactly.

Release bars
------------

``make release`` on route_8's database::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  drc          3 of 3 items passed, 574 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults

The release ran the main DRC rules, and route_7 and route_8 ran all 862, with no marker. No pending row exists in
signoff/pending or tb/pending.

Not kept
--------

The report.json, the logs and the own checks' reports of route_8 are not in the repository. Its figures in
runs/README.rst are route_7's, which its report equalled.
