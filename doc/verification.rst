Gannet-SF verification
======================

The block is verified against a bit-exact reference model written from the interface document. The model (model/gannet_model.py) computes every segment and the final counters from a configuration and the hit and seed streams. A generator (tests/gen_cases.py) builds the test cases from it into tests/cases/, and the self-checking testbench (tb/gannet_sf_tb.sv) drives them into the block and compares every segment and counter. The testbench was written from the documents, not from the RTL. From release 3.0 tb/ is held fixed as release 2.3's bench, so that the function is judged by the bench that signed off release 2.3. The sign-off command runs it on the RTL, its synthesis and the routed netlist, and ``make ci`` runs it on the RTL with coverage and mutants.

Model self-test
---------------

``python3 tests/test_model.py`` checks the model against cases worked by hand, among them the least exponent (one track at k = 3 and again at k = 0, 1 and 2, which must equal it with bad_k set, and a no-road seed at k = 1 that is not counted), a track normal to the layers (peak 8 at slope 0), saturation, a tie between columns, the extreme low edges 2,367,487 and -794,624, an empty road at k = 15, a window clipped at tube 127, a point one unit below the road, and event grouping with its counters. It fails on a model that truncates toward zero, drops saturation or breaks ties the other way.

Testbench runs
--------------

Every run checks rdo_out against rdo_in of two cycles earlier in every clk cycle, checks the handshake rules at every port, and ends with BENCH PASS or BENCH FAIL under a watchdog. ``bash tb/run.sh`` runs all twelve, taking them from design.json and the SRAM models from the sign-off configuration, and ``SIM`` selects the four-state simulator. Release 2.0 holds ECO 1's rule in the model, the generator and the bench, which release 1.3 applied as a patch, and release 3.0 holds release 2.3's two rules in the same way.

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
     - edges, then exponents
     - k = 3 and 15, bins 0 and 63, range ends, window clipped at 127, empty roads, no-road seeds, events without hits, k < 3, a tube written twice, wires outside 16 bits, a track normal to the layers (R3, R8, R12, R13); road seeds at k = 0, 1, 2, 3, 4 and 15 in one event and again in others, no-road seeds at k < 3, and BAD_SEEDS read over AHB: 16 seeds, 13 segments, a count of 6 (D1)
   * - back_to_back
     - back_to_back, then columns
     - roads back to back, ties between bins and columns (R1); every column and bin deciding a segment, points on both road edges at every exponent
   * - random
     - random1, then random2
     - random configurations and traffic with gaps on every stream, each replayed under a second slope set that uses every radix-8 digit; the two seeds shared one run from release 2.0 on, to free a run for the memory self-test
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
   * - mem_test
     - mem_test, mem_events
     - the memory self-test: good memories, E1, E2, planted faults, run number wrap (section Memory self-test)

The sign-off command runs the same twelve runs, measures line and branch coverage and draws mutants. The separate scan shift bench (tests/scan/) and the four-state reset bench (tests/reset/) run on netlists through ``make scan-shift`` and ``make reset-x``.

The scan shift bench reads its chains from the test protocol (views/gannet_sf.stil) through an include that scripts/stil_chains.tcl writes, which fails on a cell that the netlist lacks, a scan cell in no chain or a chain length that does not count its flops. It loads each chain with a pattern that does not repeat within the chain's length, reads the output of every named cell, lockup latches included, in every shift cycle and after the load with both clocks stopped, then unloads and compares scan_out. It runs with hclk in phase with clk and 10 ns early and late. On a copy of the protocol with two cells of chain 0 swapped (places 401 and 562) it fails and names both cells, whereas scan_out alone shows no wrong bit for that swap.

Memory self-test
----------------

The model gives the outcome of a memory self-test (``memory_test``) by running March C- on the six memories cycle by cycle, in the schedule of the specification, section Memory self-test: the four runs, the port A runs with the read of a(k) beside the write of a(k - 1), both backgrounds and the clear. Each cycle reads the words as they were before that cycle's writes, as the kit's functional model does. From the contents before the test and the planted faults it gives the fail bits, the first fail (memory, port of the write, element, background and address), the cycle of each memory's first fail, the state and length of the test (16,906 cycles) and the contents after the clear. The clear is in rising address order, as the specification gives it, which matters only for what a coupling fault leaves in the memory after the test.

