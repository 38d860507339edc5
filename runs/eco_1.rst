ECO run 1: the ECO stage on the routed block
============================================

The flow gained an ECO stage between detailed routing and fill (``make eco``, flow/eco.tcl). It extracts the
routed block with the flow's rules, reads the result at both corners, and compares the worst slack with its
margins (0.1 ns of setup and 0.05 ns of hold, for the difference from sign-off's extraction at maximum and
minimum RC) and the slew, capacitance and fanout limits. On a miss it repairs on the extracted wires inside
an incremental global route, removes the wires of every net of a new, moved, resized or removed cell and of
every net that changed on a pin, routes again with the antenna rounds of the route stage, extracts again,
and stops with an error if anything is still missed. With no miss it passes the database on.

On the routed block of commit 81a3e25 the stage found nothing to mend::

  eco: setup slack 0.876 ns, hold slack 0.242 ns at slow
  eco: setup slack 2.772 ns, hold slack 0.095 ns at fast
  eco: nothing to mend
  eco: 0 router markers, 0 antenna violations, 0 wiring faults

The final DEF after the new stage equals the one that passed sign-off, line for line.

Bad inputs
----------

To see the stage work, it was run on the same routed database under copies of the constraints with larger
clock uncertainty, which the specification does not ask for. Slacks are by the stage's own extraction, in ns,
slow corner for setup and fast corner for hold.

==============================  ==================  ==================  ==========================================
Uncertainty (setup, hold)       Before              After               Result
==============================  ==================  ==================  ==========================================
1.05 ns, 0.12 ns                setup +0.076,       setup +0.151,       2 setup and 86 hold endpoints mended with
                                hold +0.025         hold +0.055         375 + 558 buffers and 12 resized cells;
                                                                        0 markers, 0 antenna violations, 8.5 s
1.0 ns, 0.25 ns                 setup +0.126,       setup +0.131,       stopped: ``eco: still missing hold at
                                hold -0.105         hold -0.035         fast``, no database written
==============================  ==================  ==================  ==========================================

In the first case the repair removed the wires of the 790 nets that it changed, and the stage removed those of
165 more. The router began with 267 markers and ended with none in four passes, and one antenna violation was
mended with a jumper. In the second case 7,663 endpoints missed hold, and the hold repair stopped at its buffer
limit after 8,371 buffers, so the stage failed as it should.

Findings
--------

The setup repair inserted 375 buffers for two endpoints that missed the margin by 24 ps, because it aims past
its margin on nets whose wires it estimates. An ECO of that size moves nothing here, since placement had room
(56.4% after it), but a larger one would call for a smaller target.

Not checked
-----------

The two databases of the bad inputs were not given to the sign-off command. Only the stage's own extraction
and the router's checks judged them.
