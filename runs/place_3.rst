Placement run 3: taller readout regions
=======================================

place_2 found the readout channel the one channel without routing margin: after global routing only 44
horizontal tracks (8.6%) were free across it at its narrowest point, because the 96 bus wires between the
two readout stages run along it beside the local nets of the banks. Readout regions 250 um high in place of
100 um had given the channel 114 free tracks and halved the overflow of the first routes, with timing
unchanged, but the chain stage stopped on them (``chains: chain 6 holds no flop to end on``).

Two changes fix that. The chain stage now lets a chain without a flop to end on take the nearest one from
a chain that has two or more, and gives back one of its own clk flops of the same size, so lengths and
lockup latches stay as they were. The readout stages then sit in regions 250 um high at the west and east
edges (``readout_channel`` in the floorplan settings), with the rdo pins spread over the same height in bit
order. The run went from the floorplan to the final stage at commit 3720690 with both changes, and the
sign-off command's slack and electrical checks ran on its final layout.

The chain stage reported::

  chains: chain 6 takes gen_column\[8\].u_column.slot_valid$_DFF_PN0_ from chain 5, 353.7 um from its last flop
  chains: 917 917 917 917 917 917 917 916 flops, 4 lockup latches

and the congestion report after the flow's global route (runs/congestion_3.png shows the router's first pass)::

  congestion: readout_channel   4275 gcells, horizontal  64.3%, vertical  48.2% used,  333 at 90% or more on a layer,   0 tracks over, narrowest cut  105 free tracks (20.4%) at x 50

========================================  ==================  ==================
Figure                                    place_2             place_3
========================================  ==================  ==================
readout region height (um)                100                 250
overflow of the first routes (tracks)     3,955               2,787
readout channel, narrowest cut            44 (8.6%)           105 (20.4%)
readout channel, horizontal usage         79.3%               64.3%
setup, placed, slow and fast (ns)         +0.780, +2.807      +0.794, +2.785
setup after global route (ns)             +0.871, +2.828      +0.797, +2.698
setup, final, own extraction (ns)         +0.852, +2.831      +0.842, +2.732
hold, final, own extraction (ns)          +0.155, +0.083      +0.146, +0.062
setup, sign-off, func slow (ns)           not run             +0.839
hold, sign-off, func fast (ns)            not run             +0.035
hold, sign-off, shift fast (ns)           not run             +0.093
vote loop setup, placed (ns)              +1.754, +5.452      +1.835, +5.500
router markers                            0                   0
========================================  ==================  ==================

Every channel now keeps a fifth or more of its tracks free where it is narrowest. The floorplan check, the
vote loop report, the scan shift simulation at each hclk offset and the reset simulation in both orders
passed on this run, and the ECO stage found nothing to mend.

The worst hold path at the fast corner runs from ``u_coarse_scan.write_word[1]`` into ``A_DIN[1]`` of
u_road_list1, whose 0.35 ns hold time takes most of the clock tree's spread, as route_3's worst path did
(``write_word[10]``, +0.079 ns). Its slack moves by some tens of picoseconds between placements.

Not checked
-----------

Only the slack and electrical checks of the sign-off command ran on this layout. The whole sign-off of
this floorplan is route_4.