``python3 tests/test_model.py`` also checks the schedule (16,904 accesses, the pipelined write of run 1, the read and write pairs of run 3, the clear through port A), both backgrounds, that good memories pass whatever they held and end at 0, and that each kind of fault is found where the March finds it. It fails on a model that drops the pipelining, swaps the checkerboard or lets a road list take part above word 255.

Planted faults
~~~~~~~~~~~~~~

The faults are planted in the testbench's own models of the two SRAM kinds (tb/sram_models.sv), which the sign-off configuration names as the macros' models, so that the RTL and both netlists run on them. Each model wraps the kit's functional core, and with no fault planted passes every pin to it unchanged. A model finds its memory from its instance path (u_hit_mem0 to u_road_list1, in the RTL and in a flat netlist) and reads its fault from a package of the testbench (tb/memory_faults.sv), which the testbench changes only while no memory is accessed. A run that plants faults fails at once if any of the six memories has no such model.

.. list-table::
   :header-rows: 1

   * - Fault
     - Behaviour
   * - stuck cell
     - every write to the word leaves the bit at its stuck value
   * - coupling
     - a write that moves the aggressor bit in the given direction sets a bit of another word, after the write
   * - address pin
     - one address input of one port held at 0 or 1
   * - data pin
     - one data input of one port held at 0 or 1
   * - data bridge
     - two neighbouring data inputs of one port joined as an AND or an OR

The scenarios in tests/cases/mem_test hold at most one fault for each memory, with the model's TEST_STATUS and TEST_FAIL. The generator runs each on memories filled with zeros, ones and two random fills and requires the same result from all, except for the memories that the testbench has cleared by a test beforehand. Memories are numbered as in TEST_STATUS.fail, elements as in TEST_FAIL.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Faults
     - First fail (memory, port, element, background, address)
     - Fail bits
     - Run
   * - good
     - none
     - none
     - none
     - mem_test, reset_compute, reset_both
   * - two_runs
     - address pin 7 of port A of hit memory 1 at 0 (its words hold 0), data pin 20 of port B of memory 4 at 1, data pins 22 and 23 of port B of memory 0 bridged (AND)
     - 1, A, 2, solid, 128
     - 0, 1, 4
     - mem_test, to the end
   * - stuck_same_cycle
     - bit 9 of word 165 stuck at 1 in memories 3 and 5
     - 3, A, 1, solid, 165
     - 3, 5
     - mem_test, cut by rst_n
   * - coupling_hit
     - a rise of bit 3 of word 0x0C3 clears bit 20 of word 346, memory 2
     - 2, A, 4, solid, 346
     - 2
     - mem_test, cut by rst_n
   * - coupling_road
     - a fall of bit 7 of word 0x010 sets bit 2 of word 182, memory 4
     - 4, A, 5, solid, 182
     - 4
     - mem_test, cut by rst_n
   * - bridge_port_a
     - data pins 14 and 15 of port A of memory 0 bridged (AND)
     - 0, A, 1, checkerboard, 0
     - 0
     - mem_test, cut by rst_n
   * - stuck_road
     - bit 31 of word 90 stuck at 0, memory 5
     - 5, A, 2, solid, 90
     - 5
     - mem_test, cut by rst_n
   * - port_b_pin
     - data pin 5 of port B of memory 2 at 1
     - 2, B, 1, solid, 0
     - 2
     - reset_fabric, to the end

Words 165 and 346 together set and clear every address bit of TEST_FAIL. A run cut by rst_n reads TEST_FAIL and the fail bits once the first fail is shown, while the test still runs, and the generator requires that no other memory fails within 300 cycles of it.

Runs
~~~~

The two random cases now share the run random, which frees one of the twelve runs for mem_test. Every earlier check stays. Every run that starts a test allows hit_ready and seed_ready to fall once without a transfer for each start, and counts the cycles for which hit_ready stays low.

