Gannet-SF verification
======================

The block is verified against a bit-exact reference model written from the interface document. The model (model/gannet_model.py) computes every segment and the final counters from a configuration and the hit and seed streams. A generator (tests/gen_cases.py) builds the test cases from it into tests/cases/, and the self-checking testbench (tb/gannet_sf_tb.sv) drives them into the block and compares every segment and counter. The testbench was written from the documents, not from the RTL.

Model self-test
---------------

``python3 tests/test_model.py`` checks the model against cases worked by hand (nine in release 1.3, whose patch adds the least exponent: one track at k = 3 and again at k = 0, 1 and 2, which must equal it with bad_k set, and a no-road seed at k = 1 that is not counted): a track normal to the layers (peak 8 at slope 0), saturation, a tie between columns, the extreme low edges 2,367,487 and -794,624, an empty road at k = 15, a window clipped at tube 127, a point one unit below the road, and event grouping with its counters. It fails on a model that truncates toward zero, drops saturation or breaks ties the other way.

Testbench runs
--------------

Every run checks rdo_out against rdo_in of two cycles earlier in every clk cycle, checks the handshake rules at every port, and ends with BENCH PASS or BENCH FAIL under a watchdog. ``bash tb/run.sh`` runs all twelve, and ``SIM`` selects the four-state simulator. The figures below are from the run at the commit that set 12 columns.

Release 1.3 (ECO 1) changes the model, the generator and the bench through its patch (specification, ECO 1), and make runs the patched copy from build/eco1/src with ``+cases=`` naming the copy's cases. The table gives release 1.3's runs, and the release 1.2 bench stays as it was in the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Covers
   * - workload
     - workload: 64 events, one seed each, 32 hits in 32-tube windows
     - sustained rate (road_cycles 238 at 12 columns), next event's hits during the current one, counters (R6, R11)
   * - stall
     - workload
     - seg_ready low for 1,200 cycles and random gaps (R2)
   * - commit
     - commit
     - every register, refused commits with the two-cycle ERROR, the slope range at both ends, a commit while roads run, generation wrap (R7, R12, R14)
   * - edges
     - edges
     - k = 3 and 15, bins 0 and 63, range ends, window clipped at 127, empty roads, no-road seeds, events without hits, k < 3, a tube written twice, wires outside 16 bits, a track normal to the layers (R3, R8, R12, R13)
   * - edges (release 1.3)
     - edges, then exponents
     - road seeds at k = 0, 1, 2, 3, 4 and 15 in one event and again in others, no-road seeds at k < 3, and BAD_SEEDS read over AHB: 16 seeds, 13 segments, a count of 6 (D1)
   * - back_to_back
     - back_to_back, then columns
     - roads back to back, ties between bins and columns (R1); every column and bin deciding a segment, points on both road edges at every exponent
   * - random, seed 1 and 2
     - random1, random2
     - random configurations and traffic with gaps on every stream, each replayed under a second slope set that uses every radix-8 digit
   * - wrap
     - wrap
     - hit memory generation numbers wrapping and scrubbed, stale words that would change a segment
   * - reset_compute
     - before_reset, then after_reset
     - rst_n alone in mid-traffic, stale words after the reset scrub, access in the first cycle after release (R4)
   * - reset_fabric
     - workload
     - hresetn alone in mid-traffic, a write and a read in the first hclk cycle after it (R5)
   * - reset_both
     - workload
     - both resets together at their minimum length
   * - reset_commit
     - commit, wrap
     - each reset over every cycle of a commit handshake: the compute side ends with one whole set (R15)

The sign-off command runs the same twelve runs, measures line and branch coverage (100% of lines and branches at the last run) and draws mutants. The separate scan shift bench (tests/scan/) and the four-state reset bench (tests/reset/) run on netlists through ``make scan-shift`` and ``make reset-x``.

Known weaknesses
----------------

The testbench and its cases are held fixed from release 1.0 to release 1.2, so the clock gates of release 1.1 are judged by the bench that signed off release 1.0. Release 1.3's patch changes the edges, columns and random cases to the least exponent of 3 and adds the exponents case. On the patched RTL its runs give 100% line and branch coverage and catch 27 of 30 and 19 of 20 mutants, with the same four survivors. No drawn mutant fell on the three changed RTL lines, so eight mutants of those lines were run by hand through the edges run: seven fail it, and the eighth turns the clamp test k < 3 into k < 4, which still computes max(k, 3) and changes nothing. Release 1.2's RTL fails the patched bench in the edges, back_to_back and both random runs. The mutant run at the commit that set 12 columns caught 27 of 30 mutants over all modules and 19 of 20 in control logic (default draw). The runs of release 1.1 (route_6) and release 1.2 (route_7) caught the same numbers, and their four survivors are the same four faults, drawn again from the changed RTL. The spare cells of release 1.2 are not in the RTL. The netlist runs of the bench, the scan shift simulation, which shifts through every spare flop in its chain, and the four-state reset simulation cover them, and the spare report checks their connections. No bench item fails, so tb/pending holds no row. The four survivors cannot be seen at any port:

- issue_end in pass_control, word_end in vote_head and slot_start in a slope column lose their reset. Each takes its normal value at the first clock edge after release, and no road can start for about 256 cycles after rst_n, while the hit memories are scrubbed.
- The sign bit of a column's road check at exponent 15 inverted drops only that column's votes in pass 1 of a k = 15 road. Pass 2's road is then 2^20 units wide and covers every 16-bit point, and its low edge is the same modulo 2^14 whatever pass 1 chose, so no segment can change.

Road edges at exponents of 12 and above cannot affect a segment with 16-bit coordinates, so a fault confined to them is seen only if it moves a bin. Under the slope range rule the top radix-8 digit of ds is never 2, 3 or 4 in magnitude. The order of points inside a road is not part of the interface, so a fault that shows only in vote order is left to the mutant runs. Scan capture mode and the SRAMs under test are not simulated. A clock gate that opened in a wrong cycle would write the shared next count into a bin that no vote chose. The bench shows this only where that bin is read later in the pass, which its runs of neighbouring bins and random roads do, but no run was written to aim at a single gate.
