Gannet-SF interface
===================

Gannet-SF is seen by the chip through five interfaces: the hit and seed streams from the station's receiver, the segment stream to the sector merger, the readout bus that crosses the block, and an AHB-Lite slave on the fabric clock. This document gives everything that can be observed at them, and is complete enough to verify the block from its ports.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - clk
     - in
     - 1
     -
     - compute clock, 120.24 MHz
   * - rst_n
     - in
     - 1
     - asynchronous
     - compute reset, active low
   * - hit_valid, hit_ready
     - in, out
     - 1
     - clk
     - hit stream handshake
   * - hit_data
     - in
     - 32
     - clk
     - hit word
   * - seed_valid, seed_ready
     - in, out
     - 1
     - clk
     - seed stream handshake
   * - seed_data
     - in
     - 64
     - clk
     - seed word
   * - seg_valid, seg_ready
     - out, in
     - 1
     - clk
     - segment stream handshake
   * - seg_data
     - out
     - 64
     - clk
     - segment word
   * - rdo_in
     - in
     - 96
     - clk
     - readout bus from the west
   * - rdo_out
     - out
     - 96
     - clk
     - readout bus to the east, rdo_in delayed by two cycles
   * - hclk
     - in
     - 1
     -
     - fabric clock, 40 MHz, asynchronous to clk
   * - hresetn
     - in
     - 1
     - hclk
     - fabric reset, active low, released synchronously to hclk
   * - hsel, htrans, hwrite, hsize, haddr, hwdata, hready
     - in
     - 1, 2, 1, 3, 12, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - hreadyout, hresp, hrdata
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - test_mode
     - in
     - 1
     - static
     - scan test mode, held at 0 in operation
   * - scan_en
     - in
     - 1
     - static
     - scan shift enable, held at 0 in operation
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - clk
     - scan chain data

The streams use valid/ready handshakes. A word is transferred on a rising edge of clk at which both valid and ready are high. A source keeps valid and its data stable until the transfer. The block never takes back ready or valid once it has asserted it without a transfer, except through rst_n and when the compute side takes a memory self-test start, which takes back hit_ready and seed_ready (section Memory self-test).

Coordinates
-----------

A station has eight layers of tubes, numbered 0 to 7, in four layer pairs (layer / 2). Layer l lies at depth x_layer[l] across the station. Its tubes, numbered 0 to 127, lie along the layer, and the wire of tube t is at

    y = y_offset[l] + t * pitch.

A segment is the line y = b + s * x, where s is the slope along the layer per unit of depth and b is the intercept at depth 0. A track normal to the layers has s = 0.

Lengths are 16-bit two's complement in units of 10 um. Slopes are 12-bit two's complement with 11 fraction bits, so a slope register value S stands for S / 2048. The drift distance r is 12-bit unsigned in units of 10 um. Every value in this document is an integer, and every division truncates toward minus infinity.

Word formats
------------

Hit word (hit_data):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 6:0
     - tube
     - tube number t
   * - 9:7
     - layer
     - layer number l
   * - 21:10
     - r
     - drift distance, unsigned
   * - 29:22
     -
     - ignored
   * - 30
     - empty
     - the word carries no hit
   * - 31
     - last
     - last word of the event

Seed word (seed_data):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 15:0
     - road_lo
     - intercept of the road's low edge, two's complement
   * - 19:16
     - k
     - coarse bin exponent, bin width 2^k
   * - 26:20
     - first0
     - first tube of the window in layers 0 and 1
   * - 33:27
     - first1
     - first tube of the window in layers 2 and 3
   * - 40:34
     - first2
     - first tube of the window in layers 4 and 5
   * - 47:41
     - first3
     - first tube of the window in layers 6 and 7
   * - 55:48
     - seed_id
     - returned in the segment
   * - 56
     - last
     - last seed of the event
   * - 57
     - no_road
     - releases the event, gives no segment
   * - 63:58
     -
     - ignored