A case that ends with rst_n, alone or with hresetn, is judged in one way. STATUS is read until ready is 0, and from then on STATUS, TEST_STATUS and STATUS are read in turn until busy falls. TEST_STATUS must read busy with run 0, not run and no fail. busy must not read 0 where the following read of STATUS.ready is 0, and must read 0 where the read of STATUS.ready before it is 1. A start written in the first of these reads must get ERROR and leave TEST_CONTROL and TEST_STATUS as they were. Once busy has fallen, TEST_STATUS and TEST_FAIL read 0 and TEST_CONTROL still reads the last accepted run. hit_ready must rise within 600 cycles and stay high for 64 more with no start pending, so no start outlives the reset. The next start must be numbered 1.

A wait for the end of a run reads TEST_STATUS in lists of 32 reads, one in every hclk cycle, and keeps reading in every cycle once a read shows the run's number with a final state and busy still 1. busy must then read 0 three hclk cycles after that read, so a design that holds busy one cycle longer fails the run. The interface allows four, but the testbench's clocks are ideal, and the compute side's acknowledge always falls at least 52 ps before the hclk edge that takes it, so simulation gives three. When that read is not the first of its list and three more reads follow it in the list, it was made in the cycle in which the snapshot arrived, and the count is the exact figure. The mem_test run fails unless one such count reaches three, so the worst phase is seen. Two bad copies of the RTL were run through mem_test and failed it, one with a third synchronizer stage on the acknowledge into hclk ("TEST_STATUS 00081200 still busy 3 hclk cycles after it showed run 8 ended") and one with a third stage on the request into clk. The bench of release 2.0, which allowed 20 cycles, passed the first of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Memory self-test checks
   * - mem_test
     - TEST registers in the first access after reset (busy only). Starts with one hit offered alone, one clk cycle later at each start, until the hit waits through a test: every start after a hit was taken is refused (state 3, no fail, ports low for exactly 2 cycles), including hits taken in the last and second last cycle in which hit_ready was high, and every event's segment matches the model with the segment before it held at seg_data through the start. The good test: done with no fail, ports low for 16,906 cycles, a second start and a write without bit 0 get ERROR and change nothing, TEST_CONTROL reads the run number in the data phase after the start. A second run in a row (two_runs) read by its run number, with a commit taken and adopted during it. rst_n after a run has ended, and the five scenarios cut by rst_n once their first fail is read, each started as run 1, all judged as rst_n cases. Run numbers from 1 past 255 to 1 over 256 refused starts with one event held open, whose segment then matches.
   * - reset_compute
     - After the existing traffic, rst_n in each of the 48 clk cycles after a start's data phase, and in a running test started as run 1. A start is also written in the first hclk cycles after a rst_n of two clk cycles: it gets ERROR with TEST_CONTROL unchanged, or it is accepted as run 1 and dropped, and it closes no port. Then rst_n is held low for 2,000 clk cycles. 40 hclk cycles in, STATUS reads ready 0 with generation 0 in force, TEST_STATUS reads busy with run 0 not run before and after a start, the start gets ERROR with TEST_CONTROL unchanged, and TEST_FAIL and the five counters read 0. Each ends as an rst_n case.
   * - reset_fabric
     - In the first cycle after hresetn in mid-traffic, a start gets ERROR and TEST_STATUS reads busy alone. hresetn during a test with port_b_pin planted: the test runs on, TEST_CONTROL reads 0, and after the snapshot the run ends with the model's result. The workload again after that test, its segments matching, with 20 starts that the traffic refuses and hresetn in each hclk cycle of their handshakes. Each ends as the start refused or, for the two earliest cycles, as the run before it, and the next start gets the number after TEST_STATUS.run.
   * - reset_both
     - Both resets in each of 16 hclk cycles of a start's handshake, then during a test that the next start runs as run 1. In the first access after hresetn a start gets ERROR and TEST_STATUS reads busy alone. Each ends as an rst_n case with TEST_CONTROL at 0.
   * - commit
     - TEST_CONTROL, TEST_STATUS and TEST_FAIL in the register check: reset values, writes to the read-only ones ignored, a write without bit 0 starts nothing. 0x094 and 0x098 leave the list of unmapped addresses.

