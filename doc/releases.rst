Gannet-SF releases
==================

Every release of Gannet-SF is rebuilt from its own commit. The commit is checked out and ``make signoff`` is run from an empty build folder, which builds the release's databases, signs them off and runs the project's own checks at that commit. ``make release`` then runs the release bars on the same build. Each figure below names the run that measured it, and the run records are in runs/. What each release changes for the chip is given in the integration notes.

Release 3.3
-----------

Commit c87c808, run route_19 (runs/route_19.rst).

Release 3.3 lets the fabric side show a compute reset while rst_n is still low, and is placed and routed anew. The ports, pins and pin order, the outline, the clocks, the three modes, the clock gates and the locked limits are release 3.2's; the locked testbench's reset_compute run holds the new case.

- status_cdc takes holdoff_done, low from rst_n until 16 clk cycles after its release, into hclk through a two-flop synchronizer. While its output is low the status copy takes the compute side's reset values, so STATUS.ready reads 0, busy 1, a self-test start gets ERROR and a pending start is dropped, when and as long as the interface document gives in section Resets; a rst_n that passes while hclk is stopped may not be shown. ``make reset-view`` checks every field and the latency on status_cdc alone.
- The flow repairs setup after the tree and after the first global route to a margin of 0.4 ns, which covers the metal fill's cost on long paths of small cells; each DOUT capture flop's data pin stands at the x of its DOUT pin; and the vote loop's tree builder keeps a port's buffer on a fan-out net.

``make signoff`` ran once from an empty build folder in one clean checkout, and ``make release`` on the same folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_19
   * - sign-off in func, shift and capture at both corners
     - SIGNOFF PASS with 30 passed (make exit 0), and SIGNOFF PASS with 31 passed in the release bars (make exit 0)
   * - power, without and with grounded fill
     - 36.497 and 36.987 mW
   * - setup at slow and fast, with grounded fill
     - +0.767 ns and +2.947 ns
   * - hold at slow and fast, the worse of with and without fill
     - +0.272 ns and +0.092 ns
   * - SRAM inputs' hold at fast, with grounded fill
     - +0.153 ns from the function, +0.203 ns from the self-test
   * - vote loop at slow, setup and hold, with grounded fill
     - +2.227 ns and +0.647 ns
   * - mean clk and hclk insertion delay at slow, without grounded fill
     - 1.715 and 1.183 ns
   * - placed cells, spares apart
     - 37,724 (38,833 with the 1,109 spare cells and ties)

Release 3.2
-----------

Commit a499c44, run route_18 (runs/route_18.rst).

Release 3.2 takes margin and room back in the layout alone. The RTL, netlist, ports, pins and pin order, the outline, the clocks, the three modes, the clock gates, the ties, the function and the locked limits and testbench are release 3.1's.

- The vote loop's fan-out nets (the count bits, the bin index and its decodes, 517 nets) are kept from the placer's repair and get buffer trees from their loads' places, at most two buffers deep, which a check after every layout stage holds. A scan input on such a net is split off for hold repair, and the bin index registers stand among their loads.
- The test multiplexer regions take two rows, the free sites before each SRAM's inputs are reported after every stage (at least 10% from the ECO stage on), and a stage fails where repair found no room or a cell stays unplaced or unlegalized.
- Hold repair may use delay cells, which cut its cells from 644 to 269.
- ``make buffer-table`` gives every cell that the layout adds by class, stage and step, with its power.

``make signoff`` ran once from an empty build folder in one clean checkout, and ``make release`` on the same folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_18
   * - sign-off in func, shift and capture at both corners
     - SIGNOFF PASS with 30 passed (make exit 0), and SIGNOFF PASS with 31 passed in the release bars (make exit 0)
   * - power, without and with grounded fill
     - 37.216 and 37.697 mW
   * - setup at slow and fast, with grounded fill
     - +0.767 ns and +2.743 ns
   * - hold at slow and fast, the worse of with and without fill
     - +0.280 ns and +0.088 ns
   * - SRAM inputs' hold at fast, with grounded fill
     - +0.165 ns from the function, +0.183 ns from the self-test
   * - vote loop at slow, setup and hold, with grounded fill
     - +2.249 ns and +0.651 ns
   * - mean clk insertion delay at slow, without and with grounded fill
     - 1.717 and 1.773 ns
   * - placed cells, spares apart
     - 37,412 (38,521 with the 1,109 spare cells and ties)

