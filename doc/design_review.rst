Gannet-SF design review
=======================

The plan was reviewed before design work by readers who had only the requirements and the plan. Each finding below was shown with a failing case, fixed in the plan or in the specification, and is covered by a testbench run or a layout run. A later reading of the plan added R13 to R15, whose fixes are in the specification and the interface document. A reading of the signed-off block of route_3 added R16 to R18, whose fixes are in the layout scripts and the specification. The plan of release 1.1, which gates the clock of each bin, added B1 and B2, the plan of release 1.2, which adds spare cells, added C1 to C5, the plan of release 1.3, a change in the metal layers (ECO 1), added D1 to D5, whose make targets are kept at commit 599e9b4, the plan of release 2.0, a memory self-test, added E1 to E5, the plan of release 2.1, metal fill inside the outline, added F1 to F5, the plan of release 2.2, the scan test hand-off, added G1 to G5, and the plan of release 2.3, a change of function in the metal layers of the filled block (ECO 2), with the findings of a reading of release 2.2, added H1 to H5, whose make targets are kept at commit e1e2678, the plan of release 3.0, the all-layer revision, with the findings of a reading of release 2.3, added I1 to I4, the plan of release 3.1, clock gates on the words that load rarely, with the findings of a reading of release 3.0, added J1 to J3, and the plan of release 3.2, margin and room in the layout, added K1 to K5. A reading of release 2.0 also found the bench's bound on busy after a test looser than the interface's figure; the RTL gives three hclk cycles in simulation and four at most, which the interface and the bench now hold (verification document, Runs).

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - Pass 3 of road R is followed at once by pass 1 of road R+1. The last vote of R and the clear of R+1 meet on one edge in a column, so the vote is lost or R+1 starts with a stale count. The end token likewise reads the peak before the last vote is written.
     - Tokens travel through the bin index register and act in the vote stage. The clear is the first vote of a pass. The end token reads the peak one cycle after the last vote.
     - bench run back_to_back
   * - R2
     - high
     - seg_ready is held low. A free buffer entry is seen but not reserved, so a later road starts and its segment has nowhere to go, since a started pass cannot stall.
     - Two credits, taken at pass 1 and returned on the segment handshake. A road starts only with a credit. A no-road seed takes none.
     - bench run stall
   * - R3
     - high
     - road_lo = 32000, k = 6 and an intercept of 34600 give a pass 2 edge of 33568, which wraps in 16 bits and drops every vote of pass 2. At k = 15 the pass 3 edge reaches 2,367,487. k of 0 or 1 is undefined.
     - Low edges and the final intercept are 24-bit, b' is 35-bit. A seed with k < 3 uses k = 3, is counted and is flagged (k < 2 and k = 2 up to release 1.2).
     - bench run edges
   * - R4
     - high
     - rst_n alone in mid-traffic clears the readout stages, so the chip's readout bus loses words although its source and sink run on.
     - The readout stages have no reset. rdo_out follows rdo_in by two cycles whatever rst_n does.
     - every bench run checks rdo_out each cycle, the reset runs through rst_n
   * - R5
     - high
     - hresetn released through a synchronizer: the first write after reset meets a slave still in reset, which answers OKAY and loses it.
     - ahb_slave is reset directly by hresetn, which the chip releases synchronously to hclk. It has an input delay on hclk, and recovery and removal are timed.
     - bench reset runs (access in the first hclk cycle after hresetn), sign-off recovery and removal checks
   * - R6
     - high
     - One seed per event with 32-tube windows: port B makes 64 copy reads and 256 scrub writes an event, so one road per 300 cycles cannot be reached.
     - Each hit memory word holds its bank's generation number. Banks are scrubbed only after rst_n and when the number wraps.
     - bench runs workload and wrap
   * - R7
     - medium
     - Register rewrites while roads run: a road is copied with one set and voted with another, and a handshake can catch half-written registers.
     - Staging registers and a commit. The holding set stays fixed until acknowledged. Each road carries its own set to its segment, which gives the set's generation number. Commits with a window outside 1 to 32 or a slope range past 12 bits get ERROR.
     - bench run commit
   * - R8
     - medium
     - First tube 110 with a window of 24: tubes 128 to 133 wrap to tubes 0 to 5 of the same layer, or carry into the layer and bank bits.
     - Windows are clipped at tube 127 in the model and the RTL.
     - bench run edges
   * - R9
     - medium
     - The south gap (569 by 137 um) was given the AHB slave, the crossings and segment_out, which need 107% of it.
     - Compute-side copies sit beside their users. The south units get a region that rises from the gap into the bank band, about 0.13 mm2 at 60 to 65%.
     - placement run and the floorplan check script
   * - R10
     - medium
     - The size estimate's parts add to about 24,000 placed cells, not 30,000, so the outline computed at 16 columns cannot hold 20.
     - NUM_COLUMNS is set from the first synthesis, and the outline is computed from the netlist at that size.
     - first synthesis count and the outline in the specification
   * - R11
     - low
     - The drain was listed as NUM_COLUMNS + 9 stages but the road time used + 10.
     - Every stage is named, the peak read included: 244 cycles at 16 columns.
     - bench run workload (road_cycles)
   * - R12
     - low
     - s0 + (NUM_COLUMNS - 1) ds can leave the 12-bit range, a pass with no points carries both tokens in one slot, and the SRAM read path has 0.8 ns of slack, not 1.1.
     - The slope range is refused at commit, empty passes are defined, and the read path is budgeted at 0.8 ns.
     - bench runs commit and edges, the read path in the placed timing report
   * - R13
     - high
     - With x along the layer and y the layer depth, s = dy/dx. Eight layers at depths 0 to 18200 hit by a track normal to them at x = 10000 give intercepts 2600 apart, so no two votes share a bin and the track never forms a peak. Every track within 45 degrees of the normal is lost, and a model with the same formula agrees bit for bit.
     - x is the layer depth and y the wire position along the layer, so such a track has slope 0. Points are y - r and y + r. The geometry registers are X_LAYER and Y_OFFSET.
     - model self-test (normal track), bench run edges
   * - R14
     - medium
     - Set A is committed, then set B before any seed arrives. The compute side adopted a set only when a seed was accepted, so B was refused, dropped, stalled the bus, or overwrote a set in flight. The first road would be voted with A.
     - The compute side adopts a set whenever the road copy is between seeds. A commit that finds another pending gets ERROR, and STATUS shows pending.
     - bench run commit
   * - R15
     - medium
     - A commit is pending and its request is inside the compute clock's synchronizer when hresetn clears the whole fabric domain, holding set included. The compute side may copy a mixture of new bits, zeros and metastable values.
     - The holding set and the status snapshot have no reset. Only the request is reset, and the holding set is loaded again only once request and acknowledge are both low.
     - bench reset runs over each cycle of a commit handshake
   * - R16
     - medium
     - After either reset in operation, every scan_out pin showed the last flop of its chain, a data flop without a reset, so a chip's four-state simulation saw X on eight outputs of each copy.
     - Every chain ends on a clk register that rst_n resets and whose inputs come only from such registers, moved to the end of its chain with no added logic and the lengths kept.
     - four-state reset simulation in both orders, which fails on the route_3 netlist
   * - R17
     - low
     - The plan placed the slope columns in chain order on a loop, but nothing placed them so. Regions that hold them on a loop cost 0.58 ns of placed slack or more.
     - The placer arranges the columns. Every link is bound by its logic, and the return to pass_control keeps about 0.9 ns of slack once routed.
     - runs place_2 and route_4 (column link report)
   * - R18
     - low
     - The 96 readout wires between the two stages ran along a 100 um channel that kept only 8.6% of its tracks free after global routing, too little for an ECO wire along it.
     - The readout stages sit in regions 250 um high, which keep 20% free.
     - runs place_2 and place_3 (congestion report)
   * - B1
     - high
     - Bins 10 and 11 share a clock gate and have no hold mux. With bin 10 at 5 and bin 11 at 2, a vote in bin 10 writes 6 into both. The next vote in bin 11 reads 6, writes 7 and moves the peak to bin 11, where the model has 6 in bin 10. A hold mux to mend it keeps the 6,100 mux cells of the bins.
     - One gate for each bin and no shared gate. Synthesis keeps 768 bin gates and no bin hold mux: the upper three count bits of all 64 bins of a column load from three shared nets.
     - the locked bench, whose runs vote into neighbouring bins, and the gate count of run route_6
   * - B2
     - medium
     - The floorplan stage derives the die from the netlist at 53%. With some 14,000 um2 less cell area it builds 359 rows, a die of 2069.88 um by 1379.70 um, under the frozen die area and off the die width and height goals.
     - The floorplan stage takes route_4's die and core as fixed figures and reports the starting utilization beside the 53% of the outline's derivation.
     - floorplan check and the die goals in the whole sign-off of run route_6
   * - C1
     - high
     - A later change adds a register field to the AHB-Lite slave, which needs hclk flops, but every spare flop is on clk. A clk spare moved to an hclk leaf in metal sits between clk flops of its chain with no lockup latch, and in shift the hclk tree arrives 0.6 to 1.1 ns before clk's at slow, so the path misses hold, and the floorplan check fails the change of clock.
     - Each cluster in the south region holds a second spare flop on hclk, in the hclk part of chain 0. The spare report gives the reach of each clock's registers to spare flops on the same clock.
     - spare report (reach of the hclk registers), floorplan check (spare flops on hclk in chain 0) and scan shift simulation of run route_7
   * - C2
     - medium
     - A grid that leaves out the readout channel and the gaps between the hit memories, with clusters fixed in the rows before the SRAM pins, pushes the DOUT capture flops off their pins on the tightest path of the block, and a readout stage flop at the top of the west region lies at least 245 um from the nearest cluster, beyond the 200 um reach.
     - The grid covers every standard-cell row outside the macros and their halos, and only the DOUT capture strips hold no cluster.
     - spare report (reach maximum and 99th percentile) and clock tree check (DOUT capture) of run route_7
   * - C3
     - medium
     - A spare clock gate with every input tied fails the CI floorplan check, whose gates need their test enable from scan_en, stops the clock tree report on a gate with no gating check, and leaves the tree step an open GCLK. Joined to a leaf later, the flop behind it arrives about 0.5 ns late with no buffer to mend it, against 0.44 ns of the 0.6 ns skew already spent.
     - A spare gate takes its clock from the tree, its test enable from scan_en and a tied-high enable, and clocks its cluster's flop through a leaf buffer. The gating check and the tree step find the spare gates by name and count them apart.
     - CI floorplan check, clock tree report (skew over every sink, spares included) in the whole sign-off of run route_7
   * - C4
     - medium
     - A later change routes a new wire of up to 200 um onto a small spare input and breaks the antenna ratio. The flow's only remedy adds a diode, which the frozen base layers forbid, so the later sign-off fails.
     - Each cluster holds an unconnected antenna diode for the change to wire up.
     - spare report (diodes by cluster, reach to a diode) of run route_7; the later change's antenna check
   * - C5
     - low
     - The flow's tie repair gives each constant pin of a cluster a tie of its own, about 1,700 ties and 12,300 um2, as large as the reserve, and one tie for a whole cluster drives about ten pins, over the cells' fanout limit of eight.
     - The spare script ties the clusters after the tie repair, at most eight pins to a tie, and the spare area and cell counts include the ties.
     - spare report (ties by value, fanout of each tie) and sign-off electrical check of run route_7
   * - D1
     - high
     - With the model patched to max(k, 3), the case generator's own checks fail before any bench run. Its edge check wants the roads at k = 0 and 1 equal to the road at k = 2 with bad_k clear, and its column check wants pass 3 exponents from 0, which needed k = 2. make stops, so neither the bench nor the coverage of the edge bins runs.
     - The patch moves the generator's edge roads to k = 3 and its exponent ranges to start at 1. R3 names k = 3.
     - patched case generation in CI (make eco1-source), the patched bench on the patched RTL, its synthesis and the ECO's routed netlist
   * - D2
     - medium
     - Rebuilding the two low bits of the loaded exponent is needless. Bit 1 is k[1] or k < 2 before and k[1] or k < 3 after, which differ only at k = 2, where k[1] is 1, and bits 3:2 are k[3:2] in both. Rebuilding bit 1 with its count-down leg would take an exclusive OR and a multiplexer, the only ones of their clusters.
     - Only bit 0 of the loaded exponent, bad_k and the count change.
     - equivalence of the rewired netlist with the patched RTL (make eco1-equiv) and the sign-off equiv and rtl checks of ECO 1
   * - D3
     - medium
     - About twenty cells taken from two or three neighbouring clusters use up their single NAND, NOR, exclusive OR, multiplexer and AOI cells. A register midway between two clusters that both lost their NAND lies 79 + 151 = 230 um from the next free one, over the 200 um reach, and a report that drops used kinds from its set leaves that kind unchecked.
     - No two neighbouring clusters give up the same kind, and an AOI cell or a multiplexer stands in for an AND or an OR. The reach to free spares is measured for every kind that every cluster held at the start.
     - spare report on the ECO 1 layout (four spares from clusters 61, 50 and 47, reach of every kind within 200 um)
   * - D4
     - high
     - make signoff starts by deleting the synthesis and flow folders and runs its own checks on release 1.2's folders and RTL. Reused for the change, it deletes the frozen check's start database, or its clock, vote loop and reset checks judge release 1.2 in place of the change.
     - One run from an empty build: release 1.2 stays in its folders, and the change has its own patched source, synthesis, ECO, extraction, views and sign-off folders, with scan shift, reset and the other own checks on its netlist and parasitics.
     - make signoff (both configurations) and the frozen check of ECO 1
   * - D5
     - medium
     - A pass or fail of the GDS layers below Metal1 against release 1.2 repeats the frozen check's base_layers item, which already fails on any changed cell, place or fill, and the requirements exclude copies of sign-off checks.
     - The own report only lists the layers that differ, as the masks that the chip must remake. The base layers are judged by the frozen check.
     - mask list (make mask-layers) in the run record and the integration notes
   * - E1
     - high
     - Ten hits of an event are in the open bank and its last word has not come. No event is closed, no road is held and no pass runs, so a start is taken at cycle t. hit_ready is a register and is still 1 at t, so an eleventh hit is written at t + 1 while the test owns the memory. The March overwrites all eleven, and the event's segments differ from the model with no flag.
     - A start first drops hit_ready and seed_ready and checks idle one full cycle later, where a hit accepted since the last close makes the side busy. A busy side refuses the start and reopens the ports (interface, Memory self-test).
     - bench run mem_test: a hit offered one cycle later at each start, every start after a hit refused with the ports low for two cycles, segments matching the model
   * - E2
     - medium
     - The status reaches hclk as a snapshot up to ten hclk cycles old. After a second start, the first poll shows the first run's "done, no fail", and a refused start also reads as done.
     - Each start takes a run number, returned with the status that it describes, and busy holds until a snapshot with that number and a final state has arrived.
     - bench run mem_test: two runs in a row read by their numbers, the second with planted faults; run numbers wrapping over 251 refused starts; bench run reset_fabric
   * - E3
     - medium
     - The request and acknowledge scheme takes a request again if it is still high after rst_n. A rst_n within a few clk cycles of the compute side taking a start, before the acknowledge reaches hclk, starts the test again after the reset, and hit_ready stays low for up to 50,000 cycles in place of about 260.
     - The fabric side drops a pending start as soon as it shows the compute side in reset, and a start request that is still high when the compute side leaves reset is acknowledged as not run and starts nothing.
     - bench runs reset_compute (rst_n in each of 48 cycles after a start and during a test) and reset_both
   * - E4
     - medium
     - Inside the macro BIST_EN selects BIST_CLK or CLK as the array's clock (simulation model), and the Liberty model gives BIST_EN no timing check or arc. A BIST_EN change near a clock edge, or BIST_CLK arriving apart from CLK, gives an extra or lost access that static timing cannot see.
     - The macros' BIST inputs stay tied to 0. The test reaches the memories through multiplexers in the wrappers in front of the functional pins, timed like any other path.
     - memory input paths through the multiplexers at both corners (make memory-paths) and the tie-offs read in the routed netlist (scripts/macro_ties.tcl), in make signoff
   * - E5
     - medium
     - With the test on the BIST inputs, a stuck-at 0 on a functional address pin of a hit memory (layer 3 hits overwriting layer 2 words) passes the March, and scan cannot observe pins of a macro that it treats as a black box.
     - The test goes through the functional pins, so the March covers the macro's input path as the function uses it. The logic in front of the multiplexers is left to scan, and its observability in front of the black-box macros is listed open, since no pattern generator on this machine can measure it.
     - bench run mem_test: port A address pin 7 of hit memory 1 stuck at 0, found in M2 at word 128; scan observability listed open
   * - F1
     - high
     - The plan took 1.0 ns, the SRAM libraries' default, as the macros' input range. Every input pin has its own maximum transition, 0.595 ns at slow and 0.38 ns at fast, where its tables end. A bound of 1.0 ns accepts 0.9 ns on a road list's A_DIN at slow, 51% past the last table point, so its setup and hold are extrapolated.
     - Every macro input pin is held to its own maximum at each corner, and the SDC bounds data nets at 1.0 ns, a figure derived from the standard cells' tables (specification, Timing budgets). The road lists' test multiplexers are split, one set at each macro.
     - scripts/macro_pins.tcl at every macro input pin and corner, with and without fill, in make signoff; sign-off electrical
   * - F2
     - medium
     - If the sign-off extraction ignores fill, a stand-in at slow and fast alone leaves the typical corner's clock-pin slew (127.3 ps, limit 150) and power (41.28 mW, goal 42.0) judged without fill, and the hand-off SPEF and models without fill too. About 18% more load on hclk's leaf net breaks the slew limit.
     - The stand-in, a copy with grounded fill, is timed by the sign-off command at all three corners in both modes, power included. The slow model and SPEF come from it, the fast ones from the block without fill.
     - make fill-timing (runs/route_13.rst); views built from both extractions
   * - F3
     - medium
     - Grounded fill gives a hold path's data net its largest capacitance, which delays it and raises the reported hold slack: the worst hold, +0.077 ns at fast into u_hit_mem2 B_ADDR[8], reads better than with floating fill. The fast model's minimum arcs come out late in the same way.
     - Hold at every corner is taken as the worse of the runs with and without fill. The fast model comes from the extraction without fill.
     - scripts/fill_timing.py in make fill-timing
   * - F4
     - high
     - The kit's metal filler fills every gap at 0.42 um from metal (3 um on TopMetal1) and skips only the no-fill marking. A block without it is filled again by the chip's fill of the merged layout, which closes the wider spaces kept around clock and vote loop nets and adds coupling that no view holds.
     - The block's GDS carries the kit's no-fill marking on Metal1 to TopMetal1 over its outline, and no NoMetFiller shape, which would also stop the chip's TopMetal2 fill.
     - make density (marking read back from the GDS); integration notes, Fill and density
   * - F5
     - high
     - The flow platform's stock fill rules list TopMetal2, so a stage that uses them fills the chip's layer with no check failing. Their Metal1 tile needs 4.0 um of height and a row leaves 3.34 um between its rails, so no Metal1 fill goes in any row, and Metal1 reaches about 29% against the 35% global minimum.
     - The project's own fill rules for Metal1 to TopMetal1 from the kit's layout rules, with Metal1 shapes at most 2.5 um tall. The fill stage fails on a fill shape outside those layers, and the density report on any TopMetal2 shape.
     - make density (TopMetal2 empty, Metal1 at 42.6%); fill stage log
   * - G1
     - high
     - The plan declared clk and hclk logically exclusive in capture. The sign-off command accepts exclusive groups only behind a clock mux, and clock groups remove the maximum-delay bound that every crossing keeps, so the capture mode fails the constraint check. The group would also cut scan_en, whose input delay is on clk, from the 816 hclk flops' shift enables, which the mode exists to time.
     - No clock groups. Both clocks run in phase at 40 ns as in shift, the crossings keep their bound and hold false path, and the protocol pulses one clock in each capture cycle, which the specification gives as the reason (Scan test).
     - sign-off in the capture mode (constrained, slack, exceptions); scripts/scan_enable.tcl into the shift enables of both clocks and the clock gates' test enables at both corners, with and without fill
   * - G2
     - high
     - With the SDC's waveform (rise at 0 ns) and inputs changing 0 to 12 ns after the edge, every force of a vector comes after its own pulse, so a capture vector sees the previous vector's inputs and scan_en. The budgets count from the mean clock arrival at the registers, not the port: an input forced at the port's edge arrives 0.76 ns early at fast against 0.092 ns of shift hold, and a strobe 28 ns after the port's edge comes before outputs are valid at 29.86 ns at slow (route_13).
     - Tester waveforms: inputs forced at 0 ns, outputs strobed at 25 ns, clocks pulsing from 30 to 35 ns. The protocol check counts each window from the clock arrival at the port's reference register at each corner.
     - make protocol-check against the shift and capture SDCs at both corners, seen failing on copies forced at 15 ns and strobed at 33 ns
   * - G3
     - high
     - The shift testbench takes only each chain's length and compares scan_out with scan_in delayed by it. A protocol with two cells of chain 0 swapped passes, and every pattern that loads those cells fails on good silicon.
     - The shift simulation reads the protocol's chains, loads a pattern and compares every named cell's output with the file.
     - make scan-shift from views/gannet_sf.stil, seen failing on places 401 and 562 of chain 0 swapped
   * - G4
     - medium
     - The hand-off SPEF is the sign-off command's extraction, which the project does not write, and two of its files differed only in their date line (runs views_1 and fill_1). A rule that dates are fixed when a file is written cannot be met for it.
     - make sets the SPEF's date line to a fixed text when it copies the file into the views, and the record says so. The GDS is written without time stamps. views/gannet_sf.sha256 records every hand-off file, and make release checks it.
     - two builds from empty folders compared file by file (make check-handoff on both), seen failing on a changed file
   * - G5
     - medium
     - The integration notes give the block 1% of the 3% per rail and leave 2% to the chip. A plan target of 3% at the fast corner's current passes a block drop of 2.5% and leaves the chip 0.5%.
     - The block's static drop stays within 1% per rail at each corner's workload current and at the running self-test's current.
     - make supply-current at the slow, typical and fast corners and the self-test at fast
   * - H1
     - high
     - The plan corrected the protocol's ScanCells count (chain 0 named its four lockup latches as shift stages, 964 names against ScanLength 960) and its empty Timing reference, and also asked the ECO's protocol to equal release 2.2's byte for byte. The writer lies outside the patch, so release 2.2's rebuild writes the corrected file too, and its rebuilt check and its release record would both fail against the released protocol.
     - The writer's correction renews release 2.2's released protocol and its line in the release record. The run record gives it as a correction of the file's form with the chains unchanged, and the ECO's protocol is compared with the renewed one.
     - rebuilt check and release record of both configurations; make eco2-checks compares the ECO's protocol with release 2.2's
   * - H2
     - high
     - The fill command fills every layer of its rules inside the given area and keeps no space to fill already there. A refill of each changed net's box with the fill stage's six-layer rules puts new fill on Metal4 to TopMetal1, which the frozen check fails, lands new Metal2 and Metal3 squares 0 to 0.84 um from the fill left in the box, which DRC fails, and drops the 1.0 um guard around clock nets.
     - The refill uses a rules file of Metal1 to Metal3 alone, clears every fill shape of those layers that meets a box first, and builds the guard around clock and vote loop nets again. The stage stops if fill outside the boxes or on Metal4 and up has changed.
     - frozen check with the layers from Via3 up; DRC with the fill; make density; the refill stage seen failing with the six-layer rules
   * - H3
     - high
     - The zero detect of twelve bits needs at least eleven two-input gates, and the south region's clusters hold one cell of most kinds each, so nets reach clusters 150 to 500 um away. ECO 1's route stage, given such nets, changed Via3 to Metal5, and a routed database cannot take a lower top layer, because the router stops at old guides and moves neighbours and clock trunks. The five-mask target had no means, and a rule that no two neighbouring clusters give up the same kind could not be met either.
     - The changed nets are routed in a scratch session read from the DEF, with every other net held as special wiring and Metal3 as the top layer, and spliced into the patched DEF. The frozen check runs before the refill. Picks are bounded by the reach of the spares left, 200 um for every kind.
     - frozen check (layers from Via3 up, nets_rerouted); make mask-layers-check against release 2.2's GDS; make spare-report
   * - H4
     - medium
     - A capture simulation whose reference without delays also applies the protocol's capture vector passes a protocol copy that holds scan_en at 1, because both runs shift one place and every unloaded cell agrees.
     - The reference takes the loaded state directly and applies the capture mode's values from the specification (test_mode 1, scan_en 0, both resets 1, one pulse), not the protocol's vector.
     - make capture-sim at both corners, seen failing on the copy that holds scan_en at 1
   * - H5
     - medium
     - The plan said that nothing else changes. A commit of SLOPE 0x0000_0400 (s0 = 1024, ds = 0) is accepted by release 2.2, which then votes with slope 1024 in every column, and refused by release 2.3, which keeps the set in force. The bench's accepted ds = 0 case would make every commit check after it fail.
     - The rule of equal behaviour holds for sequences without a commit of ds = 0. The patch moves the bench's ds = 0 case to the ERROR response and rewrites SLOPE before the checks that follow it.
     - the patched bench on the patched RTL, its synthesis and the routed ECO netlist (make eco2-function, sign-off of gannet_sf_eco2)
   * - I1
     - high
     - The plan removes the ECO 2 limits file from the head while the lock still holds it, and every locked file needs an equal copy in the project, so the lock check would fail on every landing. The checks to be seen failing on route_15's layout need a database that only the ECO 2 rules, which also leave the head, can build.
     - The lock holds the block's limits and the testbench alone. A check is seen failing on release 2.3's database rebuilt from e1e2678 in a clone of its own, or on a first trial of release 3.0 without the fix.
     - lock check of route_16; the spare tie check and the memory path report's hold bound, each failing on trial 1 of release 3.0 (4f93f17), a layout of the new RTL with router-laid ties and no added hold margin (runs/route_16.rst)
   * - I2
     - high
     - The plan asked for at most 2,600 tree cells, 10% less clock power and 40.5 mW. Release 2.0's tree had 2,511 cells and drew 8.46 mW against release 2.1's 8.05 mW with 4,177 cells, and buffer-only trees with strong leaves cost more (9.41 against 8.00 mW, route_13). A 10% cut of 8.05 mW gives 40.59 mW, over the 40.5 mW target, and hold buffers add power.
     - The trees stay as release 2.3 builds them. The cell and power targets go. The run record splits the tree by role and the clock power by part, and the power goal of 42.0 mW stands with any rise over route_15 traced.
     - make clock-split in route_16; sign-off power with and without grounded fill; power groups of route_16 against a rebuild of release 2.2 (runs/route_16.rst)
   * - I3
     - medium
     - The plan put the leaf floor at about 1,100 for some 8,500 sinks. The flow gives each gate that drives ten flops or fewer a buffer of its own, so the 768 bin gates alone take 768 leaves, and the other 5,428 sinks at most eight a leaf need about 680 more, some 1,450 leaves before any upper level.
     - The cell target goes (I2). The split counts the bin gates' leaves apart.
     - make clock-split in route_16 (specification, Scan and clock gating)
   * - I4
     - medium
     - The slew targets were with the fill counted and the insertion delay bound (1.80 ns) without it. With grounded fill route_15's mean clk arrival at slow is 1.863 ns, so read on that basis release 2.3 fails its own bound. Port budgets count from this mean arrival and the chip balances its trees to it.
     - The insertion delay is reported on both bases (1.80 ns without fill, 1.86 ns with grounded fill at slow), and a change of more than 50 ps goes to the chip in the integration notes.
     - make clock-split on both extractions in route_16; integration notes, Release 3.0
   * - J1
     - medium
     - The slot registers have no load condition in release 3.0 and load on every clk edge. When pass 1's last point leaves column 0 and the drain cycles begin, the ungated slot_intercept takes the empty head stage's value while a correct gate keeps the last point's, so a proof of equal words fails on a correct gate and passes only on a gate held open.
     - A word without a hold mux is proved through the unit's observable state (valid bits, tokens, vote flag, bin index where the flag is set, bins, peaks, compare chain), seen failing on an enable one cycle late. Every word gated in release 3.1 had a hold mux (the counters' hold is the add of zero) and the slots stay ungated, so each gate is proved word by word against the release 3.0 text, and each proof is seen failing on an enable one cycle late and on one that misses a load case.
     - make gate-proof and make gate-proof-bad in CI; the register power table of route_16 (the slots' net gain, runs/route_17.rst)
   * - J2
     - low
     - A road takes 236 cycles at 12 columns and every column receives a point in 192 of them, so slot gates would be open in 81% of the clk edges and give back about 0.9 mW, not the 4 mW of a word that loads rarely. The table was to come from the extraction without fill (41.447 mW) while the target counts the grounded fill (41.942 mW).
     - The configuration copy on clk, the hclk words and the status snapshot with its counters are the levers, the slots are gated only on a net gain, and the table is built on the grounded fill with each word's expected saving from its clock and load share.
     - make register-power on route_16 and route_17, both on the grounded fill (runs/route_17.rst)
   * - J3
     - low
     - +0.874 and +0.419 ns are the worst setup at slow without fill, while +2.123 and +1.599 ns are the vote loop with grounded fill. route_15's vote loop without fill was +2.185 ns, so the fall of 0.524 ns is not on one basis.
     - Both paths are given on both bases, and each pair is compared on one basis.
     - the path trace of route_15 and route_16 (runs/route_17.rst)
   * - K1
     - high
     - vote_bin is a register on the ungated clk, and the next flop of its chain is usually a bin flop, whose scan input is then a load of the protected index net. Shift hold at the fast corner needs buffers on that branch, so a tree of at most two buffers to every load either fails its stage or leaves shift hold unrepaired.
     - The two-buffer rule covers the functional loads. A scan input on such a net is split off before the tree behind a buffer of its own, whose net stays open to hold repair (79 in route_18).
     - the tree check after every layout stage, seen failing on route_17's databases; shift hold at fast in sign-off (route_18)
   * - K2
     - high
     - The 40 um window before an SRAM's inputs holds its capture strip and test multiplexer rows, regions that keep repair cells out, and the two-row capture strip at 0.5 density leaves about 3,000 um2 free, some 11% of the window, so the 10% target passes with every usable row full. The filler cells leave no site free, so "through every stage" cannot hold.
     - The window starts at the outer edge of those regions (or of the halo), counts only sites open to repair cells, and is measured before the filler cells.
     - the free sites of each window after every stage (runs/route_18.rst)
   * - K3
     - medium
     - The plan took each tied input to have a tie of its own, while 6,263 reset pins share 926 ties up to the fanout limit and each SRAM pin keeps its own tie. Sharing could not cut the count, and the cell target of 36,000 rested on it.
     - The ties stay as they are. The cell target becomes no growth over route_17's 37,685, with the added cells traced by class and cause before and after.
     - make buffer-table on route_17 (rebuilt with the stages' records) and on route_18 (runs/route_18.rst)
   * - K4
     - medium
     - The plan placed the fan-out trees in each column's region, but the floorplan has no regions for the columns, and route_16's column 8 spanned 1,048 um against route_17's 459 um.
     - A column's area is the bounding box of its bin flops after global placement, and the run record gives each column's span. The columns stay without guides or regions, since every column meets the loop target without them.
     - the vote loop report by column, with span and buffers in series (runs/route_18.rst)
   * - K5
     - medium
     - The power target of 36.9 mW left 1 uW over route_17's 36.899 mW while the block is placed anew and its trees rebuilt, which alone added 0.39 mW in route_16.
     - Power stays at most 39.0 mW, the target of record, and its change against route_17 is given by class and traced.
     - sign-off power with grounded fill and make buffer-table (runs/route_18.rst)