The mem_test run marks the power window of its first test on good memories with the figures mbist_window_start_ns and mbist_window_end_ns, the clk edges E1 + 3,590 and E1 + 3,845, where E1 is the edge after which hit_ready is first seen low after the start. They start access cycle 3,589 and end access cycle 3,843, cycles 1 to 255 of M1 in the checkerboard run through port A. The run fails if that test ends without both figures.

Figures of the sign-off command's bench, coverage and mutant checks in route_13 (3ae9ee7), the bench and RTL of release 2.1, which release 2.2 keeps; route_14 (92eb8ad) gave the same coverage and mutant counts: every run passes, the twelve runs take 24.9 s together in a run of these checks alone, and gatesim passes on the synthesized and the routed netlist. Coverage is 100% of 786 lines and of 310 branches. The mutants catch 27 of 30 over all modules (two more set aside, as a clock gate's scan pin and a RAM read address) and 19 of 20 in control logic, the same as release 2.0's bench (ffbfb56, 24.3 s on f078ae3). Three survivors are the earlier ones (issue_end and slot_start without their reset, the sign bit of the road check at exponent 15). The fourth holds mem_test's clock gate open, which no port or register can show (Known weaknesses). No drawn mutant fell on the fabric side's rule that drops a start on a compute reset, so four mutants of those lines were run by hand, and the bench caught all four.

Weaknesses of the self-test runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fourth hclk cycle that the interface allows before busy falls needs a late acknowledge, which the testbench's ideal clocks never give, so it is not simulated. hresetn is swept over the handshakes of refused starts only, since a start that runs takes 16,906 cycles, and a hresetn in a running test is tested once. No run leaves a segment in the second entry of the output buffer at a start, although the interface says that it does not count. TEST_FAIL never gives a first fail through port B on the checkerboard, although two_runs fails there in memory 0. Port A's read path and the byte masks are not tested, as the specification says.

A start request still high at the end of the scrub after rst_n is acknowledged as not run with its own number only if hclk stopped during the compute reset. No run stops hclk, so that outcome is not simulated. rst_n is swept over the handshakes of starts that an idle compute side takes, and no run cuts a refused start with rst_n. After hresetn alone only the first access is checked. The start written just after a short rst_n may get ERROR or be taken and dropped, and the bench accepts either, so it does not show which one the block gives. The bench reads the fabric side's view of a held rst_n 40 hclk cycles into it, while every counter already reads 0, so a counter left out of the view passes it; ``make reset-view`` covers the fields and the latency on status_cdc alone, and no run at the ports times the fourth hclk edge.

Release 2.3's rules
-------------------

The model refuses a commit with ds = 0 and gives STATUS with ready only while the compute side is ready and TEST_STATUS.busy is 0. tests/test_model.py holds both rules, and each of its two tests for them was seen failing on a copy of the model without them. The generator draws ds again when a random configuration gives 0, so its 88 cases are release 2.2's, byte for byte. Release 2.3 carried these changes, and the bench's, as a patch applied to a copy, and release 3.0 holds them in the repository.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks of the two rules
   * - commit
     - The accepted ds = 0 case of release 2.2 now expects ERROR, and SLOPE is written back before the checks that follow it. ds = 0 is refused with s0 = 0, -2048 and 2047, SLOPE written with s0 alone (0x0000_0400) and with bits set only outside the two fields (0xF000_FC40) are refused, and each single-bit ds that the slope range allows (1 to 256) is accepted. A commit with ds = 0 while another is pending gets ERROR, STATUS still shows pending, and the pending set is adopted with its own generation, pending staying high as long as without the refused commit, within one hclk cycle. A second ds = 0 commit with nothing pending is refused, and after SLOPE is written again the next commit gets the next generation. During traffic, a ds = 0 commit behind a pending set gets ERROR and the later roads still match that set bit for bit.
   * - mem_test, reset_compute, reset_fabric, reset_both
     - STATUS and TEST_STATUS are read in turn, one access in each hclk cycle, before and after every start, before the first test, while a test runs, after each end (done without and with a fail, refused), after rst_n alone during the scrub and after it, and after hresetn alone in traffic and during a running test. A STATUS read between two TEST_STATUS reads of the same busy value must read ready as its complement. mem_test requires STATUS reads both in the last cycle with busy 1 and in the first with busy 0, so the rule is held to the cycle in which busy falls; it saw them 64 and 66 times.

