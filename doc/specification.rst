Gannet-SF specification
=======================

Gannet-SF refines the seed roads of one drift-tube station into track segments for the second stage of a muon trigger. The hits of an event are stored by tube in four hit memories. For each seed, the tubes inside the road are copied to a road hit list, and every hit is voted at both ends of its drift distance into a Hough array of slope columns by intercept bins. Three passes are made over the list, each with bins half as wide as the last and centred on the previous peak, and the final peak leaves as a 64-bit segment. The block is hardened once, flat, as the level ``gannet_sf``, and the chip instantiates it four times, once for each station of a detector sector.

What is seen at the ports and registers, including the arithmetic of a segment, is given in the Gannet-SF interface document. This document gives the structure, the schedule, the floorplan and the budgets.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock port
     - SDC clock
     - Period
     - Domain
   * - clk
     - clk
     - 8.316 ns in func, 40 ns in shift and capture
     - compute: every unit except the AHB slave and the fabric side of the crossings
   * - hclk
     - hclk
     - 25 ns in func, 40 ns in shift and capture
     - fabric: AHB slave, staging registers, fabric side of the crossings

The compute clock is three times the 40.079 MHz bunch-crossing clock. clk and hclk are asynchronous in func. Setup uncertainty is 250 ps and hold uncertainty 50 ps in every mode. In func, test_mode and scan_en are 0. The two test modes, shift and capture, are described in Scan test.

rst_n is asserted asynchronously and released through a two-flop synchronizer (reset_sync), which test_mode bypasses. hresetn resets the fabric domain directly, because an AHB-Lite slave must answer the first transfer after reset. The chip releases it synchronously to hclk, so it has an input delay on hclk and its recovery and removal are timed. The readout stages have no reset.

Each reset alone: rst_n clears every compute register with a reset and leaves every fabric register alone, and the fabric side's status copy shows the compute side's reset values as the interface document gives in section Resets, with its limit for a stopped hclk (Configuration crossing). hresetn clears the fabric side and leaves the compute side, a running self-test and the holding set alone; the status copy reads 0, with busy 1, until the first snapshot after it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - hit_writer
     - clk
     - accepts hits, writes them by tube into the open bank of their layer pair's hit memory, closes the bank on last, scrubs banks after rst_n and when a generation number wraps
   * - hit_mem (4)
     - clk
     - RM_IHPSG13_2P_512x32_c2_bm_bist; address {bank, layer[0], tube}; port A writes hits, port B reads and scrubs
   * - coarse_scan
     - clk
     - for each seed, reads the window of each layer from all four hit memories in parallel, computes the wire positions, merges the four streams and writes the road list
   * - road_list (2)
     - clk
     - RM_IHPSG13_2P_256x32_c2_bm_bist; port A written by coarse_scan, port B read by the vote head; the two alternate between roads
   * - vote_head
     - clk
     - reads the road list, forms the two points of each hit, computes p = s0 * x and d = ds * x with two exact 12 x 16 multipliers, and b'_0
   * - slope_column (NUM_COLUMNS)
     - clk
     - one stage of the subtract chain, the bin index and road check, the bank of 64 four-bit bins in flops with its running peak, and one stage of the best-column compare chain
   * - pass_control
     - clk
     - orders roads and passes, holds each road's configuration, computes each pass's low edge, keeps the two segment credits
   * - segment_out
     - clk
     - builds the segment and holds it in a two-entry output buffer
   * - ahb_slave
     - hclk
     - AHB-Lite registers, staging set, commit checks and ERROR responses
   * - config_cdc
     - both
     - holding set and commit handshake; the compute-side copy of the configuration
   * - status_cdc
     - both
     - counters, and the snapshot handshake that brings them and the status fields to the fabric side
   * - mem_test
     - clk
     - memory self-test: start handshake and idle check, address sequencer, data and expected-data generator, fail bits and first fail, behind its own clock gate
   * - readout_pipe
     - clk
     - two flop stages from rdo_in to rdo_out
   * - clock_gate, sync_2ff, reset_sync, hit_mem, road_list
     -
     - the only modules that instantiate kit cells or macros

NUM_COLUMNS is the sizing parameter, 12 to 20. Its value and the reason for it are given under Size.

Vote pipeline
-------------

A point is a pair (x, y): x is the depth of the hit's layer and y is the wire position minus or plus the drift distance. The vote head reads one road list word every two cycles and sends one point a cycle into the chain. Its stages are:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
     - Work
   * - road list read
     - 2
     - address register, then the DOUT capture flop at the macro's pins
   * - point
     - 1
     - y - r or y + r, x from x_layer, 16-bit range check
   * - multiply
     - 2
     - p = s0 * x and d = ds * x, exact, 28-bit products
   * - head
     - 1
     - b'_0 = (y - L) * 2048 - p, 35 bits
   * - chain
     - NUM_COLUMNS
     - column c holds b'_c and d, and passes b'_c - d to column c + 1
   * - vote
     - 1
     - the bin update in column c
   * - peak read
     - 1
     - the end token passes the column's peak into the compare chain
   * - road update
     - 2
     - the best column leaves the last column; pass_control computes the next low edge

Each point moves one column a cycle, carrying b'_c, d, the pass exponent kn, a valid bit and the pass tokens (start on the first point of a pass, end on the last). In column c the bin index register is loaded from b'_c one cycle ahead of the vote. It holds the bin j = b'_c[kn + 16 : kn + 11], a flag that is set when the point is valid and 0 <= b'_c < 2^(kn + 17), and the tokens. The tokens therefore act in the vote stage, in step with the votes.

The vote loop is one cycle, because successive votes land in the same bin. It runs from the bin index register through the 64-way read mux and the saturating increment into the bin registers, and through the peak compare and update. Nothing else enters it from outside. The 64 bins of a column share one increment result, and each bin is written through a clock gate of its own.

The clear of a pass is part of its first vote. A slot with the start token reads 0, writes its bin to 1 (if its vote lands) and every other bin to 0, and sets the peak to that vote alone, or to count 0 in bin 0. The end token reads the peak in the cycle after the pass's last vote and passes it into the compare chain, which runs beside the subtract chain one stage behind. A new pass can therefore follow the last one through the chain with no empty slot and no lost vote. A pass with no points is a single slot that carries both tokens and no vote.

The compare chain keeps the highest peak and, on equal peaks, the earlier column, so the best column leaves column NUM_COLUMNS - 1 with the end token. The columns are not placed in chain order. Every link of the chain is bound by its logic, chiefly the 35-bit subtract, rather than by its wire, so the placer is left to arrange the columns (see Floorplan). The result therefore returns to pass_control and segment_out over a wire of about 800 um, which keeps about 1 ns of setup slack once routed (run place_2).

Each column has a clock gate that opens in a cycle in which a vote lands in the column or a start token arrives. Below it each of the 64 bins has a gate of its own, which opens when the vote lands in that bin or a start token arrives. The bin registers have no hold mux. Every bin takes the column's shared next count on its own clock, and a start token writes 1 to the voted bin and 0 to every other. A gate is never shared by two bins, because a shared gate would write the voted count into the other bin as well. The enables are decoded from the bin index register, the hit flag and the start token, so the loop gains no path through a gate. The peak registers stay on the column clock with an enable of their own, and the compare chain registers of each column are clocked through a gate that opens with the end token.

Schedule and throughput
-----------------------