Release 3.1
-----------

Commit 5edcb36, run route_17 (runs/route_17.rst).

Release 3.1 takes back the power that the spare cells, the memory self-test, the fill and the rebuilt trees added since release 1.1, and is placed and routed anew. The ports, pins and pin order, the outline, the clocks, the three modes, the function and the locked limits and testbench are release 3.0's.

- 78 clock gates replace the hold muxes of the slave's staging words and generation count, the holding set and the copy in force of the configuration crossing with the self-test's run number, and the counters, snapshot and status copy of the status crossing. They were chosen from a table of route_16's register power by word (``make register-power``). The RTL freeze was reopened for these gates alone.
- ``make gate-proof`` proves each gated unit equal to its release 3.0 text at every register, and ``make gate-proof-bad`` sees each proof fail on a gate that misses a load case or opens a cycle late. The gate enable report times each new gate's enable at both corners.
- The chain stage keeps a flop beside its one data follower only on the same clock, the tree stage gives a gate whose first tree cells lie apart a buffer beside it, and hold repair at the tree and global route stages sizes no cell down, which had cost route_16 its worst setup path (run record, path trace).

``make signoff`` ran once from an empty build folder in one clean checkout, and ``make release`` on the same folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_17
   * - sign-off in func, shift and capture at both corners
     - SIGNOFF PASS with 30 passed (make exit 0), and SIGNOFF PASS with 31 passed in the release bars (make exit 0)
   * - power, without and with grounded fill
     - 36.412 and 36.899 mW
   * - setup at slow and fast, with grounded fill
     - +0.600 ns and +2.790 ns
   * - hold at slow and fast, the worse of with and without fill
     - +0.235 ns and +0.088 ns
   * - SRAM inputs' hold at fast, with grounded fill
     - +0.165 ns from the function, +0.209 ns from the self-test
   * - vote loop at slow, setup and hold, with grounded fill
     - +1.926 ns and +0.630 ns
   * - mean clk insertion delay at slow, without and with grounded fill
     - 1.730 and 1.783 ns
   * - placed cells, spares apart
     - 37,685 (38,794 with the 1,109 spare cells and ties)

Release 3.0
-----------

Commit 045a6c8, run route_16 (runs/route_16.rst).

Release 3.0 belongs to a revision of the chip that remakes every mask, so the block is placed and routed anew. The ports, pins and pin order, the outline, the clocks, the three modes and the locked limits are release 2.3's.

- Release 2.3's two rules are held in the RTL of the AHB-Lite slave, the reference model, the case generator and the cases. A commit is refused with the ERROR response when the staging ds is 0, and STATUS.ready reads 0 while TEST_STATUS.busy reads 1. The RTL freeze was reopened for these two rules alone. The testbench is release 2.3's, held fixed.
- ECO 2's patch, its sign-off configuration and limits, its make rules and its views have left the head.
- The 83 spare clusters are placed again, whole, and their ties run as Metal3 trunks over the rails with a Metal2 stub from each tied pin, so that a later change in the metal layers frees an input by cutting one stub (specification, Spare cells).
- Every SRAM input keeps at least +0.10 ns of hold slack at the fast corner beyond the 50 ps uncertainty, with and without the fill.
- The clock trees are built as in release 2.3; the run record splits them by role and the clock power by part.
- The ECO stage gives a long net from an input's port buffer a buffer at its middle, and the capture simulation rounds SDF delays to its precision.

``make signoff`` ran once from an empty build folder in one clean checkout, and ``make release`` on the same folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_16
   * - sign-off in func, shift and capture at both corners
     - SIGNOFF PASS with 30 passed (make exit 0), and SIGNOFF PASS with 31 passed in the release bars (make exit 0)
   * - setup at slow and fast, with grounded fill
     - +0.338 ns and +2.584 ns
   * - hold at slow and fast, the worse of with and without fill
     - +0.285 ns and +0.096 ns
   * - SRAM inputs' hold at fast, with grounded fill
     - +0.166 ns from the function, +0.218 ns from the self-test
   * - power, without and with grounded fill
     - 41.447 and 41.942 mW
   * - mean clk insertion delay at slow, without and with grounded fill
     - 1.858 and 1.924 ns
   * - spare ties
     - 1,532 tied pins, each with a stub of its own, no tie wire over a spare input
   * - placed cells, spares apart
     - 39,541 (40,650 with the 1,109 spare cells and ties)