The rst_n cases are judged from 18 clk and 12 hclk cycles after rst_n is released, because release 2.3's STATUS.ready reads 0 whenever a start is pending, so a read of ready at 0 no longer shows that a snapshot has seen the reset. Reads in those first 430 ns are not judged.

Figures of release 2.3's sign-off in route_15 (cc5c900), where this bench ran as the patched copy on release 2.3's patched RTL: every run passes, the twelve runs take 24.4 s together, gatesim passes on the patched synthesis and the routed change, coverage is 100% of 786 lines and 310 branches, and the mutants catch 27 of 30 over all modules and 19 of 20 in control logic, with release 2.2's four survivors. No drawn mutant fell on the changed lines, so eight were run by hand through the bench. The five of the zero detect (stuck at 0 and at 1, inverted, the constant 0 made 1 and made 256) fail commit, and the two that invert or clear the busy term of STATUS.ready fail mem_test, reset_fabric and reset_compute. The eighth holds status_ready at 1 in the new term and changes nothing, because busy is already 1 whenever status_ready is 0. Release 2.2's RTL fails this bench in commit ("commit with s0 = 0 and ds = 0: got OKAY"), reset_compute, reset_both, mem_test and reset_fabric (STATUS reads ready 1 between two reads of TEST_STATUS that show busy), and passes the other seven runs. The model's STATUS rule is exercised by tests/test_model.py; the bench checks the rule from the interface directly. In route_16 (045a6c8) the same bench, now the locked copy in tb/, runs on the RTL that holds both rules: every run passes, gatesim passes on the synthesized and the routed netlist, coverage is 100% of lines and branches, and the mutants catch 27 of 30 over all modules and 19 of 20 in control logic, with the same four survivors.

Release 3.0's layout checks
---------------------------

The spare report runs a tie check on the routed DEF (scripts/spare_tie_check.py), which reads the regular and special wiring of every tie net with the technology LEF and the pin shapes that the report writes from the database. Every input of a spare cell counts as a spare input pin, tied or not. A tied pin has a stub of its own when cutting one piece of wiring next to it cuts off that pin and no other and leaves the rest of the net connected, and the stub runs out to the first point where the net branches. A shape of any tie net, on any layer, that overlaps a spare input pin in plan is a crossing unless it belongs to that pin's own stub at the pin. The check fails on a pin without a stub, on any crossing, and on a file, statement or shape that it cannot read. On trial 1 of release 3.0 (4f93f17), the new RTL laid with the router's tie nets, it failed with 2,719 tie shapes over 1,114 spare input pins in all 83 clusters (Metal3 1,398, Metal2 1,233, Via2 81, Metal4 5, Via3 2). It passes on route_16.

The memory path report holds every SRAM input, from the function and from the self-test, to +0.10 ns of hold slack at the fast corner, on the sign-off parasitics and on those of the grounded fill copy (``make final-checks`` and ``make fill-checks``). On trial 1 it failed in 11 buses, the worst +0.067 ns at u_hit_mem3 B_ADDR[1] from the function, and +0.122 ns from the self-test.

The clock split (``make clock-split``) traces both trees from the clock ports and fails on a clock net that reaches anything but a tree cell, a gate's clock pin, a register, latch or SRAM clock pin or a diode, on a tree cell that neither port reaches, and wherever its power session disagrees with sign-off's power table or clock power. It was seen failing on a power table cut in a line and at a line end, an activity file cut short, a SPEF cut in a line and at a net, a changed sign-off clock power, a NAND input placed on a clock net and a data net marked as a clock.

Release 3.1's clock gates
-------------------------