A pass's first point is issued exactly NUM_COLUMNS + 10 cycles after the previous pass's last point, counting the cycle in which pass_control loads the first road list address. Votes are the bottleneck: one point a cycle, two points a hit, three passes. A road of 32 hits takes 192 vote cycles. Pass 2 and pass 3 need the best bin of the pass before, so each waits for the pipeline to drain, NUM_COLUMNS + 10 cycles (the stages of the table above, less the chain's NUM_COLUMNS). The next road's pass 1 needs nothing from the last road and follows its pass 3 at once. A road of 32 hits therefore takes

    192 + 2 * (NUM_COLUMNS + 10) cycles,

236 at the chosen 12 columns (244 at 16 and 252 at 20), against 300 required. The testbench measures the figure over the sustained workload (road_cycles).

The road is copied into the idle road list while the previous road is voted. coarse_scan reads one tube address a cycle from all four hit memories in parallel, so a 32-tube window takes 64 reads in each memory, and writes at most one road list word a cycle. A road of 32 hits is copied in under 110 cycles.

Segments and credits
--------------------

The segment buffer has two entries, held as two credits by pass_control. A road takes a credit when its pass 1 starts and returns it when its segment is taken on seg_valid and seg_ready. A road starts only while it holds a credit, so a pass never stalls once started and no segment is lost while seg_ready is low. A no-road seed takes no credit.

Hit memories
------------

Each hit memory holds two banks of 256 words, one for the open event and one for the closed event. A word holds r in bits 11:0 and its bank's generation number in bits 19:12. The generation number of a bank counts 1 to 255, and the bank takes the next one when it is released. A word whose generation differs from its bank's is empty, so no scrub is needed between events. Both banks are scrubbed to generation 0 after rst_n, before hit_ready rises, and a bank is scrubbed again only when its number wraps from 255 to 1. A scrub uses port B, which the closed bank does not need then. The seed marked last (or no road) releases the closed bank once its road has been copied.

Configuration crossing
----------------------

Register writes go to staging registers in the fabric domain. A commit copies them into a holding set, raises a request, and then never loads the holding set again until the request and its acknowledge are both low. The request passes sync_2ff into clk. The compute side adopts the whole holding set at the first cycle in which coarse_scan is between seeds, raises the acknowledge, and drops it once the request has fallen. The acknowledge returns through sync_2ff to hclk. The holding set's data flops have no reset, so neither reset can change them while the other side may be copying them. hresetn clears only the request, and rst_n only the acknowledge and the compute-side copy.

The compute side keeps the window, offsets and pitch at coarse_scan, and passes s0, ds, x_layer and the generation on with each road. coarse_scan holds a road's descriptor, set included, until pass_control accepts it as the road's first point enters the head stage. The vote head loads each road's s0, ds and x_layer as that first point reaches the stage that uses them, and segment_out keeps a copy of the segment's fields from the start of pass 3, because the next road's points may already follow in the pipeline.

The status crossing works the same way in the other direction. The fabric side requests a snapshot, the compute side copies the counters and status fields into a held set that has no reset and acknowledges, and the fabric side loads its copy while the synchronized acknowledge is high. rst_n can cut an acknowledge short while the fabric side still loads, so the compute side takes no snapshot for 16 cycles after rst_n. The compute side's reset state crosses beside the snapshot: holdoff_done, which rst_n clears and which rises when those 16 cycles have passed, enters hclk through its own sync_2ff (reset by hresetn). While the synchronized copy is low, the clock gates of the fabric side's copy open and every field takes the value that rst_n gives the compute side (ready 0, generation 0, counters 0, self-test not run with run 0 and no fail), until the first snapshot after the holdoff. A read, busy and the drop of a pending start thus see a compute reset through hclk registers alone, and a rst_n of two clk cycles still lasts at least 18 clk cycles there; when they see it, and when a stopped hclk hides it, the interface document gives in section Resets. The fabric-side acknowledge synchronizer of the configuration crossing is not reset by hresetn, because a cleared one would let a new commit meet an acknowledge of the last one and be dropped.

Every crossing is a sync_2ff on a request, an acknowledge or the compute side's reset state, or held data that is stable for at least two cycles of the receiving clock before it is sampled. The held-data paths are bounded by set_max_delay at one period of the faster clock.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - u_hit_mem0 to u_hit_mem3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - layer pairs 0 to 3, two event banks of 256 words
   * - u_road_list0, u_road_list1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 702.83 x 136.97
     - road hit lists, alternating between roads

Clock to DOUT at the slow corner is 6.56 ns (512 words) and 5.25 ns (256 words), so DOUT is captured by a flop beside the pins with no logic between. The BIST inputs are tied inactive, A_DLY and B_DLY are tied to 1, and MEN is forced low while scan_en is high. Each wrapper has a test multiplexer in front of the macro's enables, addresses and data of both ports, which mem_test selects while a test runs, and the scan_en gating of the enables follows the multiplexer. Synthesis shares the multiplexer cells of inputs that are common to several macros in operation. The macros take 0.795 mm2.

Memory self-test
----------------

mem_test tests the six SRAMs through their functional pins, all six in parallel, on a start from the fabric side (interface, Memory self-test). The macros' own BIST inputs stay tied to 0. Inside the macro BIST_EN chooses BIST_CLK or CLK as the array's clock, and the Liberty model gives BIST_EN no timing check, so static timing could not hold a test that used them (design review, E4). Through the functional pins the test also covers each macro's input path as the function drives it, including a stuck address pin, which scan cannot observe in front of a macro that it treats as a black box (E5).

The algorithm is March C- with six elements and ten operations per word:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

It runs four times, on a solid and a checkerboard background with writes through port A, then on both backgrounds with writes through port B. Every read uses port B, the port that the function reads with. On the solid background value 0 is a word of zeros and value 1 a word of ones. On the checkerboard, value 0 at address a has bit j equal to (a + j) mod 2 (0xAAAA_AAAA at even addresses, 0x5555_5555 at odd ones) and value 1 is its inverse. After the fourth run a clear writes 0 to every word of every memory through port A in rising address order, which leaves the hit memories as the scrub after rst_n does. Every cell is thus written 0 and 1 through each port that the function writes with and read through the port that it reads with. Port A's read path and the byte mask are not used by the function and are not tested. The logic in front of the test multiplexers is left to scan, and its observability in front of the macros is not measured (E5).

One address sequencer counts 512 words for all six memories. The road lists take part in each access whose address is below 256 and take its low eight bits, so in the pipelined elements port A of a road list still writes word 255 in the cycle after the sequencer has passed 256. In the runs through port A a read and its write are pipelined: in cycle k of M1 to M4 port B reads word a(k) and port A writes word a(k - 1), so each of these elements takes 513 cycles and both ports of every macro are active in most cycles. In the runs through port B each word is read in one cycle and written in the next, so M1 to M4 take 1,024 cycles. M0, M5 and the clear take 512 cycles. The elements follow one another without a gap. Two ports never address one word in one cycle: the pipelined write trails the read by one word, and a read of the word written in the cycle before is a read after a completed write.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - run 1, port A, solid
     - 512 + 4 x 513 + 512 = 3,076
   * - run 2, port A, checkerboard
     - 3,076
   * - run 3, port B, solid
     - 512 + 4 x 1,024 + 512 = 5,120
   * - run 4, port B, checkerboard
     - 5,120
   * - clear
     - 512
   * - memory access in all
     - 16,904

The start is taken at a clk edge E0, hit_ready and seed_ready are low from E1, and the idle check decides at E2. The first access is made in the cycle after E2 and the last at E2 + 16,904, at which the state becomes done: 16,906 cycles (0.141 ms) from E0, against a limit of 50,000. The ports reopen one cycle later.

mem_test drives the addresses, enables and data of every macro from registers, and the wrappers' multiplexers choose them while its test-select register is high. Because all bits of a test word follow two values (even and odd bits), mem_test sends two data bits for each port and two expected bits, and each wrapper spreads them over 32 bits. A read's data is compared at the wrapper's existing DOUT capture register: the read is made in cycle c, DOUT is captured at the end of c + 1, and the comparison of the captured word with the expected bits, which mem_test delays by two cycles to match, is registered in mem_test at the end of c + 2. The DOUT nets gain no load except where the function leaves a bit unread (bits 31:20 of a hit memory word and bit 31 of a road list word), whose capture flops synthesis dropped before and which the comparison now keeps. mem_test keeps a fail bit for each memory and the first fail (memory, port of the write, element, background and address, delayed with the read).

mem_test sits behind its own clock gate, which is open only while a start is being handled or a test runs, so its registers cost no clock power in operation. The start request and its synchronizer, and the acknowledge, use the request and acknowledge scheme of the configuration crossing, and the result reaches the fabric side in the status snapshot. Every test path is timed at clk in the functional mode, with no exception. Every new register is a scan register.

During a test both ports of the six macros can be active in every cycle, against about one access in a few cycles in operation. The power of a running test is measured over cycles 1 to 255 of M1 in the checkerboard run through port A, where every port of every macro is enabled in each cycle and the data inputs toggle in each cycle, and the static IR drop at that power is held to 3% on each rail, as in operation.

Floorplan
---------

The outline is a rectangle 1.5 times as wide, west to east, as it is high. Utilization is the standard-cell area of the netlist after scan replacement (no tie, tap, tree or repair cells) plus the macro area, over the core area, and starts at 53%.

From north to south:

1. North hit strip: u_hit_mem0 in the north-west corner and u_hit_mem1 in the north-east corner, pins facing south. The north edge between them carries the hit and seed pins.
2. Hit channel, about 150 um high: the capture flops of all four hit memories, hit_writer and coarse_scan, and from release 2.0 mem_test in a region 125 um wide in the middle of the channel, between the macros' halos. Its nets to the road lists run south through the gap between the south hit memories and the bank band.
3. South hit strip: u_hit_mem2 at the west edge and u_hit_mem3 at the east edge, mirrored so that their pins face north into the hit channel. The gap between them joins the hit channel to the logic below.
4. Readout channel: rdo_in pins on the west edge and rdo_out pins on the east edge at this height, in bit order, with the two readout stages along the channel. The stages' regions are 250 um high, which spreads the bus wires between them over the channel's height. With regions 100 um high only 8% of the horizontal tracks across the channel stayed free after global routing at its narrowest point (run place_2), and at 250 um 20% stay free (run place_3).
5. Bank band: the vote head and pass_control in the middle of the band, with the slope columns around them. The placer arranges the columns without regions. Each bank forms a compact group, the banks lie roughly in chain order around the head, a few of them in the gap between the south hit memories and in the hit channel, and the chain registers of every column gather toward the head (run place_2).
6. Road list strip: u_road_list0 in the south-west corner and u_road_list1 in the south-east corner, pins facing north. The south edge between them carries the segment, AHB, clock, reset and test pins. segment_out, ahb_slave and the fabric side of the crossings sit in a region that rises from this gap into the bank band at 60 to 65% density, since the gap alone (569 um by 137 um) cannot hold them.

The outline follows from the netlist after scan replacement at 12 columns: 689,804 um2 of standard cells (without tie, tap, tree or repair cells) and 795,134 um2 of macros, 1,484,938 um2 in all, give a core of 2.809 mm2 at 53% (2058.24 um by 1364.58 um). With a margin of 11.34 um (three rows) on each side the die is 2080.92 um by 1387.26 um (2.887 mm2), 1.5 times as wide as high. These figures come from the placement run recorded in runs/ as place_1. The RTL is frozen at this size and outline. Since release 1.1 the floorplan stage takes this die and core as fixed figures instead of deriving them from the netlist, because the clock-gated netlist has about 42,000 um2 less cell area and would give a smaller die (design review, B2). Its starting utilization is 51.4% of the same core (648,042 um2 of standard cells, run route_6), beside the 53% of the derivation, which still stands. The memory self-test of release 2.0 raises it to 52.3%. The die width and height stand as goals in the sign-off configuration, and a change of the RTL now needs a reason from a report, a review or a failing test. The RTL freeze was reopened for release 2.0's self-test, for release 2.1's split of the road lists' test multiplexers, by release 3.0 for release 2.3's two register rules alone (ECO 2), and by release 3.1 for the clock gates of the configuration and status words alone, with the register power table of route_16 as the reason (Scan and clock gating). The outline stayed frozen each time.

The pins stay where release 1.0 placed them, since the chip's top level is routed to them, and the floorplan stage reads their places from a copy of that release's pin order view.

Every signal pin of the SRAMs lies on its south edge, so the north macros are placed R0 and the south hit strip and the road lists MX. Each macro has a strip of whole rows in front of its pins that takes its DOUT capture flops, each with its data pin at the x of its DOUT pin (from release 3.3; before, the flop's middle), and reaches one flop beyond the macro's ends. A second region two rows deep, further out in front of the macro's address and enable pins, takes the test multiplexer cells that load only that macro. Hold buffers before the multiplexers join their region, and a region of one row filled to 97-100% in route_16 and in trials of release 3.2, where hold repair then found no room for its cells (RSZ-9913), so from release 3.2 the region has two rows. Synthesis merges the multiplexers of inputs that several macros share in operation (the hit memories' port A address and data, their port B data, and the road lists' port A), and those cells are left to the placer. The comparison gates of each wrapper stay with its capture flops, and mem_test's region takes its registers and the gates whose inputs and loads all lie in it. The first readout stage sits in a region at the west edge and the second at the east edge, so the long wire across the block falls in the full period between them. The south region takes the registers of the south units and every gate whose loads all lie in the region or on its ports, and is sized from their area and that of its spare clusters (about 0.09 mm2 at 12 columns).

In front of each macro's input pins lies a window kept for later repairs: the rows from the outer edge of its capture strip and test multiplexer regions (or of its halo, where it has none) to 40 um beyond, over the span of its input pins. Only the sites that repair cells may use are counted (none inside a region, under a hard blockage or under a fixed cell), and a site is free when no cell other than a filler stands on it. During global placement a density screen of 75% lies over each window. Its figure comes from the hold buffers that the layout puts there and from the loop's repair. A window counts about 14,000 sites, and after global routing route_16 had up to 67 hold buffers in one window (u_hit_mem2's), of the 402 that its global route stage placed before hold repair found no room. Room for four times as many buffers of five sites is 1,340 sites, about 10% of a window. The vote loop's trees stand in the columns, away from the windows, and 5% is left for the repairs that follow them. With the 10% that each window must keep free after the ECO stage, 25% of the window stays free of placement. The legalizer takes a blockage with a density as a hard one, so the screens are removed before the cells are legalized, and the free sites of each window are reported after every stage (``memory_room_STAGE.txt`` in the build folder). From the ECO stage on, a stage fails where a window keeps under 10% of its counted sites free.

The vote loop's fan-out nets are given buffer trees from the places of their loads, after global placement, and the block is placed once more with the trees in it. The nets are found by query: every net on the way back from the data pins of the bins and the peak that serves more than eight pins (the fanout limit) through buffers, and the bin index register's own nets, 517 nets in all. The placer's repair leaves them, and so do the later repairs, which a check after every stage enforces. A net whose loads the driver and at most two buffers can serve gets one level of buffers, with the loads nearest the driver on the driver itself. Other nets get groups of at most eight loads by place, each behind a buffer at its middle, and one or two buffers beside the driver where the groups are more than the driver may take or the loads lie over 120 um apart. A net of the bin index register whose loads lie far off takes one buffer beside the register. At most two buffers stand between a driver and any functional load. Buffers are sized up one size at a time while their output slew at the slow corner is over 0.15 ns, and so are the nets' drivers. A scan input on such a net is split off behind a buffer of its own, which hold repair may pad (design review, K1). The bin index registers stand among the loads of their outputs, since the placer had drawn some of them toward the vote head, 700 um from their columns. A column's area is the bounding box of its bin flops, and the columns are placed without regions (design review, K4).

Macros are unrotated (R0, or MX where the pins face north as above), on the manufacturing grid, with a placement halo of at least 20 um. The power grid has Metal1 followpins, Metal5 straps running east to west and TopMetal1 straps running north to south, which are the block's supply pins. Each macro gets Metal5 straps across its Metal4 supply pins. Signals route on Metal1 to Metal5 and TopMetal1, and TopMetal2 is left to the chip. Static IR drop is at most 3% on each rail.

The clock tree of clk starts at the south edge and is balanced to a skew of at most 0.6 ns over every compute register and the macros' clock pins. The clock of each DOUT capture flop arrives no earlier than its macro's. hclk has its own small tree.

The flow names the trees' cells, because the tree builder's own choice changed with no setting changed: release 1.2's trees were mostly inverters, and in release 2.0 the self-test's clock gate alone turned the builder to buffers, with buf_2 leaves (runs/route_13.rst). The root is a buf_16, for the long wire from the port. The tree may use buffers and inverters of sizes 2 to 16, since an inverter stage has about half a buffer's delay, and the leaves buffers and inverters of sizes 2 to 8, because size 1 is too weak for a leaf's wire. The registers of the south units, mem_test and the readout stages lie in placement regions, which keep other cells out, so a leaf that drives them alone is placed at their centroid inside the region and joins it. Otherwise a leaf lands at the region's edge, and in release 2.0 hclk's leaf at u_config_cdc.hold_x_layer[33] drove 278 um of wire, which gave the block's worst clock-pin slew (127.3 ps at typical). Every pin of the trees stays within 0.24 ns at the slow corner, about 1.6 times the sign-off limit of 150 ps at typical, and scripts/clock_tree.tcl measures it.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at the slow corner with 5% OCV and 250 ps uncertainty
   * - hit memory DOUT to capture flop
     - 6.62 ns clock to DOUT (0.2 ns clock slew), 0.33 ns derate, 0.25 ns uncertainty and 0.30 ns setup leave about 0.8 ns for wire and skew. This is the tightest path.
   * - vote loop
     - estimated at 3.5 ns in the plan; at placement it left 1.78 ns of slack at the slow corner (run place_1), reported on its own at every corner
   * - north inputs to the first flop
     - 8.316 - 3.3 - 0.25 = 4.77 ns
   * - last flop to seg_data
     - 8.316 - 4.2 - 0.25 = 3.87 ns
   * - readout stages
     - 4.37 ns at each end, a full period between the stages
   * - AHB
     - 25 - 10 - 0.25 = 14.75 ns

There is no false path inside a clock.

The flow repairs setup after the tree and after the first global route to 0.4 ns at slow on its own estimates. The metal fill, which the flow does not see, cost the vote head's product adder, a path of about 40 small cells, 0.27 ns at slow, and sign-off's extraction read that path 0.09 ns slower than the flow's (trial 1 of route_19, where a margin of 0.05 ns left +0.155 ns with grounded fill).

The SDC bounds the transition of every data net of clk and hclk at 1.0 ns, in both modes and at every corner. The standard cells are characterized for input transitions from 0.0186 ns to 2.5074 ns at all three corners, and every output pin carries 2.5074 ns, the end of that range, as its limit. At the top of the range the delay and transition tables step from 0.6408 ns to 1.263 ns and 2.5074 ns, and the flip-flops' setup and hold tables from 0.51636 ns to 1.263 ns and 2.5074 ns, so a transition past 1.263 ns is timed across one step of 1.24 ns. 1.0 ns stays about 20% under that point, which is the load that metal fill adds at most to a net (run fill_1). One figure serves the three corners because the slow corner binds: on the routed block a net's transition at typical and fast is at most 0.77 and 0.62 times its transition at slow. The SRAM inputs keep their own limits, the ends of their tables, which the timer applies at each pin: 0.5952 ns at slow, 0.476 ns at typical and 0.38 ns at fast. Their BIST inputs, A_DLY and B_DLY carry 1 ns with no table and are tied. Release 2.0 had 360 nets over 1.0 ns at slow, the worst a clock gate's enable at 2.13 ns.

The timing corners read these Liberty models, in sign-off, in the flow and in the views alike:

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C

The kit has no SRAM model at -40 C, so the fast corner reads the SRAMs at -55 C. The SRAMs' hold times at their data, address and enable pins grow toward the slower conditions (at A_DIN, for the fastest edges, 0.396 ns at -55 C and 1.32 V, 0.504 ns at 25 C and 1.20 V), so at -40 C they are probably a little longer than the model gives. Release 2.3's worst hold path at fast ended at a road list's A_DIN with 73 ps of slack against a hold time of 0.357 ns read from the -55 C model, and kept it only if the memory's hold time at -40 C were at most 73 ps longer, which the kit's data cannot confirm. From release 3.0 every SRAM input, from the function and from the self-test, keeps at least +0.10 ns of hold slack at fast beyond the 50 ps uncertainty, with and without the fill. The layout's constraints give the SRAM clock pins 0.15 ns of hold uncertainty, so that hold repair works to that bound, and the memory path report holds it: in route_16 the worst SRAM input keeps +0.162 ns from the function and +0.217 ns from the self-test without fill, and +0.166 and +0.218 ns with grounded fill.

The SRAM inputs' slew limits (0.5952 ns at slow) lie far under any library pin's, and the flow's repair sizes only a pin's own driver. After the first global route the flow therefore sizes up each inverter or buffer that slows an input of an SRAM input's driver past 0.3 ns at slow (84 cells in the layout of route_16). A trial layout had left a hit memory's address input at 0.55 ns behind a weak inverter on a long net, which the ECO stage could not mend.

The metal fill adds most to long nets. In the ECO stage a net from an input port's buffer that runs over 1 mm takes a buffer at its middle: scan_in[7]'s buffer drove 1.3 mm to its chain's first flop at 1.22 ns of slew at slow with the fill as grounded metal (build of 20f68d6), over the 1.0 ns bound, and hold repair keeps that buffer small, since the path needs its delay.

Scan and clock gating
---------------------

Every flop is a scan flop (sg13g2_sdfrbpq_1 or larger) in eight chains balanced to within one flop. The chains are stitched by location after a first global placement, and each starts and ends on a clk flop. A chain that changes clock has an sg13g2_dllrq_1 lockup latch at the change. A flop whose output feeds only the data pin of another flop on the same clock, as a synchronizer stage does, is followed by that flop in its chain, so no chain ends on a synchronizer's first stage. A flop that feeds only a flop on the other clock, such as a gated holding word and its copy in force, is chained apart from it, since a chain changes clock only at a lockup latch. Clock gates are sg13g2_slgcp_1 behind clock_gate, with the test enable on scan_en, so every gate is open in scan shift. Each replaces the hold mux of a word that loads in few cycles:

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Opens when
   * - slope column, each of 12
     - 1 column gate
     - a vote lands in the column or a start token arrives
   * -
     - 64 bin gates, below the column gate
     - the vote lands in the bin or a start token arrives
   * -
     - 1 compare chain gate
     - the end token reads the peak
   * - coarse_scan
     - 16, one for each merge buffer entry
     - a hit of the entry's memory is written at that entry
   * - vote_head
     - 2
     - the first word of a road reaches the fetch stage (layer depths) or the word stage (slope origin and step)
   * - segment_out
     - 3
     - final_load (road of the last pass), a segment or the spare moves into seg_data, a segment moves into the spare
   * - ahb_slave (hclk)
     - 20: SLOPE, PITCH, WINDOW, each Y_OFFSET and X_LAYER layer, the generation count
     - the data phase of a write to the word's address; a commit (generation)
   * - config_cdc
     - 19 on hclk: the holding set (slope with generation, pitch, window, each layer's y and x)
     - a commit
   * -
     - 19 on clk: the copy in force, in the same words
     - adopt, the synchronized request that the crossing loads on
   * -
     - 1 on clk: the run number of the self-test state
     - run_load of mem_test
   * - status_cdc
     - 5 on clk: the seed, segment, overflow, bad seed and event counters
     - the counter's increment
   * -
     - 7 on clk: the snapshot, one gate for each counter's word, one for the first fail and one for the other fields
     - take_snapshot
   * -
     - 7 on hclk: the status copy, in the same groups
     - load_status, the synchronized acknowledge of the snapshot, or clear_status, the synchronized compute reset state

There are 892 gates in the function and 22 spare gates (Spare cells). Release 3.1 added the 78 of ahb_slave, config_cdc and status_cdc, on words that load in few of their clock's edges and were clocked on every edge through a hold mux. The register power table of route_16 (``make register-power``) ranked every register word by the clock-pin and leaf power that a gate would save at its load share on the workload, less the gate's own power: the configuration copy on clk (2.08 mW), the hclk words of the slave, the holding set and the status copy (1.63 mW), and the snapshot with its counters (1.25 mW) gave 4.96 mW against the 2.94 mW needed. The slot registers of the slope columns are not gated. A gate opened whenever a point or a token enters the slot would be open in 79% of the clk edges and save 0.73 mW with 69 gates, and the valid and token bits would cost more than they save. A word that crosses between the clocks takes its gate enable from the synchronized strobe that its crossing already loads on, so the crossings keep their scheme, bounds and reset rules. The address register of the slave, which loads on a port term, and TEST_CONTROL, whose load takes hwdata, stay ungated, as do the datapath words that load in 15% to 30% of the edges. The bin gates hang below the column gate rather than on the root clock. The root tree then drives 12 column gates in place of 768 bin gates, and the bin gates and their subtrees switch only in the cycles in which their column votes, about a quarter of the cycles on the workload. With the bin gates on the root clock the root clock tree drew 10.1 mW, and below the column gates 7.5 mW (runs gates_1 and gates_2). The second gate adds about 0.5 ns of insertion delay (mean clk latency at the slow corner 1.08 ns and 1.56 ns in the same runs), and the tree still balances every sink within 0.34 ns, inside the 0.6 ns limit. Every gate's enable is timed against its clock at both corners by the clock tree report, and the gate enable report lists each of release 3.1's gates (``make final-checks``).

The trees hold about 4,770 cells, most of them below the bin gates (route_17, ``make clock-split``). Each bin gate clocks four flops and gets two or three leaves of its own, 1,979 in all, and 444 of them get two balancing cells more, because the bin flops hang two gates deep and the builder evens their arrival with the other flops inside the skew bound. These cells switch only in the cycles in which their gate is open and draw 0.14 mW together on the workload. The other 4,621 sinks (flops, latches and SRAM clock pins) and the other clock gates take 1,162 leaves, and 526 cells form the upper levels, which draw 2.16 mW. Release 3.1's gates take 263 more cells on hclk than release 3.0's tree had, since each gated word gets leaves of its own, but those leaves switch only when their word loads. Of the clock network's 26.6 mW at typical on the workload, the sinks' clock pins take 19.3 mW (9.3 mW of it at the SRAMs), the gates 0.8 mW, the tree cells 4.7 mW and the wire 1.8 mW, against 31.7 mW in release 3.0 (route_16). Sign-off counts the gates and tree cells as clock power, 7.29 mW. A tree of buffers alone, with strong leaves, drew more (9.41 against 8.00 mW at the tree stage, route_13), so the trees keep this form and their size.

scan_out[i] is driven by the last flop of chain i through a buffer, so in func it shows that flop. Every chain ends on a flop that meets these rules:

* It is clocked by clk and reset by rst_n.
* Its data input and the enables of the clock gates on its clock are driven, through logic, only by other flops that are clocked by clk and reset by rst_n, and by test_mode and scan_en.
* Neither it nor any flop that drives it is a synchronizer stage, which is the flop that samples hclk and every stage after it.

No SRAM output, flop without a reset, hclk flop or other input port can therefore reach the end flop's inputs. Of the flops in a chain that meet the rules, the one nearest to the chain's last flop is moved to its end, which leaves the lengths and the lockup latches as they were. A chain that holds no such flop first takes the nearest one from a chain that holds two or more, in exchange for one of its own clk flops.

The rules follow from what each reset defines. rst_n resets every compute register that has a reset, so the end flop is defined from the assertion of rst_n on, and after the release it takes its next value from compute control registers that rst_n defined as well. hresetn does not reach the compute domain, so after hresetn alone scan_out still shows flops that the last rst_n defined, and an unknown fabric side cannot enter them directly. A register that hresetn resets is clocked by hclk and cannot end a chain, because scan_out is timed against clk.

The rules look back one register stage. Only a few flops are defined by rst_n alone whatever the inputs and the fabric side do (the reset synchronizer, the holdoff counter of status_cdc and scrub_reset of hit_writer), which is too few for eight chains without added logic. Beyond that stage an end flop follows the compute control state. The four-state reset simulation requires every scan_out to be known for 600 clk cycles after both resets together, after each reset alone, and after rst_n while the fabric side has had no reset, with the ports idle. Traffic between the resets is not part of that simulation.

Scan test
---------

The block's scan patterns are made by the chip's pattern generator from the netlist and the test protocol that the block delivers. The tester drives both clocks in phase at 25 MHz, holds the resets inactive and sets test_mode, which bypasses the reset synchronizer. Three modes are timed at sign-off:

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by the tester
     - Timed
   * - func
     - test_mode and scan_en at 0
     - clk at 8.316 ns and hclk at 25 ns, the port budgets of Timing budgets
   * - shift
     - test_mode, scan_en, rst_n and hresetn at 1
     - both clocks at 40 ns in phase, 30% of the period outside every port
   * - capture
     - test_mode, rst_n and hresetn at 1
     - as shift, with scan_en a timed input

In capture, scan_en is an input like any other, with 12 ns outside the block, so its buffer tree to the shift enable of every scan flop and the test enable of every clock gate is timed into the capture edge and into the next shift edge, for the flops of both clocks. Its input delay counts from clk's mean arrival, and the paths into hclk registers are timed across the two clocks in phase. The crossings keep the maximum-delay bound and the hold false path that they have in every mode, since they are the same registers in every mode. Their hold is therefore not timed in capture, and the protocol pulses one clock in each capture cycle: a crossing's source and destination are never clocked by the same edge, so no crossing needs a hold check. The lockup latches' onward paths are timed in both test modes like any path between the two clocks in phase.

Paths inside each clock are timed at 40 ns in capture, setup and hold at both corners, with the memories enabled. Each SRAM then reads or writes as the loaded state of the registers in front of it asks, and its DOUT holds whatever the memory contains. A pattern generator without models of the memories must therefore treat as unknown after capture the 192 flops that capture DOUT (read_data of u_hit_mem0 to u_hit_mem3, u_road_list0 and u_road_list1, 32 each). The test protocol names them (gannet_sf_memory_captures.txt). A second capture cycle in one pattern would spread the unknowns along their fan-out.

The test protocol is a STIL file (IEEE 1450, with the scan structures of IEEE 1450.1). It is written by ``make stil`` from the routed database: each chain is traced from its scan_in port through the shift inputs (SCD) and the lockup latches to its scan_out port, and the writer stops if a net reaches no shift input or more than one, or if a scan flop is left in no chain. The file gives every signal port in the pin order, the test setup, the eight chains with their lengths, clocks and cells in shift order, a load and unload procedure that shifts with both clocks pulsing, and the capture procedures capture_clk and capture_hclk. ScanCells lists the shift stages alone, so each chain names exactly ScanLength cells, and each lockup latch is named in an annotation at its place in the list. The pattern execution refers to the named Timing block that holds the waveform table. Every vector is one 40 ns cycle:

.. list-table::
   :header-rows: 1

   * - Event
     - Time in the cycle
   * - inputs forced, scan_en and scan_in included
     - 0 ns
   * - outputs strobed
     - 25 ns
   * - clk and hclk rise
     - 30 ns
   * - clk and hclk fall
     - 35 ns

The port budgets count from the mean clock arrival at the registers. With the clocks rising at 30 ns, the previous edge reaches the registers at L - 10 ns, where L is the clock's mean insertion delay, so an input forced at 0 ns changes 10 - L ns after that edge, inside the 0 to 12 ns that the constraints allow, and an output strobed at 25 ns is strobed 35 - L ns after the previous edge, later than the 28 ns at which the outputs are valid, and L + 5 ns before the next edge reaches them. Each vector's own inputs and scan_en therefore reach its own clock pulse. The SDC gives the clocks a high time of 20 ns, whereas the protocol's pulse is 5 ns wide. Only the lockup latches, which open while their clock is low, see the difference, and they open 15 ns earlier than the constraints assume, still at least 3.64 ns after the other clock's edge has been taken at the flop behind them. ``make protocol-check`` judges the protocol at both corners on the parasitics with and without grounded fill, and the worse margin counts (3.643 ns with fill at slow, scan_lockup_1, on release 2.2's block, run route_15).

The chip reads the functional timing models in operation. In scan test it reads the shift or capture model, or the netlist and SPEF with the mode's SDC, since a test mode's clocks and case analysis differ from the functional ones (integration notes, Modes and views).

Spare cells
-----------

Release 1.2 adds a reserve of unconnected cells, so that a change of function can later be made in the metal and via layers alone, with the base layers as made. The cells stand in clusters on a grid over every standard-cell row outside the macros and their halos. Their instance names start with ``eco_spare_`` followed by the cluster's number and the cell's role, because segment_out already has registers named spare.

The mix follows the cell kinds of the synthesized control logic (pass_control, vote_head, coarse_scan, segment_out, ahb_slave, config_cdc, status_cdc, reset_sync and the counters of hit_writer). Synthesis keeps only the registers' names there, so each logic cell is counted in the input cone of the registers it feeds (``make spare-mix``). Of its 8,054 logic cells in release 1.2 (run route_7), 22.8% are a22oi, 20.5% inverters, 10.1% exclusive OR or NOR, 9.6% two-input NAND, 8.2% two-input NOR, 8.1% buffers and 12.3% a21oi or o21ai, and four are multiplexers, because synthesis builds its selects from a22oi.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Reason
   * - sg13g2_a22oi_1
     - 1
     - the commonest logic cell, an and-or select, and with tied inputs an a21oi or a NAND
   * - sg13g2_inv_1
     - 2
     - the second commonest, and a polarity fix often needs one at each end of a change
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 1 each
     - the commonest two-input gates, and an inverter where one input is tied
   * - sg13g2_xor2_1
     - 1
     - compares and parity, a tenth of the logic
   * - sg13g2_mux2_1
     - 1
     - a new select or hold of a register field in one cell, for which synthesis would use an a22oi and an inverter
   * - sg13g2_buf_2
     - 1
     - drives a new wire of up to 200 um, or restores a slope
   * - sg13g2_sdfrbpq_1
     - 1 on clk, and a second on hclk in the south region
     - a new register bit with its reset, the scan flop of every register here
   * - sg13g2_slgcp_1
     - 1 in one cluster of four
     - a new gated register field, as the 21 gates of the control logic serve
   * - sg13g2_antennanp
     - 1
     - a change may route a long wire onto a small spare input and may not add a diode (design review, C4)

A cluster without a clock gate takes 147.0 um2 and three ties, 168.7 um2 in all. The grid is fitted to the core, a whole number of pitches each way, 13 columns by 9 rows (158.3 um by 151.6 um). The south region holds the registers of hclk and takes a grid of its own fitted to its edges, 4 columns by 2 rows, in place of the core's points inside it. Each grid point's cluster goes to the nearest place where its two rows fit in whole rows, outside the DOUT capture strips and wholly inside or wholly outside each region. A point whose place lies more than a pitch away, as inside a macro, or within three quarters of a pitch of a cluster already placed, as where two rows of points meet in the hit channel, is dropped. Clusters are placed after the floorplan and fixed before the first placement, so the placer works around them, and a cluster inside a region joins its group. The south region's height counts the area of its clusters. From release 2.0 the spare stage takes every cluster's place from release 1.2's layout (flow/spares.csv), because the self-test's registers make the south region 14 um taller, which would move and renumber clusters on the grid, and stops if a place is no longer free.

Connections:

* Every input of a spare logic cell is tied, and every output is open. The ties are made after the flow's tie repair, which would give each pin its own tie, at most eight pins to a tie and in slots that the cluster holds for them (design review, C5). Their wiring is given under Tie wiring below. Logic cells, diodes and ties are dont_touch.
* A spare flop takes its clock from the tree like any register, its data input tied to either value and its reset pin tied high, and its shift enable from scan_en. Spare flops are stitched into the chains by location like every flop and never end one. The spare flops on hclk sit in the hclk part of chain 0 (design review, C1).
* A spare clock gate takes its clock from the tree, its test enable from scan_en and its enable tied high, and clocks its cluster's flop through a leaf buffer, so the tree is balanced with the gate and the buffer in place (design review, C3). The clock gating check leaves the spare gates out by name and counts them apart, since a tied enable has no path to time.
* The antenna diode is left unconnected.

Each kind that every cluster holds lies within 200 um of every register of the function, a flop within 200 um on the register's own clock, measured from cell centre to cell centre along x and y by the spare report (``make spare-report``), which also fails on an untied input of a free spare, a free spare's output with a load other than the next scan input, and a chain that ends on a spare. A spare is used once its output has a load or an input has left its tie. The report lists the used spares, fails on one that drives nothing or has an open input, and measures the reach to free spares only, for every kind that every cluster held in release 1.2, so that a kind that some clusters have given up is still checked.

A change in the metal layers uses the reserve as follows. The new logic is synthesized and mapped by hand onto the nearest spares of each kind. The change cuts the stub of each spare input that it uses (Tie wiring), which leaves the tie net's trunk and other stubs in place, wires the inputs and outputs in metal and vias, and, for a new register, moves the spare flop's data pin from its tie to the new logic and its reset pin to the unit's reset where it needs one. A spare flop keeps its clock and its place in its chain. A new gated field rewires a spare gate's enable and moves the flops behind it. A new wire that breaks the antenna ratio takes the cluster's diode. Timing, the chains and the tree are checked again by the same sign-off with a [frozen] table that keeps the base layers, the pins and the outline.

Tie wiring
~~~~~~~~~~

From release 3.0 the ties of each cluster are laid so that a later change in the metal layers can free a spare input by cutting one wire. A cluster spans two rows and three supply rails: the lower rail, the middle rail that the two rows share, and the upper rail. Each of its three tie nets runs as one Metal3 trunk over one rail, a low tie over the lower rail for pins of the lower row, a low tie over the upper rail for pins of the upper row, and the high tie over the middle rail, which both rows reach, for the pins held high (the flops' RESET_B and the gate's GATE) and the inputs that the other two cannot take. Every tied pin, the tie cell's output included, reaches its trunk by a Metal2 stub of its own, straight from the pin to the rail, and two stubs that meet the middle rail from either side at one place share its Via2. The supply vias from the rails to the Metal4 straps are left out under each cluster, so that the trunks can pass, and each rail there is fed by the straps beside it.

Some inputs lie over another pin of their own cell on one side (a flop's D over its SCD, for example), so their stub can leave only on the other side, and each tie takes at most eight pins. The two rows of a cluster are therefore packed at the narrowest width with the most even number of tied inputs, and a spare flop's data input takes whichever tie its stub reaches, since a spare flop's captured value has no function. The layout fails on a pin that no rail can take.

No wire of a tie net crosses a spare input pin other than its own stub at its end. In release 2.3 the tie wiring ran over the spare inputs on Metal2, so a freed input could not be reached without routing its tie net anew (ECO 2). The spare report checks the rule on the routed DEF.

ECO 1
-----

Release 1.3 is the first change of function made through the spare cells. The least coarse bin exponent rises from 2 to 3 (pass 1 takes k1 = max(k, 3)), so the bins of pass 3 are at least 2 units (20 um) wide. A seed with k < 3 sets bad_k and is counted in BAD_SEEDS. A seed with k of 3 or more gives release 1.2's segment. Every cell of release 1.2, its master and its place, fill included, stays as it is, and only the metal and via layers change. Release 2.0 holds the rule in the RTL, the model, the generator and the bench, and the patch, its configuration and the rewire and route stages that this section describes are kept at commit 599e9b4, which rebuilds release 1.3.

Three points take the new rule, all fed by road_k, bits 19:16 of coarse_scan's seed_word: the load value of pass_control's bad_k, the load value of bit 0 of pass_exponent and coarse_scan's count_bad_seed pulse into the BAD_SEEDS counter. The clamp gives 0011 for k of 0 to 2 in place of 0010, and k itself above, so bits 3:1 of the loaded exponent are those of release 1.2 for every k and only bit 0 changes, to k[0] or k < 3 (design review, D2).

In release 1.2's netlist synthesis built k >= 2 once, as an OR3 of seed_word[19:17], and used it in four places: the NAND3 of road_ready, k[0] and k >= 2 that forms bit 0's load value, the NOR2B of bit 1's load value, the O21AI before bad_k and the NOR2 with the inverted start pulse that forms count_bad_seed. The ECO stage (flow/eco1_rewire.tcl) finds that OR3 from the seed_word nets and tells its loads apart by the registers that they reach. It then joins four spares:

.. list-table::
   :header-rows: 1

   * - Net
     - Function
     - Spare
     - Drives
   * - eco1_high_zero
     - NOR(k[3], k[2])
     - NOR2 of cluster 61
     - the inverter and the AOI22
   * - eco1_high_any
     - NOT eco1_high_zero
     - inverter of cluster 61
     - the multiplexer's 0 input
   * - eco1_k_at_least_3
     - k[0] ? k >= 2 : eco1_high_any
     - MUX2 of cluster 50
     - the O21AI before bad_k and the NOR2 of count_bad_seed, in place of k >= 2
   * - eco1_load_bit_0_n
     - NOT(road_ready AND (k[0] OR eco1_high_zero))
     - AOI22 of cluster 47
     - the O21AI of bit 0, in place of the NAND3

k[0] OR eco1_high_zero equals k[0] OR k < 3, because an even k below 3 has bits 3:2 clear. The multiplexer takes k >= 2 from the OR3 where k is odd, and bits 3:2 where k is even. The NAND3 stays in place and drives nothing. The cut leaves bit 1's load value, the count-down leg of bit 0 and the counter itself as they are.

Each new cell takes the nearest free spare of its kind to the pins it joins on existing cells, and no cluster gives up a kind that a neighbouring cluster (one grid step away, diagonals included) has already given up, so that the reach of every kind stays within 200 um (design review, D3). The multiplexer and the AOI22 stand in for an AND-OR, so the change needs one cell of each of four kinds, and clusters 61, 50 and 47 each keep their other kinds. Clusters 50 and 47 are neighbours and give up different kinds.

The rewired netlist is proved equal to the patched RTL before any net is routed (``make eco1-equiv``, about a minute), so that a wrong cut stops the build early. The route stage removes the wires of the 14 nets that changed (the new nets, the seed_word bits 16, 18 and 19, road_ready, the old k >= 2 and the NAND3's output, and the four ties that lost pins) and routes them again on release 1.2's wires. It may not add, remove, move or resize a cell. A timing, slew or antenna repair may use only spares (buffers, inverter pairs, the antenna diodes) and new routes, and none was needed.

The source of the change is one patch, eco/eco1.patch, against the RTL, the reference model, the case generator and the testbench. rtl/, model/, tests/ and tb/ stay as release 1.2 has them, so make still rebuilds release 1.2's database exactly. make applies the patch to a copy in build/eco1/src, regenerates the cases there and holds them to the patched generator, and synthesizes the patched RTL with the release's synthesis script. That netlist is the reference of the equivalence checks.

ECO 2
-----

Release 2.3 changed two rules of the AHB-Lite slave on release 2.2's routed and filled block, in the metal layers alone (interface, Configuration and Registers). A commit is refused with the ERROR response when the staging ds is 0, and STATUS.ready reads 0 while TEST_STATUS.busy reads 1. Release 3.0 holds both rules in ahb_slave, the reference model, the case generator and the testbench. The patch, the configuration, the make rules and the stages of the change are kept at commit e1e2678, which rebuilds release 2.3.

In release 2.3 the source of the change was a patch against the RTL, the model, the generator and the bench, which make applied to a copy, so that make still rebuilt release 2.2's database from rtl/. The rewire stage found by query the refusal that feeds the commit and the error response, and the complement of busy, which release 2.2's netlist already formed. It moved the ready register's load to that complement and built the zero detect of the twelve ds bits from fifteen spares in clusters 20, 26 and 47. Each cluster gave up only kinds that left every register within 200 um of a free spare of the same kind (design review, H3). The rewired netlist was proved equal to the patched RTL before routing. The changed nets were routed on Metal1 to Metal3 in a session of their own, with every other net held, and spliced into the DEF. The fill of Metal1 to Metal3 was then cleared and drawn again in boxes 10 um around the new wires (Metal fill). Every cell and every layer from Via3 up stayed release 2.2's, so the chip remade Metal1, Via1, Metal2, Via2 and Metal3 alone (run route_15).

The tie nets that lost pins were routed anew within their clusters, because their Metal2 ran over the inputs that the change freed. Release 3.0 lays the ties so that a freed input loses its stub alone (Spare cells).

Metal fill
----------

From release 2.1 the block carries its own metal fill on Metal1 to Metal5 and TopMetal1, the layers that it routes on, and is signed off with it. TopMetal2 belongs to the chip and gets no shape from the block. Activ and GatPoly fill and the die's global density are left to the chip, because the rows and macros already put every window of those layers within the kit's window range (integration notes, Fill and density).

The fill stage (flow/fill.tcl) runs on the repaired block after the ECO stage and before extraction. It places the filler cells, then fills the whole outline, and the fill stays in the database, so the DEF, the GDS streamed from it and the extraction hold the same shapes. Fill shapes are floating, as the kit's own filler draws them. The rules are the project's own (flow/fill_rules.json), written from the SG13G2 layout rules, sections 5.16 to 5.18 (Metal1, Metal(n), Metal(n):filler), 5.22 and 5.23 (TopMetal1 and its filler):

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes, largest first (um)
     - Space between fill shapes (um)
     - Space to other metal (um)
   * - Metal1
     - 5.0 x 2.5, 2.0 x 1.5, 1.0 x 1.0
     - 0.42
     - 0.42
   * - Metal2, Metal3
     - squares of 5.0, 2.5 and 1.0
     - 0.84
     - 0.42
   * - Metal4
     - squares of 5.0, 2.5 and 1.0
     - 2.2
     - 0.8
   * - Metal5
     - squares of 5.0, 2.5 and 1.0
     - 2.6
     - 0.8
   * - TopMetal1
     - squares of 10.0 and 5.0
     - 7.5
     - 3.0

The kit allows filler shapes 1.0 to 5.0 um wide with 0.42 um to each other and to other metal on Metal1 to Metal5 (MFil.a1, MFil.a2, MFil.b, MFil.c), and 5.0 to 10.0 um wide with 3.0 um on TopMetal1 (TM1Fil.a, TM1Fil.a1, TM1Fil.b, TM1Fil.c). A row leaves 3.34 um of Metal1 between its 0.44 um rails, so Metal1 shapes are at most 2.5 um tall and fit between the rails wherever filler cells leave the row empty. The wider spacing on Metal4, Metal5 and TopMetal1 holds those layers near 40% and 35%, where the minimum spacing took Metal5 to 56% against the kit's global maximum of 60%, and lowers the capacitance that fill adds to the clock nets from 11.6% to 8.6% (run fill_1). Metal2 and Metal3 keep the minimum space to other metal, because 0.8 um took a Metal2 window under 25%.

The fill keeps at least 1.0 um from the wires of the clock trees and of the vote loop (the nets from the bin index, bin and peak registers through the read multiplexers and the increment back to the bins and the peak). The stage finds those nets by query and covers their wires with temporary shapes, widened by 0.58 um, while it fills. Most of the capacitance that fill adds comes from the layers above and below, which no lateral space reaches: with grounded fill at the minimum spacings the clock nets gained 14.3% at 0.42 um, 11.6% at 1.0 um and 9.8% at 2.0 um, and at 2.0 um the lowest Metal2 window fell to 26.2% (run fill_1). 1.0 um takes more than half of the gain and keeps the windows clear of the limit.

No fill is drawn inside a macro's outline on Metal1 to Metal4, which the SRAMs obstruct; the macros' own layouts set the density there. Metal5 and TopMetal1 fill passes over the macros. The GDS carries the kit's no-fill marking (datatype 23) on Metal1 to Metal5 and TopMetal1 over the whole outline, so that a fill of the merged chip leaves the block's fill, and the space that it keeps around clock and vote loop nets, as they are. It carries no NoMetFiller shape, which would also keep the chip's TopMetal2 fill out of the outline (design review, F4).

The sign-off extraction reads the database's wires but not its fill (run fill_1). Fill-aware timing comes from a copy of the routed block in which every fill shape is a stripe of VSS, extracted and timed by the sign-off command in both modes at all three corners (``make fill-timing``). Grounded fill gives a net its largest capacitance, which bounds setup, clock slew and power from above. It also delays the data of a hold path, so hold is taken as the worse of the runs with and without fill (design review, F3). The hand-off's slow timing model and SPEF come from the grounded copy, and the fast model and SPEF from the block without fill, so that the fast model's minimum arcs are not made late by the fill (design review, F2).

A later change in the metal layers clears every fill shape of the layers that it routes on within a box around each new wire piece, fills those boxes again with the rules of those layers alone and builds the guard again, and leaves all other fill in place, so that the masks of the other layers do not change (ECO 2). The spare clusters stay where release 1.2 placed them.

Power
-----

The block's power on the testbench's sustained workload at the typical corner, with the fill counted as grounded metal, is held to 42.0 mW by a goal of the sign-off configuration, and release 3.1 aimed at 39.0 mW, which its run record judges. The clock gates of release 1.1 took release 1.0's 47.8 mW to 38.9 mW (without fill, route_6). The spare cells, the memory self-test, the fill and the trees of later placements brought it back to 41.94 mW in release 3.0 (route_16). Release 3.1 gates the configuration and status words, which route_16's register power table showed clocked on every edge while loading in well under 1% of them, and draws 36.90 mW (36.41 mW without fill, route_17). Of that, the SRAMs take 9.38 mW in their accesses, which gating cannot reduce, the clock network 26.6 mW counted with the sinks' clock pins (Scan and clock gating), and the registers 14.49 mW in all. Release 3.2, placed anew with the vote loop's trees, draws 37.70 mW (37.22 mW without fill, route_18): its clock trees take 0.53 mW more than release 3.1's on the new placement, and the loop's trees 0.61 mW, against 0.45 mW less in the placer's repair buffers. Release 3.3 draws 36.99 mW (36.50 mW without fill, route_19), 0.71 mW under release 3.2, most of it in the clock network on the new placement. The integration notes give the power by part and the supply currents at each corner.

Size
----

The requirements estimate the block at about 32,000 placed cells. NUM_COLUMNS is 12, the least that they allow, and a column adds about 1,700 cells at synthesis and 1,950 placed, 361 registers and 30,400 um2. The first synthesis gave 41,865 cells at 16 columns (2,607 of them synthesis buffers) and 34,625 at 12, and placement gave 47,837 and 39,936 cells (run place_1). Of the 39,936, 7,335 were scan flops, about 2,500 ties (954 on the reset pins of flops without a reset, since every flop of the kit has one), 3,353 buffers and 26,733 logic cells, of which the input muxes of the 3,072 bin bits took about 6,100. The clock tree and the timing repair after it added about 2,000 buffers (41,849 cells, run route_3), and the scan chain order and taller readout regions of route_4 about 900 more, mostly repair buffers. The planned size was therefore corrected once, at release 1.0, to about 43,000 placed cells. Nothing has been added or removed to reach a size.

Every release is compared below with the corrected plan and with the requirements' estimate. Placed cells of the function leave out the spare cells and their ties (1,109 from release 1.2 on) and the filler cells. Releases 1.3, 2.2 and 2.3 keep the cells of the release before them.

.. list-table::
   :header-rows: 1

   * - Release
     - Run
     - Synthesized cells
     - Placed cells of the function
     - Against 43,000
     - Against 32,000
   * - 1.0
     - route_4
     - 34,625
     - 42,745
     - -1%
     - +34%
   * - 1.1
     - route_6
     - 26,677
     - 35,146
     - -18%
     - +10%
   * - 1.2, 1.3
     - route_7
     - 26,649
     - 36,385
     - -15%
     - +14%
   * - 2.0
     - route_12
     - 27,985
     - 36,978
     - -14%
     - +16%
   * - 2.1, 2.2, 2.3
     - route_13
     - 28,023
     - 39,077
     - -9%
     - +22%
   * - 3.0
     - route_16
     - 27,999
     - 39,541
     - -8%
     - +24%
   * - 3.1
     - route_17
     - 25,376
     - 37,685
     - -12%
     - +18%
   * - 3.2
     - route_18
     - 25,376
     - 37,412
     - -13%
     - +17%
   * - 3.3
     - route_19
     - 25,561
     - 37,724
     - -12%
     - +18%

Release 1.1 replaces the input muxes of the bins, and those of the other words that load in few cycles, by the 813 clock gates of Scan and clock gating. Release 1.2 drops column 0's five constant best_column bits. Release 2.0 adds the memory self-test, which takes 1,824 cells against a plan of about 1,800 and a limit of 3,600 (scripts/test_cells.tcl). Release 2.1 builds the clock trees from named cells (4,177 tree cells). Release 3.1 replaces the hold muxes of 78 configuration and status words by clock gates. Release 3.2 changes the layout alone, and its table of the cells that the layout adds, by class and cause, is in its run record (runs/route_18.rst). Counted by make buffer-table, of route_17's 37,685 cells 23,454 come from the netlist after scan replacement (the cells of the chain stage that remain after repair, the chains' two lockup latches and six scan-out buffers among them), 4,767 are clock tree cells, 2,261 ties, 2 antenna diodes and 7,201 other cells that the layout added, 124 of them logic cells that setup repair rebuilt. Of route_18's 37,412 cells, 23,549 come from the netlist after scan replacement, 4,899 are clock tree cells, 1,461 the vote loop's trees with their scan buffers, 2,343 ties, 2 antenna diodes and 5,158 other cells that the layout added. The placer's repair buffers fell from 4,433 to 3,302 and the hold cells from 644 to 269, since hold repair may use delay cells (run record of route_18). Release 3.3 adds the status copy's clear (185 synthesized cells). Of route_19's 37,724 cells, 23,688 come from the netlist after scan replacement, 4,982 are clock tree cells, 1,465 the vote loop's trees with their scan buffers, 2,351 ties and 5,238 other cells that the layout added; no antenna diode was needed.