Segment word (seg_data):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 7:0
     - seed_id
     - from the seed
   * - 15:8
     - generation
     - generation number of the configuration that voted the road
   * - 20:16
     - column
     - best slope column c
   * - 32:21
     - slope
     - s0 + c * ds of that configuration
   * - 56:33
     - intercept
     - low edge of the best bin of pass 3, 24-bit two's complement
   * - 60:57
     - peak
     - count of the best bin of pass 3
   * - 61
     - bad_k
     - the seed had k < 3, and k = 3 was used
   * - 62
     - empty
     - the road held no hit (none in its windows, or every wire left out)
   * - 63
     - overflow
     - a wire or point of the road did not fit 16 bits and was not voted

Events and seeds
----------------

The hits of an event arrive as a sequence of hit words that ends with a word whose last bit is set. A word with empty set carries no hit, so an event without hits is a single word with empty and last set. The hits of an event may arrive in any order. If a tube of a layer is hit twice in one event, the later word replaces the earlier one.

The block holds two events: one open, receiving hits, and one closed, serving seeds. hit_ready is low while the block has no free bank for the next event: after the word that closes an event, until the closed event before it has been released and, when that bank's generation number wrapped, scrubbed. It is also low during the scrub after rst_n. hit_ready never falls without a transfer, except when a memory self-test start is taken.

Seeds refer to the oldest closed event that has not been released. seed_ready is low while there is no such event, so a seed that arrives before its event is closed waits until the event's last hit word has been accepted. It is also low for two cycles after each seed, while the previous seed's road is copied and until its first pass starts, which needs a free entry of the two-entry segment buffer (so with seg_ready held low the block takes three road seeds), while both road lists hold roads, and while a bank is scrubbed. Otherwise hit_ready is high at once, and seed_ready from one clk cycle after the last of its reasons ends. A seed with last releases its event in the cycle in which the last word of its road is written. A seed with no_road set releases the event at once and gives no segment, whatever its other fields say. A seed with last set gives a segment and releases the event once its road has been copied. Any other seed gives a segment and leaves the event open for more seeds. Every road seed gives exactly one segment, and segments leave in the order of their seeds.

Refinement
----------

For a seed, let f_p be its first tube and w_p the window of layer pair p (1 to 32). The road holds every hit of the event in layers 2p and 2p+1 whose tube lies in f_p to min(f_p + w_p - 1, 127). A window never wraps past tube 127. A hit whose wire y does not fit 16 bits is left out and counted. Each hit gives two points, at y - r and y + r, both at depth x_layer[l]. A point that does not fit 16 bits is not voted and is counted.

The bin exponent of pass 1 is k1 = max(k, 3), so the bins of pass 3 are at least 2 units wide. Pass n (1 to 3) has exponent kn = k1 - n + 1, bin width wn = 2^kn, and a low edge Ln, a 24-bit two's complement value, with L1 = road_lo.

This is the rule of release 1.3. Releases 1.0 to 1.2 take k1 = max(k, 2), flag and count seeds with k < 2, and use k = 2 for them. A seed with k of 3 or more gives the same segment in every release.

In every pass each point (x, y) votes once in each slope column c, 0 <= c < NUM_COLUMNS, whose slope is s_c = s0 + c * ds. The vote goes to bin

    j = floor(((y - Ln) * 2048 - s_c * x) / (wn * 2048)),

and is dropped unless 0 <= j <= 63. Each column keeps 64 counts that saturate at 15. The peak of a column is its highest count and, among equal counts, the lowest bin. The best column is the one with the highest peak and, among equal peaks, the lowest column. A pass in which no vote lands has every count at 0, so its best column is 0 with peak 0 in bin 0.

If pass n's best column has its peak in bin j, pass n + 1 has the low edge

    L(n+1) = Ln + (2j - 31) * 2^(kn - 1),

which centres the new road, 64 bins of half the width, on the centre of bin j. The segment takes the best column c and bin j of pass 3. Its intercept is L3 + j * w3 and its peak is the count of that bin.