Release 3.1 gates 78 words of ahb_slave, config_cdc and status_cdc (specification, Scan and clock gating), and the locked testbench judges them as it judged release 3.0. In route_17 every run passes on the RTL, gatesim passes on the synthesized and the routed netlist, coverage is 100% of lines and branches, and the mutants catch 27 of 30 over all modules and 18 of 20 in control logic. The draw follows the RTL, so it changed with the new units, and the control draw now takes word_end without its reset, a survivor of releases 1.0 to 1.3, beside mem_test's gate held open; both are listed under Known weaknesses.

``make gate-proof`` proves each gated unit equal to its release 3.0 text at every register and output (tests/proof, SymbiYosys with smtbmc and yices, k-induction, a few seconds each). The reference copies are release 3.0's files with the module renamed, and status_cdc's also takes release 3.3's compute reset state through its hold mux (Release 3.3's reset view). The wrappers name each register pair, and a script ties the pairs after flattening and stops the run when a register of either copy has no partner or a probe names no register, since the proof tool leaves a hierarchical reference undriven without an error. clk and hclk are free inputs whose edges come in any order, apart or together, rst_n and hresetn are each low in the first step and free after, the registers without a reset start equal at any value, and scan_en is held low because the release 3.0 copy has none. The gate latch is the model of the kit's cell, open while its clock is low, so a gated clock rises only at an edge whose low phase ended with the enable high, which is the cycle in which the old hold mux selected the new value. Every gated word had a hold mux (a counter's hold is the add of zero), so equal registers prove every gate. No slot register was gated, and the proof of the unit's observable state for a word without a hold mux (design review, J1) is not needed. ``make gate-proof-bad`` runs six faulty copies made by exact line substitutions, one gate that misses one load case and one whose enable comes a cycle late in each unit, and each fails from a reachable state (run record of route_17). The proofs use zero delays. The enables are timed by the clock tree report for every gate and listed gate by gate by the gate enable report (scripts/gate_enables.tcl, in ``make final-checks`` and ``make fill-checks``), which fails on a miss, on an enable without a timed path and on a gate count other than 78; it failed on route_16's layout (0 gates).

The register power table (``make register-power``) fails on a missing file, an unparsed line, a register that it cannot place in a word of the RTL or on a clock, and a register total that differs from sign-off's power table by more than 1%. It was seen failing on a power table cut in a line, on one whose register powers were scaled by 1.02, on a renamed register and on a missing value-change dump.

Release 3.2's layout checks
---------------------------

Release 3.2 changes the layout alone, and the locked testbench judges the routed netlist as before (run record of route_18).

