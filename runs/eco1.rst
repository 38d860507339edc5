ECO 1: release 1.3 in the metal layers (route_9, route_10)
==========================================================

ECO 1 raises the least coarse bin exponent from 2 to 3 on release 1.2's routed block, through four of its spare cells, with no cell added, removed, moved or resized (specification, ECO 1). ``make signoff`` now builds and signs off release 1.2 in build/flow and then ECO 1 in build/eco1 from the same empty build folder.

route_9 ran ``make signoff ECO1_SIGNOFF_FLAGS=--record`` on 8864e6d. Release 1.2 gave SIGNOFF PASS with 31 checks passed and the record compared, and its own checks passed, with the same figures as route_7. ECO 1's sign-off failed power, ir and goals:

::

    ERROR ir           0 of 1 items passed, 51 s
            error run: power.workload is plusargs, or one of the bench's runs: test=workload,cases=cases, ...
    SIGNOFF FAIL gannet_sf_eco1 (not signed off): 28 passed; failed: power, ir, goals; not applicable: levels, faults, record

The patched copy's runs carry ``+cases=``, which the sign-off command takes into each run's name, so the configuration's workload name matched no run. 9409a03 names the run as the copy names it. On route_9's database, power and ir then passed alone (40.015 mW, 0.159% drop). Every own check of ECO 1 passed in route_9. 599e9b4 added the report of the new paths, and route_10 repeated the whole target from an empty build folder on it, with ECO 1's record renewed:

::

    SIGNOFF PASS gannet_sf: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS gannet_sf_eco1: 31 passed; not applicable: levels, faults, record

make ended with exit 0 and every own check of both configurations passing. The figures below are route_10's, which equal route_9's wherever both measured them. ``make release`` on route_10's databases then gave SIGNOFF PASS for gannet_sf (31 passed) and for gannet_sf_eco1 (32 passed, the new record compared), with nothing open.

The stage
---------

The rewire stage read release 1.2's final.odb and wrote its own database. It found k >= 2 as the OR3 of seed_word[19:17] and told its four loads apart by the registers that they reach:

::

    eco1: k >= 2 is _05925_, from _24419_
    eco1: bit 0 load leg _25862_ into _25863_/B1, road_ready net9292
    eco1: bad_k takes k >= 2 at _38212_/A2
    eco1: the count takes k >= 2 at _24420_/B
    eco1: high_zero     nor2  eco_spare_61_nor2 at (731.5, 689.9), 79.4 um from its pins
    eco1: high_any      inv   eco_spare_61_inv0 at (735.1, 689.9), 3.6 um from its pins
    eco1: k_at_least_3  mux2  eco_spare_50_mux2 at (873.6, 542.4), 100.1 um from its pins
    eco1: load_bit_0_n  aoi22 eco_spare_47_aoi22 at (722.9, 542.4), 120.3 um from its pins
    eco1: 4 spare cells used, 14 nets changed

The checker proved the rewired netlist equal to the patched RTL in about a minute, before any routing. ``make eco1-wrong-cut`` swaps the multiplexer's data inputs, so that k = 2 is flagged, and the checker found the difference at seg_data[61], the bad_k bit (NOT-EQUIVALENT, exit 1). The route stage removed the wires of the 14 nets and routed them again, with 0 router markers, 0 antenna violations and 0 wiring faults. The DEF of the trial build differed from release 1.2's in those 14 nets alone, and its components were equal. No repair was needed.

Sign-off
--------

The frozen check held base_layers, clock_tree, ports, pins, pin_order and outline to release 1.2's final DEF and passed. Its figures were cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 and nets_rerouted 14. The equiv and rtl checks compared the ECO's netlist with the patched synthesis and the patched RTL. The patched bench passed its twelve runs on the patched RTL and in gatesim on the patched synthesis and the routed ECO netlist, with 100% line and branch coverage and 27 of 30 and 19 of 20 mutants caught.

The mask report (``make mask-layers``) compared the two GDS files:

::

    mask_layers: 9 of 34 layers differ (Metal1.drawing, Metal2.drawing, Via1.drawing, Via2.drawing,
    Metal3.drawing, Via3.drawing, Metal4.drawing, Via4.drawing, Metal5.drawing), from 219 shapes and
    130 instance placements that only one of build/flow/final.gds and build/eco1/flow/final.gds holds

Metal1 and Via1 differ only through via cells at the spare cells' pins. TopVia1, TopMetal1 and every layer below Metal1 are unchanged.

The worst paths through the new nets, on the sign-off parasitics (``make eco1-paths``):

.. list-table::
   :header-rows: 1

   * - Net
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - eco1_high_zero
     - +2.113
     - +5.816
     - +1.530
     - +0.515
   * - eco1_high_any
     - +2.113
     - +5.816
     - +1.960
     - +0.654
   * - eco1_k_at_least_3
     - +2.113
     - +5.816
     - +1.217
     - +0.412
   * - eco1_load_bit_0_n
     - +3.565
     - +6.410
     - +1.162
     - +0.395

The setup paths end at bit 15 of the BAD_SEEDS counter, after the 16-bit increment, and at pass_exponent[0]. The hold paths end at bad_k and pass_exponent[0].

Before and after
----------------

Release 1.2 is route_7. ECO 1's figures are route_10's, ns at the slow corner with the fast one in parentheses.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7 (release 1.2)
     - route_10 (ECO 1)
   * - spare cells used
     - none
     - 4: nor2 and inv (cluster 61), mux2 (cluster 50), aoi22 (cluster 47)
   * - cells added, removed, moved, resized
     - -
     - 0, 0, 0, 0
   * - nets rerouted
     - -
     - 14
   * - layers changed
     - -
     - Metal1 to Metal5, Via1 to Via4
   * - wire length
     - 2,515,902 um
     - 2,516,794 um (+892 um)
   * - setup slack, func
     - +0.743 (+2.737)
     - +0.743 (+2.737)
   * - hold slack, func
     - +0.223 (+0.071)
     - +0.223 (+0.071)
   * - setup and hold slack, shift
     - +17.614 (+18.918), +0.334 (+0.102)
     - +17.614 (+18.918), +0.334 (+0.102)
   * - vote loop setup, hold
     - +1.151 (+5.407), +0.723 (+0.252)
     - +1.151 (+5.407), +0.723 (+0.252)
   * - clock gates of the function, setup and hold
     - +1.418 (+2.941), +0.708 (+0.236)
     - +1.418 (+2.941), +0.708 (+0.236)
   * - skew, sign-off and over all sinks
     - 0.295; 0.469 (0.227)
     - 0.295; 0.469 (0.227)
   * - clk insertion delay, mean
     - 1.743 (0.705)
     - 1.743 (0.705)
   * - power on the workload
     - 40.01 mW
     - 40.01 mW
   * - static IR drop
     - 0.159%
     - 0.159%
   * - reach of the spares left, worst kind
     - 179.9 um (diode)
     - 179.9 um (diode); aoi22 99th percentile 144.7 to 147.4 um, mux2 146.9 to 148.1 um, nor2 145.5 to 146.7 um, maxima unchanged

Every slack moved by less than 1 ps. The own checks of ECO 1 passed on its netlist and parasitics: scan shift through all eight chains at three hclk offsets, the four-state reset simulation in both orders on the netlist and on the patched RTL, the clock tree report (skew over all sinks and every one of the 813 gates of the function), the vote loop, utilization, the spare report with the four used spares listed and no two neighbouring clusters giving up one kind, the SDC read-back, the timing models against flat timing, and the abstract against the routed DEF.

Views
-----

The abstract and the pin order of ECO 1 equal release 1.2's, and its timing models differ by up to 2 ps in the hold constraints at seed_data[13], [15] and [19], whose flops' output nets were rerouted. That is over the rebuilt check's 0.5 ps, so ECO 1's models are released in views/eco1 and its configuration compares them there.

Not checked
-----------

The power by group, the tie count and the static drop fed at a modelled TopMetal2 grid were not run for ECO 1, since its four cells and 14 nets change neither. The placed-netlist checks of CI (floorplan targets, early sign-off) are release 1.2's, since ECO 1 has no placement stage.
