Runs
====

One line for each run that reached a new stage or decided something. WNS, TNS and hold are in ns at the slow corner (fast in parentheses) with 5% OCV and 250 ps setup uncertainty. Area is the standard-cell area without the 795,134 um2 of macros. Each run's record is the .rst file of its name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Area (um2)
   * - place_1
     - 4640259
     - placement, ideal clocks, 12 columns
     - +0.750 (+2.886)
     - 0
     - -0.308 (-0.129), before hold repair
     - 0.099 (placement density overflow)
     - not routed
     - 741,717
   * - route_1
     - 6fc0c68
     - GDS and the whole sign-off (SIGNOFF FAIL: rtl, record)
     - +0.823 (+2.810)
     - 0
     - +0.282 (+0.079)
     - 0 (12 tracks over the adjusted capacity, all with free tracks)
     - 0
     - 767,497
   * - route_2
     - b7e2ce2
     - GDS, views and the whole sign-off (SIGNOFF PASS)
     - +0.823 (+2.810)
     - 0
     - +0.282 (+0.079)
     - 0 (12 tracks over the adjusted capacity, all with free tracks)
     - 0
     - 767,497
   * - eco_1
     - 9ee8620
     - ECO stage on the routed block of route_2, and on two bad inputs
     - +0.876 (+2.772), own extraction
     - 0
     - +0.242 (+0.095), own extraction
     - 0
     - 0
     - 767,497
   * - route_3
     - 5c429cf
     - the whole sign-off with the extra DRC rules (SIGNOFF PASS)
     - +0.823 (+2.810)
     - 0
     - +0.282 (+0.079)
     - 0 (12 tracks over the adjusted capacity, all with free tracks)
     - 0 (862 rules)
     - 767,497
   * - eco_2
     - 4b9c922
     - ECO stage with a cell budget on the routed block of route_3, and on two bad inputs
     - +0.876 (+2.772), own extraction
     - 0
     - +0.242 (+0.095), own extraction
     - 0
     - 0
     - 767,497
   * - place_2
     - 3720690
     - final stage with own extraction, new chain order; column regions and readout heights tried to global route
     - +0.852 (+2.831), own extraction
     - 0
     - +0.155 (+0.083), own extraction
     - 0 (first routes 3,955 tracks over)
     - 0 router markers, no sign-off DRC
     - 768,300
   * - place_3
     - b4c8315
     - final stage with readout regions 250 um high; sign-off slack and electrical checks
     - +0.839 (+2.775)
     - 0
     - +0.221 (+0.035)
     - 0 (first routes 2,787 tracks over)
     - 0 router markers, no sign-off DRC
     - 773,481
   * - views_1
     - 57dcc78
     - timing models from sign-off's extraction against flat timing, abstract read back, on route_3
     - +0.823 (+2.854), models
     - 0
     - +0.268 (+0.079), models
     - not routed again
     - not run
     - 767,497
   * - views_sdc
     - 57dcc78
     - standalone SDC per mode read back on route_3's sign-off parasitics
     - +0.823 (+2.810)
     - 0
     - +0.282 (+0.079)
     - not routed again
     - not run
     - 767,497
   * - route_4
     - a025d35
     - release 1.0: GDS, views and the whole sign-off (SIGNOFF PASS), release bars
     - +0.839 (+2.775)
     - 0
     - +0.221 (+0.035)
     - 0 (first routes 2,787 tracks over)
     - 0 (862 rules)
     - 773,481
   * - power_4
     - a025d35
     - route_4's power split by group of cells, and its tie cells counted (no new layout)
     - +0.839 (+2.775)
     - 0
     - +0.221 (+0.035)
     - not routed again
     - not run
     - 773,481
   * - gates_1
     - ahead of 87a7453
     - trial: a clock gate on each bin on the root clock, to the final database and sign-off's power step (46.94 mW)
     - +0.892 (+2.843), own extraction
     - 0
     - +0.206 (+0.059), own extraction
     - not recorded
     - not run
     - not recorded
   * - gates_2
     - ahead of 87a7453
     - trial: the bin gates below the column gate (43.99 mW)
     - +0.749 (+2.735), own extraction
     - 0
     - +0.231 (+0.093), own extraction
     - not recorded
     - not run
     - not recorded
   * - gates_3
     - 87a7453
     - trial: gates_2 and gates on the other load-once words (38.63 mW)
     - +0.838 (+2.720), own extraction
     - 0
     - +0.093 (+0.081), own extraction
     - not recorded
     - not run
     - not recorded
   * - gates_4
     - ahead of 87a7453
     - trial: gates_2 with gates inferred by synthesis (43.43 mW), not adopted
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
   * - route_5
     - 7663a0d
     - the whole sign-off of the clock-gated block (SIGNOFF FAIL: electrical, two capacitance limits)
     - +0.825 (+2.710)
     - 0
     - +0.233 (+0.065)
     - 0 (first routes 2,728 tracks over)
     - 0 (862 rules)
     - 732,825
   * - route_6
     - 6eca17e
     - release 1.1: GDS, views and the whole sign-off (SIGNOFF PASS), release bars
     - +0.823 (+2.710)
     - 0
     - +0.233 (+0.065)
     - 0 (first routes 2,728 tracks over)
     - 0 (862 rules)
     - 732,912
   * - route_7
     - e2733f7
     - release 1.2 with spare cells: GDS, views and the whole sign-off with the record renewed (SIGNOFF PASS)
     - +0.743 (+2.737)
     - 0
     - +0.223 (+0.071)
     - 0 (first routes 2,686 tracks over)
     - 0 (862 rules)
     - 750,748 (15,192 of spares)
   * - route_8
     - 6d8a58e
     - release 1.2: the whole sign-off repeated with the record compared (SIGNOFF PASS), release bars
     - +0.743 (+2.737)
     - 0
     - +0.223 (+0.071)
     - 0 (first routes 2,686 tracks over)
     - 0 (862 rules)
     - 750,748 (15,192 of spares)
   * - route_9
     - 8864e6d
     - release 1.2 (SIGNOFF PASS) and ECO 1 from one empty build; ECO 1 failed power, ir and goals on its workload's name (runs/eco1.rst)
     - +0.743 (+2.737)
     - 0
     - +0.223 (+0.071)
     - 0 (14 nets rerouted by ECO 1)
     - 0 (862 rules)
     - 750,748 (15,192 of spares)
   * - route_10
     - 599e9b4
     - release 1.2 and ECO 1 (release 1.3) from one empty build, ECO 1's record renewed (runs/eco1.rst)
     - +0.743 (+2.737)
     - 0
     - +0.223 (+0.071)
     - 0 (14 nets rerouted by ECO 1)
     - 0 (862 rules)
     - 750,748 (15,192 of spares)
   * - route_11
     - 4c6f3cb
     - release 2.0, the memory self-test: the whole sign-off (SIGNOFF FAIL: rebuilt, views not yet renewed); own reset simulation, SDC read-back and test power failed (runs/route_11.rst)
     - +0.723 (+2.659)
     - 0
     - +0.257 (+0.032)
     - 0 (first routes 2,856 tracks over)
     - 0 (862 rules)
     - 779,954 (15,192 of spares)
   * - route_12
     - 4771866
     - release 2.0: the whole sign-off with the record renewed (SIGNOFF PASS), every own check passing (runs/route_12.rst)
     - +0.747 (+2.906)
     - 0
     - +0.291 (+0.077)
     - 0 (first routes 3,673 tracks over)
     - 0 (862 rules)
     - 778,385 (15,192 of spares)
   * - fill_1
     - 69afb15
     - metal fill on route_12's repaired block: extraction with and without fill, density, rule sets and the space kept from clock and vote loop nets, timing and power with grounded fill; DRC on the first rule set passed (runs/fill_1.rst)
     - +0.523 (+2.897) with grounded fill
     - 0
     - +0.291 (+0.077), the worse of with and without fill
     - route_12's
     - 0 (862 rules, first rule set)
     - 778,385 (route_12's)
   * - route_13
     - 3ae9ee7
     - release 2.1, metal fill: the whole sign-off with the record renewed (SIGNOFF PASS), every own check passing, fill-aware timing by the grounded-fill stand-in (runs/route_13.rst)
     - +0.794 (+2.744) with grounded fill; +0.874 (+2.759) without
     - 0
     - +0.288 (+0.073), the worse of with and without fill
     - 0 (first routes 4,086 tracks over)
     - 0 (862 rules, 429,192 fill shapes)
     - 792,466 (15,192 of spares)
   * - route_14
     - 92eb8ad
     - release 2.2, the scan test hand-off: capture mode, test protocol, test-mode models, repeatable hand-off files, supply currents; the whole sign-off with the record renewed (SIGNOFF PASS), every own check passing, the final DEF route_13's byte for byte (runs/route_14.rst)
     - +0.794 (+2.744) with grounded fill; +0.874 (+2.759) without; capture +17.668 (+18.866)
     - 0
     - +0.288 (+0.073), the worse of with and without fill, in func and capture
     - route_13's layout
     - 0 (862 rules, 429,192 fill shapes)
     - 792,466 (15,192 of spares)
   * - route_15
     - e1e2678
     - release 2.3, ECO 2: fifteen spares in Metal1 to Metal3 of release 2.2's filled block (a commit of ds = 0 refused, STATUS.ready low during a self-test), the protocol corrected in form, a capture simulation; release 2.2 rebuilt and signed off, the change signed off with its frozen check (SIGNOFF PASS, 30 and 31 passed), masks Metal1, Via1, Metal2, Via2, Metal3 (runs/route_15.rst)
     - +0.795 (+2.741) with grounded fill; +0.874 (+2.757) without; capture +17.667 (+18.866)
     - 0
     - +0.288 (+0.073), the worse of with and without fill
     - route_14's cells, 40 nets rerouted
     - 0 (862 rules, with the fill)
     - 792,466 (15,192 of spares)
   * - route_16
     - 045a6c8
     - release 3.0, the all-layer revision: release 2.3's rules in the RTL, the spare clusters whole with stub-and-trunk ties (tie check passing, failing on trial 1), +0.10 ns hold at every SRAM input at fast (failing on trial 1), the clock split; ``make signoff`` once from an empty folder (SIGNOFF PASS, 30 passed) and ``make release`` on it (runs/route_16.rst)
     - +0.338 (+2.584) with grounded fill; +0.419 (+2.607) without; capture +17.604 (+18.880)
     - 0
     - +0.285 (+0.096), the worse of with and without fill
     - 12 tracks over the adjusted capacity on 8 gcell edges, none short of tracks
     - 0 (with the fill)
     - 796,605 (15,192 of spares)
   * - route_17
     - 5edcb36
     - release 3.1: 78 clock gates on the configuration and status words chosen from route_16's register power table, proved against release 3.0's units (failing on six faulty copies), chains kept on one clock, a buffer beside gates with far leaves, no downsizing in hold repair; ``make signoff`` once from an empty folder (SIGNOFF PASS, 30 passed) and ``make release`` on it; power 36.899 mW with grounded fill (runs/route_17.rst)
     - +0.600 (+2.790) with grounded fill; +0.694 (+2.804) without; capture +17.952 (+19.009)
     - 0
     - +0.235 (+0.088), the worse of with and without fill
     - 55 tracks over the adjusted capacity on 48 gcell edges, none short of tracks
     - 0 (with the fill)
     - 783,574 (15,192 of spares)
   * - route_18
     - a499c44
     - release 3.2: the vote loop's 517 fan-out nets as buffer trees at most two buffers deep, checked after every stage; test multiplexer regions of two rows; free sites before the SRAM inputs reported after every stage; delay cells in hold repair; a table of the cells that the layout adds; ``make signoff`` once from an empty folder (SIGNOFF PASS, 30 passed) and ``make release`` on it; vote loop +2.249 ns and power 37.697 mW with grounded fill (runs/route_18.rst)
     - +0.767 (+2.743) with grounded fill; +0.821 (+2.753) without; capture +17.714 (+18.956)
     - 0
     - +0.280 (+0.088), the worse of with and without fill
     - 23 tracks over the adjusted capacity on 20 gcell edges, none short of tracks
     - 0 (with the fill)
     - 789,941 (15,192 of spares)
   * - route_19
     - c87c808
     - release 3.3: the fabric side shows a compute reset while rst_n is low (status_cdc's status copy cleared through a synchronized reset state); setup repair margin 0.4 ns after the tree and the first global route; DOUT capture flops aligned by their data pin; ``make signoff`` once from an empty folder (SIGNOFF PASS, 30 passed) and ``make release`` on it; vote loop +2.227 ns and power 36.987 mW with grounded fill (runs/route_19.rst)
     - +0.767 (+2.947) with grounded fill; +0.927 (+2.958) without; capture +18.162 (+19.057)
     - 0
     - +0.272 (+0.092), the worse of with and without fill
     - 51 tracks over the adjusted capacity on 48 gcell edges, none short of tracks
     - 0 (with the fill)
     - 792,252 (15,192 of spares)
