Placement run 2: the slope columns and the routing margin
=========================================================

Two reports were added and run on the layout of route_3, and then on a new run of the flow from the
floorplan to the final stage at commit 3720690 with an unchanged floorplan (place_2). ``make column-loop``
reports each link of the slope column chains and draws the placed columns (runs/columns.png).
``make congestion`` routes the clocked design once with no rounds against overflow, reads the usage of
each channel after the flow's own global route, and draws the first route (runs/congestion.png).
Floorplan changes were tried from the floorplan stage through global routing, each with the flow scripts
of commit c818601 in a build folder of its own, so that they compare with route_3 line for line. The
column regions were dropped. The taller readout regions went into the flow afterwards, in run place_3
(below).

Slope columns
-------------

The placer puts each bank in a compact group and the banks roughly in chain order around the vote head:
columns 1, 0, 2 and 3 in the west of the bank band, 5, 4 and 7 in and below the gap between the south
hit memories, 6 and 10 in the hit channel above it, 8 and 9 in the east and 11 in the south-east. The
chain registers of every column (slot_intercept, slot_step and the tokens) are drawn out of the bank
toward the head and lie there in chain order, so the centre of a column lies between its bank and the
head. In the picture each group
is in its own colour, and the black lines join the centres in chain order. Column 10's centre falls on
u_hit_mem3, because its bank sits beside column 6.

Every link is bound by logic. On the worst one at placement (column 8 to 9, place_2) the path has 36
stages, of which the ripple of the 35-bit subtract is most, and only 0.02 ns of its 6.98 ns arrival is
interconnect delay. The longest nets of a link are the tokens and slot_step bits that fan out across a
bank, not the wires between columns. Figures of route_3 at the slow corner, from the project's own
timing at placement (estimated parasitics) and on the final layout with the parasitics that the sign-off
command extracted in that run:

===============  ===========  ==========  ===========  ==============  ==============
Link             Centres      Worst path  Longest net  Setup, placed   Setup, routed
                 apart (um)   (um)        (um)         (ns)            (ns)
===============  ===========  ==========  ===========  ==============  ==============
head to 0        868          184         65           2.045           1.869
0 to 1           147          517         337          0.863           1.076
1 to 2           184          528         161          0.889           0.877
2 to 3           264          517         536          0.865           0.876
3 to 4           535          489         422          0.971           1.062
4 to 5           203          408         138          1.001           1.018
5 to 6           475          396         220          0.990           1.007
6 to 7           331          344         566          0.940           1.023
7 to 8           450          273         421          0.850           0.992
8 to 9           227          272         220          0.742           1.106
9 to 10          721          281         194          1.103           1.003
10 to 11         763          306         585          1.582           1.432
11 to pass       847          582         772          0.794           1.091
11 to segment    847          738         772          0.725           0.957
===============  ===========  ==========  ===========  ==============  ==============

The sign-off command's worst setup path of route_3 (+0.823 ns) is not on the chain. It runs from
``u_road_list1.read_data[17]`` to ``u_vote_head.point_valid``.

The columns were then held in chain order on a loop by regions made in the floorplan stage: the head and
pass_control above the south region, two columns on each side of them in the lower half of the band and
eight along its upper half, each region taking the column's registers and the gates that serve only them.
With regions that fill their places the columns spread out and every link lost slack. With regions sized
to the column's area at the placement density the loop was 30% shorter and the return to pass_control
gained 0.2 ns, but the chain links, the path to segment_out and the whole design lost slack:

==========================================  ===========  =============  ===============
Figure (slow corner)                        Placer free  Loop, filled   Loop, compact
==========================================  ===========  =============  ===============
loop from the head to pass_control (um)     6,013        4,167          4,241
worst link between columns, placed (ns)     0.742        0.290          0.602
column 11 to pass_control, placed (ns)      0.794        0.659          1.013
column 11 to segment_out, placed (ns)       0.725        -0.592         0.113
setup, placed (ns)                          +0.767       -0.834         +0.189
overflow of the first routes (tracks)       5,251        26,085         4,995
setup after global route and repair (ns)    +0.890       +0.838         +0.814
==========================================  ===========  =============  ===============

The regions made timing worse at both stages, so the placer stays free and the specification now says
what it does (Vote pipeline and Floorplan, item 5).

Routing margin
--------------

The router's first routes of route_3 overflow by 5,251 tracks, and the extra rounds leave 17 tracks over
the adjusted capacity on 12 gcell edges, all beside free tracks. The picture shows the usage of place_2 after the first
pass with no extra rounds (191 tracks over), as the worst of Metal2 to Metal5 in each 7.2 um gcell: yellow
70%, orange 80%, red 90% and dark red over 100%. Usage counts what the layer adjustment of 30% and the
straps take, so an empty gcell reads about 35 to 60%. Two places crowd:

- The readout channel, along its whole width. The 96 wires from the first readout stage to the second run
  straight between the two 100 um high regions, beside the local nets of the banks that the placer puts in
  the channel. In route_3, 254 nets cross the channel on Metal3 and Metal5 at x = 994 um, 152 of them the
  bus and its buffers, and most of the rest local nets of columns 3 to 5.