The tree check (``check_vote_trees`` in flow/vote_trees.tcl) runs at the end of every layout stage from placement to the final stage and fails the stage where a fan-out net of the vote loop reaches a functional load through more than two buffers, through a buffer that the trees did not place, or through a tree net with more than eight loads, or where a tree's net, driver or buffer has lost its dont_touch mark. It finds the nets by the same query as the tree builder, through buffers and delay cells, so a repair that splits a tree shows as a foreign buffer on the way. On route_17's placed database it fails with 1,963 faults (the placer's strings, up to eight buffers deep there and ten in the routed block).

The room report (``report_memory_room`` in flow/memory_room.tcl) writes the counted and free sites of each SRAM input window after every stage, and from the ECO stage on it fails where a window keeps under 10% free. On route_17's ECO database with one window filled by 3,450 extra buffers it fails at 2.1%. A stage also fails where a cell is left unplaced, and where its log shows hold repair without room for its cells or a legalization failure; that rule fails on route_16's global route log (tools/README.rst).

The table of added cells (``make buffer-table``, in ``make signoff``) replays the stages' records of the cells that each step added and removed on the final database, and fails on a missing or unparsed record, a cell of the layout that neither chains.odb nor a record explains, a recorded cell missing from the layout, and a cell without a row in the power table. It was seen failing on a record with one hold cell's line removed, a missing ECO record, an unparsed line and a power table without one row. On route_17 it was run on the records of a rebuild of route_17's stages at 5edcb36, each stage's DEF byte for byte route_17's.

The vote loop report gives each column's worst setup at slow, the buffers in series on that path and the span of its bin flops.

Release 3.3's reset view
------------------------

Release 3.3 lets the fabric side show a compute reset while rst_n is still low (interface, Resets). The locked testbench's reset_compute run holds rst_n low for 2,000 clk cycles and reads the status registers 40 hclk cycles in (Memory self-test checks). On release 3.2's RTL it fails there with "STATUS 00020002 40 hclk cycles into rst_n, expected ready 0 and generation 0 in force", "TEST_STATUS 00000000 ... expected busy with run 0 not run" and "start accepted 40 hclk cycles into rst_n", and passes on release 3.3's (run record of route_19). No drawn mutant falls on the new lines, so five were run by hand through reset_compute: no clear, the status copy's gates without the clear term, the synchronizer's input tied high and ready left out of the clear fail it, and the seed counter's copy left out of the clear passes it, because the counters already read 0 when that run holds rst_n.

``make reset-view`` (tests/reset_view, in ``make ci`` and ``make signoff``) drives status_cdc alone through 64 compute resets at random points of the hclk cycle, with hclk running, every fourth of them two clk cycles long, with every field of the status copy away from its reset value before each. It requires the reset values from the fourth hclk edge after rst_n falls at the latest and at every later edge while rst_n is low, no change of the copy between hclk rising edges, and after the release only the reset values or the snapshot of the inputs then. It fails on all five faulty copies above. No run stops hclk during a compute reset, so a rst_n that the fabric side does not show (interface, Resets) is not simulated. In the simulation the copy is cleared at the third edge, since a zero-delay synchronizer never takes a value late. ``make gate-proof`` holds the gated status copy equal to a reference that clears it through its hold mux, and a faulty copy whose status gates lack the clear term fails it at step 41 (a run by hand with a depth of 60, run record of route_19).

Scan test
---------

The shift simulation (``make scan-shift``) reads its chains from the protocol, and fails when a chain's ScanCells count differs from its ScanLength or a latch is named as a shift stage; it still checks the lockup latches (two in release 3.1, four before) at the places that their annotations give. The protocol check (``make protocol-check``) reads the same file and holds the same counts, requires the pattern execution to name a defined Timing block, and judges the windows on the parasitics with and without grounded fill. Both failed on release 2.2's first protocol (964 names in chain 0 against 960, Timing "").

The capture simulation (``make capture-sim``, tests/capture) runs two instances of the routed netlist. The protocol's instance is driven at the protocol's times through test_setup, then for each capture procedure a random load, the capture vector with random values on the inputs that it leaves free, and an unload that overlaps the next load. It takes the delays of an SDF written from the sign-off parasitics of one corner, the maximum values at slow and the minimum at fast, every cell, wire and timing check annotated. The reference instance has no delays. It takes the loaded state directly, by forcing each flop's data for one pulse of both clocks, and then the capture mode's values from the specification (test_mode 1, scan_en 0, both resets 1, one pulse of the procedure's clock) with the same free inputs. Every unloaded cell but the 192 memory captures is compared, with the strobed outputs, and an unknown in the reference fails the run. The kit's flop model checks D against the clock whatever SCE selects, so shift cycles give setup and hold violations on flops whose D comes from registers of the other clock. They are counted, and a violation in a capture cycle, in the reference or of another kind fails the run. A real setup or hold fault on a shift path is therefore seen only if it changes an unloaded bit, and otherwise left to the sign-off command's timing of the shift mode. In route_15 both corners pass on release 2.2's netlist and on the change's (14,974 cells and 394 outputs, 0 wrong), with 12,322 and 355 counted violations on release 2.2's netlist at slow and fast. A protocol copy whose capture vectors hold scan_en at 1 fails at both corners on release 2.2's netlist (3,657 cells wrong, a run before route_15 on the same netlist and protocol). The simulator rounds each SDF delay to its 1 ps precision. Without that, the 0.4 ps wire into seed_ready in a build of e958189 was dropped, and the annotation rule failed with 102,760 of 102,761 wires applied.

Known weaknesses
----------------

The testbench and its cases are held fixed from release 1.0 to release 1.2, so the clock gates of release 1.1 are judged by the bench that signed off release 1.0. Release 1.3's patch changed the edges, columns and random cases to the least exponent of 3 and added the exponents case, and release 2.0 holds those changes in the repository. On release 1.3's patched RTL its runs gave 100% line and branch coverage and caught 27 of 30 and 19 of 20 mutants, with the same four survivors. No drawn mutant fell on the three changed RTL lines, so eight mutants of those lines were run by hand through the edges run: seven fail it, and the eighth turns the clamp test k < 3 into k < 4, which still computes max(k, 3) and changes nothing. Release 1.2's RTL fails the patched bench in the edges, back_to_back and both random runs. The mutant run at the commit that set 12 columns caught 27 of 30 mutants over all modules and 19 of 20 in control logic (default draw). The runs of release 1.1 (route_6) and release 1.2 (route_7) caught the same numbers, and their four survivors are the same four faults, drawn again from the changed RTL. The spare cells of release 1.2 are not in the RTL. The netlist runs of the bench, the scan shift simulation, which shifts through every spare flop in its chain, and the four-state reset simulation cover them, and the spare report checks their connections. No bench item fails, so tb/pending holds no row. The four survivors of releases 1.0 to 1.3 cannot be seen at any port:

- issue_end in pass_control, word_end in vote_head and slot_start in a slope column lose their reset. Each takes its normal value at the first clock edge after release, and no road can start for about 256 cycles after rst_n, while the hit memories are scrubbed.
- The sign bit of a column's road check at exponent 15 inverted drops only that column's votes in pass 1 of a k = 15 road. Pass 2's road is then 2^20 units wide and covers every 16-bit point, and its low edge is the same modulo 2^14 whatever pass 1 chose, so no segment can change.
- In release 2.0 the draw takes issue_end, slot_start and the sign bit, and in place of word_end a fault that holds mem_test's clock gate open. The registers with a reset behind that gate (armed, the acknowledge, the hold, the check stages, the state, the enables, fail and first fail) then take their next values in every idle cycle, which are the values they hold. Only the sequencer's registers without reset (part, element, count, the test addresses and data, the expected values and the fields of the read pipeline) run on while idle, and a start sets the sequencer to its first access before any of them can reach a macro enable or TEST_FAIL. Outside a test they reach only the data pins of the road lists' port B, which take the test data directly and are read there, not written. In release 2.1 the outputs of all twelve runs were sampled at every clk and hclk sample point on the RTL and on a copy with the gate held open, and they were equal in every run; that comparison is not kept in the repository. ``make gate-proof`` proves mem_test equal to a copy whose gate enable is 1 (tests/proof, SymbiYosys with abc pdr, about 2.5 minutes). The gate is written as a clock enable on clk, taken from the cycle before the edge, and the run stops if a latch is left. Every input is free, rst_n is low in the first cycle only, and every register without a reset starts free and apart in each copy. Both copies' memory compare bits come from the same free captured words against their own expected values, as the wrappers compute them. The proof holds the acknowledge, run_load, test_hold, test_select, the four enables, the state, fail and first fail equal in every cycle, and the test addresses, data and write flag equal whenever test_select is high. ``make gate-proof-bad`` runs it on a copy whose enable lacks the term that arms the start after the scrub, and it fails (run_load differs at step 4). The proof covers mem_test alone, with the macros and the other units reached only through the inputs that both copies share. No port can show the fault, and the bench may not look inside the design, so it stays a survivor of the sign-off command's mutant check, which runs the bench on the RTL. A scan capture would show it on the netlist, since the sequencer's registers change state while idle, but no RTL run shifts a chain.

Road edges at exponents of 12 and above cannot affect a segment with 16-bit coordinates, so a fault confined to them is seen only if it moves a bin. Under the slope range rule the top radix-8 digit of ds is never 2, 3 or 4 in magnitude. The order of points inside a road is not part of the interface, so a fault that shows only in vote order is left to the mutant runs. No scan pattern was generated, so capture runs only the random patterns of the capture simulation, one of each procedure. The SRAMs under test are not simulated. A clock gate that opened in a wrong cycle would write the shared next count into a bin that no vote chose. The bench shows this only where that bin is read later in the pass, which its runs of neighbouring bins and random roads do, but no run was written to aim at a single gate.