Release 2.3
-----------

Commit e1e2678, run route_15 (runs/route_15.rst).

Release 2.3 is release 2.2's routed and filled block with two rules of the AHB-Lite slave changed through fifteen of its spare cells, in clusters 20, 26 and 47 (specification, ECO 2). A commit with ds = 0 is refused with ERROR, and STATUS.ready reads 0 while TEST_STATUS.busy reads 1. The change was made in Metal1 to Metal3 with Via1 and Via2 alone, so the masks that differ from release 2.2 are Metal1, Via1, Metal2, Via2 and Metal3. The test protocol was corrected in form (chain 0's lockup latches in annotations, the Timing block named), and a capture simulation was added.

At e1e2678 ``make signoff`` builds and signs off release 2.2 from an empty folder, then builds the change from that database in folders of its own and signs it off with the configuration gannet_sf_eco2. ``make release`` runs the release bars on both configurations.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_15
   * - sign-off of gannet_sf and gannet_sf_eco2, func, shift and capture at both corners
     - SIGNOFF PASS with 30 and 31 passed, and 31 and 32 in the release bars
   * - frozen check of the change
     - no cell added, removed, moved or resized, 40 nets routed again, every layer from Via3 up unchanged
   * - setup at slow and hold at fast, with the fill counted
     - +0.795 ns and +0.073 ns, every sign-off slack within 5 ps of route_14's
   * - the changed nets' worst paths, slow and fast
     - setup +7.414 and +11.973 ns, hold +0.862 and +0.289 ns
   * - power on the workload at typical
     - 40.906 mW, 41.400 mW with the fill as grounded metal
   * - reach of the spares left, for every kind
     - at most 195.5 um (MUX2)
   * - hand-off files of the change
     - eighteen files equal in three builds from empty folders

Open in release 2.3:

- The plan of release 2.3 asked that a tie net which loses pins keep its other wires and lose only its stub. Held in place, the tie wiring of clusters 20, 26 and 47 runs over the inputs that the change frees, and three attempts left 14, 10 and 14 router markers there. The nine tie nets that lose pins were therefore routed anew within their clusters, in Metal1 to Metal3. Release 3.0 lays the ties so that a stub alone is cut.
- route_15 ran the two parts of ``make signoff`` in two clones, the change from route_14's saved database, whose DEF and GDS bytes the rebuild matched, and not as one invocation in one folder.
- The change's SDCs differ from release 2.2's in the register that clk's port delays count from (gen_column[7] bin_count[194] in place of bin_count[220]), because the new wires move the mean clk arrival by 1.8 ps at slow. Every delay value is unchanged.

Release 2.2
-----------

Commit 92eb8ad, run route_14 (runs/route_14.rst).

Release 2.2 adds the scan test hand-off to release 2.1's layout: the STIL test protocol with its list of memory captures, a capture mode in the constraints and the sign-off, timing models of shift and capture, supply currents by corner, and a release record of every hand-off file. The RTL, the netlist and every mask are release 2.1's, and the routed DEF is route_13's byte for byte. route_15 rebuilt it with the same DEF and GDS bytes, and renewed its released protocol with release 2.3's correction in form, the chains unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_14
   * - capture setup, slow and fast, with the fill counted
     - +17.668 ns and +18.866 ns
   * - scan_en into every shift enable and gate test enable
     - setup at least +22.049 ns, hold at least +0.322 ns
   * - test protocol, 8 chains of 7,679 flops with 4 lockup latches
     - least margins 2.293 ns (force), 3.293 ns (strobe) and 3.710 ns (lockup latch)
   * - supply current per rail at fast, typical and slow, fill as grounded metal
     - 38.29, 34.50 and 31.78 mA (50.54, 41.40 and 34.32 mW)
   * - repeatable hand-off
     - eighteen files equal in three builds and to views/gannet_sf.sha256

Release 2.1
-----------

Commit 3ae9ee7, run route_13 (runs/route_13.rst).