Counts are compared after saturation, so bins that received 16 and 20 votes tie at 15. An empty hit word is ignored whole, and overwrites nothing. The arithmetic is exact. L3 lies between -794,624 and 2,367,487 and the intercept below 2,883,584, so the 24-bit fields never wrap, and b' = (y - Ln) * 2048 - s_c * x fits 35 bits.

Configuration
-------------

Software writes the staging registers and then commits them with a write to COMMIT. A commit is checked, and refused with an ERROR response, if

- a window is 0 or greater than 32,
- ds is 0,
- s0 + (NUM_COLUMNS - 1) * ds lies outside -2048 to 2047, or
- an earlier commit is still pending.

With ds = 0 every column has slope s0 and the same counts, so the best column is always 0 and the segment's slope measures nothing. Software reaches it by writing SLOPE with s0 alone. This rule and the rule on STATUS.ready under Registers hold from release 2.3 on (integration notes, Release 2.3).

An accepted commit copies the staging registers into a holding set, gives it the next generation number (8 bits, wrapping from 255 to 0) and sets STATUS.pending. The compute side adopts the holding set at the first clk cycle at which the road copy is idle, between two seeds, and pending falls a few cycles later. A commit therefore takes effect without waiting for a seed. Each road is copied and voted wholly with the set in force when its seed was accepted, and its segment carries that set's generation number.

Staging registers may be written at any time. A write does nothing to the holding set or to the compute side until it is committed.

Registers
---------

Registers are 32 bits wide at word addresses. hsize and haddr[1:0] are ignored, and every access is a word access. hrdata outside a read data phase is not defined. Bits not listed read 0. Unmapped addresses read 0 and ignore writes. Every access has zero wait states and an OKAY response, except a refused commit and a write to TEST_CONTROL while TEST_STATUS.busy is 1, which get the two-cycle ERROR response.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
   * - 0x000
     - COMMIT
     - write
     - any write commits the staging registers
     -
   * - 0x004
     - STATUS
     - read
     - [0] pending, [1] ready, [15:8] generation in force on the compute side, [23:16] generation of the last accepted commit
     - 0
   * - 0x008
     - SLOPE
     - read, write
     - [11:0] s0, [27:16] ds, both two's complement
     - s0 = -960 (0xC40), ds = 128
   * - 0x00C
     - PITCH
     - read, write
     - [11:0] pitch, unsigned
     - 3000
   * - 0x010
     - WINDOW
     - read, write
     - [5:0] w0, [13:8] w1, [21:16] w2, [29:24] w3
     - 8 each
   * - 0x020 + 4 l
     - Y_OFFSET[l]
     - read, write
     - [15:0] y_offset[l], two's complement
     - 0
   * - 0x040 + 4 l
     - X_LAYER[l]
     - read, write
     - [15:0] x_layer[l], two's complement
     - 2600 * l
   * - 0x080
     - SEEDS
     - read
     - [15:0] seeds accepted
     - 0
   * - 0x084
     - SEGMENTS
     - read
     - [15:0] segments delivered
     - 0
   * - 0x088
     - OVERFLOWS
     - read
     - [15:0] wires left out and points not voted because they did not fit 16 bits, counted once for each road that holds them (the points of a wire left out are not counted)
     - 0
   * - 0x08C
     - BAD_SEEDS
     - read
     - [15:0] road seeds with k < 3 (a no-road seed is not counted)
     - 0
   * - 0x090
     - EVENTS
     - read
     - [15:0] events closed, counted at the word that closes each
     - 0
   * - 0x094
     - TEST_CONTROL
     - read, write
     - write: [0] start a memory self-test; read: [7:0] run number given to the last accepted start
     - 0
   * - 0x098
     - TEST_STATUS
     - read
     - [5:0] fail, one bit per memory; [9:8] state; [12] busy; [23:16] run number that the state describes
     - 0, but busy, which reads 1 until a snapshot shows the compute side ready
   * - 0x09C
     - TEST_FAIL
     - read
     - first fail: [8:0] address, [12:10] March element, [13] background, [14] port, [18:16] memory, [20] valid
     - 0

