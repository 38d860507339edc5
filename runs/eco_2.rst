ECO run 2: a cell budget for the ECO stage
==========================================

In eco_1 the ECO stage mended two setup endpoints that were 24 and 20 ps under its 0.1 ns margin
(``gen_column[2].u_column.slot_intercept[34]`` and the same register of column 3) with 375 buffers, and
86 hold endpoints up to 25 ps under its 0.05 ns margin with 558 more. Rerun here on the routed block of
route_3, the setup repair gained 7 ps by sizing and then buffered nets all over the block: the slope and
intercept registers of other columns, the read data of the hit memories and road lists, and the slope
registers of the vote head. A comparison of the DEFs before and after found 83 cells with a new master, where
the repair reported 12. The hold repair also padded ends that met the margin. In all, 1,859 nets were routed
again for 88 endpoints.

The stage now repairs only the failing paths. For each repair it takes the ten worst paths into every
endpoint under the margin, at either corner, and marks every other cell dont_touch until the repair ends. The
setup repair first sizes (``-sequence sizeup``) and buffers (``-sequence buffer``) only if the worst slack is
still under the margin. The hold repair pads only the ends that miss the margin, which takes an option of
the layout tool's own, kept with the other tool hooks. A fence of cells alone does not do this, because hold buffers go in before
the load pins. The budget of 200 added or changed cells (about half a percent of the block's 41,855 cells)
is given to the hold repair as its buffer limit (``-max_buffer_percent``) and is checked again after
detailed placement over new, resized, moved and removed cells. Past it the stage stops with an error and
writes no database. The settings are ``eco_endpoint_paths`` and ``eco_cell_budget``.

Both bad inputs were rerun with copies of the constraints that differ only in the clock uncertainty
(``SDC_FILE=... make eco`` on a copy of the route_3 flow folder). Slacks are from the stage's own
extraction, in ns, setup at the slow corner and hold at the fast one. The uncertainty is given as setup,
then hold, and the nets are those routed again, new ones included.

================  ======  ===============  ===============  ===================  ========  ======================
Uncertainty       Run     Before           After            Cells                Nets      Result
================  ======  ===============  ===============  ===================  ========  ======================
1.05 ns, 0.12 ns  eco_1   setup +0.076,    setup +0.151,    933 added,           1,859     passed, 267 router
                          hold +0.025      hold +0.055      83 resized                     markers at the start,
                                                                                           one antenna jumper
1.05 ns, 0.12 ns  eco_2   setup +0.076,    setup +0.118,    96 added (11 setup,  213       passed, 34 router
                          hold +0.025      hold +0.051      85 hold),                      markers at the start,
                                                            6 resized                      no antenna violation
1.0 ns, 0.25 ns   eco_1   setup +0.126,    setup +0.131,    8,371 added          not       stopped, still missing
                          hold -0.105      hold -0.035                           counted   hold at fast
1.0 ns, 0.25 ns   eco_2   setup +0.126,    none             200 buffers at the   none      stopped at the budget,
                          hold -0.105                       stop                           no database
================  ======  ===============  ===============  ===================  ========  ======================

The first case now reads::

  eco: 2 setup endpoints under 0.1 ns at slow
  eco: 86 hold endpoints under 0.05 ns at fast
  eco: 96 cells added, 6 resized, 0 moved, 0 removed, 213 nets to route again
  eco: setup slack 0.118 ns, hold slack 0.241 ns at slow
  eco: setup slack 1.972 ns, hold slack 0.051 ns at fast
  eco: 0 router markers, 0 antenna violations, 0 wiring faults

The six resized cells are a21o and inverter cells of the two carry chains into ``slot_intercept[34]``, and
the eleven setup buffers split the loads of nets on those paths. Of the nets that already existed, 144
have different wiring in the DEF, 27 more than the stage unrouted, since the router also moves neighbours
(1,129 in eco_1). The second case stops with::

  eco: 7663 hold endpoints under 0.05 ns at fast
  eco: hold repair needs more than the budget of 200 cells

The check after placement was seen to fail on the first case with the budget lowered to 100 in a copy of the
script (``eco: 102 cells added or changed, over the budget of 100``). With the specified constraints the stage
still finds nothing to mend on route_3, and its DEF and the final DEF equal those of route_3 line for line.

Findings
--------

Sizing alone gains only 5 to 7 ps on the carry chains, so the first case needs buffers. Hold ends 1 ps above
its margin, because the repair aims at the margin and no further. The buffer limit of the hold repair is set
from the whole budget, so the cells of the setup repair count only in the check after placement. A miss on an
eleventh path into an endpoint, or one that sizing causes through a side input off the fenced paths, cannot
be repaired there and ends as ``still missing`` after the new route. The budget of 200 cells is a judgement
of how much change a routed block should take, not a measured limit.

Not checked
-----------

The database of the first case was not given to the sign-off command, and its netlist was not checked for
equivalence. Only the stage's own extraction and the router's checks judged it. The option trials that led
to this scheme ran on the same database in sessions whose changes were taken back, and were not routed.