Release 2.1 adds metal fill on Metal1 to Metal5 and TopMetal1 with no-fill marking over the outline, builds the clock trees from named cells, splits the road lists' test multiplexers between the two macros and bounds data-net transitions at 1.0 ns. It is a new revision of every mask.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_13
   * - setup, slow and fast
     - +0.794 and +2.744 ns with the fill counted, +0.874 and +2.759 ns without
   * - hold, slow and fast
     - +0.288 and +0.073 ns, the worse of with and without fill
   * - clock-pin slew at typical
     - 78.5 ps with the fill counted, against 127.3 ps in release 2.0
   * - power on the workload at typical
     - 41.40 mW with the fill as grounded metal, 40.90 mW without
   * - placed cells
     - 40,186, of which 4,177 are clock tree cells
   * - fill and density
     - 429,192 fill shapes, lowest window 28.8% (Metal4), DRC 0 over 862 rules

Release 2.0
-----------

Commit 4771866, run route_12 (runs/route_12.rst).

Release 2.0 adds the memory self-test, started and read over AHB, and holds ECO 1's rule in the RTL. It is a new revision of every mask.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_12
   * - setup and hold, slow and fast
     - +0.747 and +2.906 ns, +0.291 and +0.077 ns
   * - placed cells
     - 38,087, of which 1,824 belong to the self-test
   * - power on the workload, and of a running test, at typical
     - 41.28 mW and 97.21 mW
   * - self-test time
     - 16,906 clk cycles (bench run mem_test)

Release 1.3
-----------

Commit 599e9b4, run route_10 (runs/eco1.rst).

Release 1.3 is release 1.2 with the least coarse bin exponent raised from 2 to 3, made through four spare cells (a NOR2 and an inverter of cluster 61, a MUX2 of cluster 50 and an AOI22 of cluster 47) with no cell added, removed, moved or resized (specification, ECO 1). At 599e9b4 ``make signoff`` builds release 1.2 and then the change on its routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_10
   * - sign-off of gannet_sf and gannet_sf_eco1
     - SIGNOFF PASS, 31 passed each
   * - nets routed again
     - 14
   * - masks that differ
     - Metal1 to Metal5 and Via1 to Via4
   * - setup and hold, slow and fast
     - +0.743 and +2.737 ns, +0.223 and +0.071 ns, each within 1 ps of release 1.2

Release 1.2
-----------

Commit 6d8a58e, runs route_7 and route_8 (runs/route_7.rst, runs/route_8.rst).

Release 1.2 adds 83 clusters of spare cells for later changes in the metal layers, and drops the five constant bits of column 0's best_column register.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_7
   * - spare cells with their ties
     - 1,109 cells and 15,192 um2, 2.07% of the function's placed area
   * - reach of every kind from every register
     - at most 179.9 um
   * - placed cells
     - 37,494
   * - setup and hold, slow and fast
     - +0.743 and +2.737 ns, +0.223 and +0.071 ns
   * - power on the workload at typical
     - 40.01 mW

route_8 repeated the whole sign-off on 6d8a58e with the record compared and ran the release bars, with every figure equal to route_7's.

Release 1.1
-----------

Commit 6eca17e, run route_6 (runs/route_6.rst).

Release 1.1 gives each bin of a slope column its own clock gate below the column's gate, 813 gates in all, and fixes the die, the core and the pins at release 1.0's.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_6
   * - power on the workload at typical
     - 38.94 mW, against 47.80 mW in release 1.0
   * - placed cells
     - 35,146
   * - setup and hold, slow and fast
     - +0.823 and +2.710 ns, +0.233 and +0.065 ns

Release 1.0
-----------

Commit a025d35, run route_4 (runs/route_4.rst).

Release 1.0 is the first release of the block, at 12 slope columns. Its scan chains end on registers that rst_n defines, and its readout stages stand in regions 250 um high.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_4
   * - sign-off
     - SIGNOFF PASS, 31 passed, and the release bars
   * - setup and hold, slow and fast
     - +0.839 and +2.775 ns, +0.221 and +0.035 ns
   * - placed cells
     - 42,745
   * - power on the workload at typical
     - 47.80 mW
   * - IR drop, VDD and VSS
     - 0.23% and 0.15%