The staging registers read back what was written. STATUS.ready is high while the compute side is out of reset and its scrub after rst_n has ended (a bank's wrap scrub leaves it high), and reads 0 while TEST_STATUS.busy reads 1, so that software which waits for ready before it sends an event also waits for a memory self-test, during which hit_ready is low. Since busy is also 1 whenever the compute side is not ready, STATUS.ready reads the complement of TEST_STATUS.busy. The compute side starts, after rst_n, with the reset values of the staging registers and generation 0.

The counters count in the compute domain, wrap at 2^16 and are cleared by rst_n. SEEDS, SEGMENTS, EVENTS and BAD_SEEDS count at the clk edge after the transfer that they count, and OVERFLOWS while the road is copied and voted, before its segment leaves. They and STATUS[15:8] and the compute side's ready reach the fabric side as one snapshot, taken at one clk edge and renewed every few hclk cycles. A read therefore returns a value that was current at most ten hclk cycles before the hclk edge that takes the read's address, and all counters read from one snapshot are consistent with each other. After hresetn these fields read 0 until the first snapshot taken after it arrives. While rst_n is low they read the compute side's reset values as section Resets gives, and after rst_n no snapshot is taken for 16 clk cycles.

AHB-Lite behaviour
------------------

A transfer is taken in its address phase when hsel, htrans[1] and hready are high. A write's data is taken in its data phase. hreadyout is high except in the first cycle of an ERROR response. A read in the data phase directly after a write to the same register returns the new value. A STATUS or TEST_STATUS read in the data phase directly after an accepted COMMIT or start shows it: pending 1 and the new generation in STATUS[23:16], busy 1.

When two requests meet on one resource the outcome is:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - two commits, the second before the first is adopted
     - the second gets ERROR; the first stays pending and is adopted
   * - a commit while roads run
     - adopted at the next idle cycle of the road copy, between seeds; roads already accepted keep their set
   * - a commit while no seed arrives
     - adopted within four clk cycles; a seed accepted more than three clk cycles after the COMMIT's data phase uses it, one accepted earlier either set
   * - a staging write during a pending commit
     - taken; it does not change the pending set
   * - a test start while TEST_STATUS.busy is 1
     - ERROR; the running or pending run is not changed
   * - a test start while hits, seeds or roads are in the block
     - refused on the compute side (state 3), and the ports reopen
   * - a commit during a memory self-test
     - taken and adopted as usual; the test does not use the configuration
   * - a commit with ds = 0 while another commit is pending
     - ERROR, as for any refused commit; the pending set is not changed
   * - a counter read while it changes
     - a consistent snapshot, current at most ten hclk cycles before the edge that takes the read's address
   * - the generation number passes 255
     - wraps to 0; it only names a set
   * - a tube written twice in one event
     - the later word replaces the earlier
   * - a seed for an event still open
     - waits with seed_ready low until the event closes
   * - a window reaching past tube 127
     - clipped at tube 127
   * - the hit memories' generation number wraps
     - the bank is scrubbed before it opens again, in 256 cycles once in 255 events of that bank; hit_ready waits for it only if the next event needs that bank before the scrub ends

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves alone
     - Minimum length
   * - rst_n (asynchronous assertion, released inside through two clk flops)
     - every compute register: events, seeds, roads and segments in flight, the configuration in force (back to the reset values and generation 0), counters, a memory self-test and its result; then both hit memory banks are scrubbed before hit_ready rises
     - the readout stages, the fabric side's registers (its status copy shows the reset, see below), a pending commit (adopted after release)
     - 2 clk cycles; the fabric side's view of it is given below
   * - hresetn (released synchronously to hclk)
     - the AHB slave, the staging registers, the generation counter, the commit request, the test start request and the fabric side's copy of the test result
     - the compute side, the configuration in force, the holding set's contents, a running memory self-test
     - 1 hclk cycle; the compute side needs no clk cycle of it

While rst_n is low, hit_ready, seed_ready and seg_valid are low, and they stay low until the reset has been released through the synchronizer. hit_ready then rises after the scrub, about 260 clk cycles later.

The fabric side shows a compute reset while rst_n is still low, within the limit below. A read whose address is taken at the fourth hclk edge after rst_n falls, or at any later edge while rst_n is low, returns the compute side's reset values: STATUS.ready 0 and STATUS[15:8] 0, every counter 0, TEST_STATUS 0x0000_1000 (busy, run 0 not run, no fail) and TEST_FAIL 0. A write to TEST_CONTROL in such a data phase gets ERROR and changes nothing, and a pending start is dropped at the next hclk edge, the fifth after rst_n falls at the latest. The fabric side takes the compute reset through two hclk flops, so a response already in its data phase keeps its value, and the compute side holds the reset state for 16 clk cycles after the release. A rst_n is shown for certain when hclk has two rising edges before those 16 clk cycles have passed. One that passes while hclk is stopped may not be shown, and reads then follow the snapshot's age alone. The reset values of a rst_n that is shown stay until the first snapshot after the release, which shows the scrub. While hresetn is low, hreadyout is high and hresp low, and no transfer is taken. The first transfer after hresetn is released is served normally.

A commit that is pending when hresetn is asserted either takes full effect on the compute side or none. The holding set is not reset, and it is not loaded again until the compute side has finished its handshake, so the compute side never adopts a mixture of old and new values. A commit refused with ERROR for a pending commit after hresetn can be repeated once STATUS.pending is low.

A rst_n during a commit handshake, while the request is still high, makes the compute side adopt the pending set again, whole, after release. Once the fabric side has seen the acknowledge, a rst_n leaves the compute side with the reset values, although STATUS.pending can read 1 for a few more hclk cycles. rdo_out follows rdo_in by exactly two clk cycles through either reset.

Memory self-test
----------------

The block tests its six SRAMs on request from the fabric side. A test writes and reads every word of every memory through the same macro pins that the function uses, reports a fail bit for each memory and the first failing access, and leaves every word of every memory at 0. While it runs, the compute side takes no hit and no seed. A test takes 16,906 clk cycles (0.141 ms) from the clk edge at which the start is taken to the edge at which its state becomes done; the algorithm and its schedule are in the specification, Memory self-test.

Memories are numbered as in TEST_STATUS.fail and TEST_FAIL.memory:

.. list-table::
   :header-rows: 1

   * - Number
     - Memory
   * - 0 to 3
     - hit memory of layer pair 0 to 3 (512 words)
   * - 4, 5
     - road list 0 and 1 (256 words)

TEST_STATUS.state:

.. list-table::
   :header-rows: 1

   * - Value
     - State
     - Meaning
   * - 0
     - not run
     - no test since rst_n, or the start of the run named was cut short by rst_n
   * - 1
     - running
     - the run named is testing the memories
   * - 2
     - done
     - the run named has ended; fail and TEST_FAIL give its result
   * - 3
     - refused
     - the run named found the compute side busy and did not start

Any write to TEST_CONTROL while TEST_STATUS.busy is 1 gets the two-cycle ERROR response and changes nothing. Otherwise a write with bit 0 set starts a run, and a write with bit 0 clear does nothing. An accepted start gives the run the number after the one in TEST_STATUS.run: numbers run from 1 to 255 and wrap to 1, and 0 names no run. TEST_CONTROL then reads the new number. TEST_STATUS.busy is 1 from the start until a snapshot that shows this run number with state not run, done or refused has reached TEST_STATUS and the compute side's acknowledge has fallen again. Software therefore waits for busy to fall and then reads the state of the run that it started. busy reads 0 at most four hclk cycles after the first read that shows that state. The request falls at the end of the hclk cycle in which the snapshot arrives, the compute side drops its acknowledge within three clk cycles (two synchronizer stages and the acknowledge register, 24.95 ns, just under one hclk period), and the fall then passes the two synchronizer stages on hclk. That takes three hclk cycles, or four when the fall reaches the first stage too close to an hclk edge to be taken at it. Later snapshots show the same state, so the snapshot period adds nothing. busy is also 1 while the snapshot shows state running, and while the fabric side shows the compute side not ready: from hresetn until the first snapshot after it, while the fabric side shows the compute side in reset (section Resets) and in the scrub that follows rst_n.

The compute side takes a start between events. It first holds hit_ready and seed_ready low, and once both have been low for a full clk cycle it checks that it is idle:

- no hit word, empty or not, has been accepted since the last word that closed an event,
- no closed event is waiting or being served,
- no seed is held and no road is being copied,
- neither road list holds a road, and no vote pass runs,
- no bank is being scrubbed.

Segments waiting in the two-entry output buffer do not count, and leave as usual during the test. If the compute side is busy, the run is refused (state 3), and hit_ready and seed_ready follow the usual rules again after exactly two cycles low. Otherwise the test starts. fail and TEST_FAIL are cleared when a run is decided, so a refused run reads no fail. When the test ends the state is done and the ports reopen. No reset is needed before the next event: the memories hold 0, which the function reads as empty, as after the scrub that follows rst_n.

TEST_FAIL gives the first failing read of the run. address is the word address (below 256 for a road list), element the March element (1 to 5) and background 0 for solid and 1 for checkerboard. port is 0 when the word was written through port A and 1 when it was written through port B; every test read uses port B. If several memories fail in the same cycle, the lowest memory number is given. valid is 1 once a fail has been found. A test that finds a fail still runs to the end, so every memory's fail bit is set that fails anywhere in the run.

TEST_STATUS and TEST_FAIL reach the fabric side in the status snapshot, with the counters, so a read returns a state at most ten hclk cycles old. The start crosses to the compute side by a request and acknowledge, as a commit does, with two differences. The compute side acknowledges a run only once its state is final (refused, done or not run), and the fabric side holds the request high until a snapshot shows that final state or the fabric side shows the compute side in reset. A start therefore never outlives a rst_n, and the request settles to 0 from the compute side's reset alone, even while the fabric side has had no reset.

Resets and the self-test
~~~~~~~~~~~~~~~~~~~~~~~~

rst_n during a test ends it at once. The memories are released to the function, both hit memory banks are scrubbed after release as after any rst_n, and the compute side's state reads not run with run number 0. The fabric side drops a pending start once it shows the compute side in reset (STATUS.ready 0, section Resets), so a rst_n that it shows, in any cycle of the start handshake or of the test, ends with TEST_STATUS showing run 0 as not run once busy has fallen, which is when STATUS.ready is 1 again. A start request that is nevertheless still high when the compute side leaves reset, at the end of the scrub, which can happen only if hclk stopped meanwhile, is acknowledged as not run with its own run number and never starts a test. The compute side takes starts again from the next request.

hresetn alone leaves a running test running. It clears TEST_CONTROL, the request and the fabric side's copy of TEST_STATUS and TEST_FAIL. The first snapshot after hresetn shows the test, running or ended, with its run number, and busy stays 1 until that snapshot arrives. A start accepted afterwards is taken once the running test has ended.

Readout bus
-----------

rdo_out equals rdo_in of two clk cycles earlier, in every cycle, whatever rst_n, hresetn, test_mode and scan_en do outside shift.

Test
----

In operation test_mode and scan_en are 0. With test_mode at 1 the reset synchronizer is bypassed and rst_n acts directly. With scan_en at 1 every flop shifts along eight chains from scan_in[i] to scan_out[i], and the memories are disabled. The chains are balanced to within one flop, and each starts and ends on a clk flop. A chain that passes into the hclk domain and back has a lockup latch at each change of clock, so with both clocks in phase a bit taken from scan_in[i] at a rising edge of clk appears on scan_out[i] after as many rising edges as chain i holds flops.

In operation scan_out[i] shows the last flop of chain i, a compute register that rst_n resets. Every scan_out is known (0 or 1) from the assertion of rst_n on. It stays known after hresetn alone and after rst_n alone, and it is known after rst_n even while the fabric side has had no reset. Its value carries no information and must not be used. The RTL ties scan_out to 0, because the chains are stitched in the layout.