- The top of the south region and the gap between the road lists, where the nets of the fabric clock's
  registers, packed at 62%, leave the region for the vote head and the pins.

The hit channel and the gaps between the hit memories stay light. After the flow's global route (place_2)::

  congestion: readout_channel   4275 gcells, horizontal  79.3%, vertical  49.9% used, 1905 at 90% or more on a layer,   0 tracks over, narrowest cut   44 free tracks ( 8.6%) at x 893
  congestion: south_gap_below   1729 gcells, horizontal  56.6%, vertical  66.9% used,  283 at 90% or more on a layer,   8 tracks over, narrowest cut  578 free tracks (21.2%) at y 144

The narrowest cut counts the free tracks of the channel's own direction across it, at the point where
they are fewest, over the layer adjustment.

=================  ==========  ========  ============================  ====================
Channel            Horizontal  Vertical  Narrowest cut (free tracks)   Over, first pass
=================  ==========  ========  ============================  ====================
north gap          43.5%       41.8%     1,390 (48.8%)                 0
hit channel        54.5%       47.9%     225 (31.2%)                   0
south gap          49.7%       51.5%     1,270 (44.6%)                 0
readout channel    79.3%       49.9%     44 (8.6%)                     48
bank band          52.1%       48.7%     950 (37.9%)                   75
gap below          56.6%       66.9%     578 (21.2%)                   50
=================  ==========  ========  ============================  ====================

Every channel but the readout channel keeps a fifth or more of its tracks free, which is room for an
ECO's buffers and reroutes. The readout channel does not: an ECO wire that runs east to west along it has
about 44 free tracks in all where it is narrowest, although crossing it north to south is easy.

The readout stages were spread over taller regions (the pins stay where they were). The south region was
also made less dense (0.52 at 250 um), which made the route worse and was dropped:

====================================  =======  =======  =======  =======  =======  ============
Figure                                100 um   150 um   200 um   250 um   300 um   250, south
                                                                                   at 0.52
====================================  =======  =======  =======  =======  =======  ============
overflow of the first routes          5,251    3,206    3,020    2,419    3,164    3,200
over after the first pass             238      173      172      148      149      318
readout channel, horizontal usage     79.3%    73.2%    68.6%    64.3%    60.4%    64.5%
readout channel, narrowest cut        41       39       67       114      140      119
bank band, narrowest cut              941      911      898      874      730      767
setup, placed (ns)                    +0.767   +0.776   +0.823   +0.707   +0.829   +0.817
setup after global route (ns)         +0.890   +0.744   +0.862   +0.938   +0.842   +0.748
====================================  =======  =======  =======  =======  =======  ============

At 250 um the readout channel keeps 114 free tracks where it is narrowest, nearly three times as many,
the first routes overflow by half as much, and timing is unchanged within the spread of the runs. The
chain stage of commit 3720690 stopped at every height but 100 um::

  chains: chain 6 holds no flop to end on

With the taller regions chain 6 held only bank registers, coarse_scan registers and hit memory capture
flops, none of which the end rule accepts.

Final figures
-------------

========================================  ==================  ==================
Figure                                    route_3             place_2
========================================  ==================  ==================
setup, placed, slow and fast (ns)         +0.767, +2.784      +0.780, +2.807
overflow of the first routes (tracks)     5,251               3,955
setup after global route (ns)             +0.890, +2.746      +0.871, +2.828
setup, final, own extraction (ns)         +0.876, +2.772      +0.852, +2.831
hold, final, own extraction (ns)          +0.242, +0.095      +0.155, +0.083
router markers                            0                   0
standard-cell area (um2)                  767,497             768,300
========================================  ==================  ==================

place_2 differs from route_3 by the new scan chain order of commit 3720690. Its ECO stage, also new,
found nothing to mend. The floorplan check and
the vote loop report pass on its placed design (vote loop setup +1.754 ns at slow, +5.452 ns at fast).

Checks on bad inputs
--------------------

==============================================  ==================================================
Bad input                                       Failure
==============================================  ==================================================
route_3's parasitics on place_2's final layout  column_loop: the parasitics do not fit this layout
congestion read from the placed design          congestion: build/columns/flow/place.odb holds no
                                                global route
a picture line with a word for a number         could not convert string to float: 'ten'
a picture line with a fifth coordinate          cannot read 'box #000000 0 0 10 10 5'
==============================================  ==================================================

Not checked
-----------

The sign-off command was not run on place_2 or on any of the trials. Apart from route_3's worst path of
+0.823 ns, every slack here is from the project's own timing, and the routed column of the first table
reads the sign-off command's parasitics into it, so it is near the sign-off figures but not equal to them. The trials stopped at global routing. The
link slacks come from the project's own timing with estimated parasitics at placement. The congestion
picture shows the routes after the router's first pass, not its first routes before any rip-up, whose
usage the database does not keep. Only two layouts of regions were tried for the loop, and only the
readout height and the south region's density for the margin.
