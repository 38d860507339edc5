diff --git a/rtl/coarse_scan.sv b/rtl/coarse_scan.sv
index aff4641..e848078 100644
--- a/rtl/coarse_scan.sv
+++ b/rtl/coarse_scan.sv
@@ -160,7 +160,7 @@ module coarse_scan (
     assign scan_idle = state == STATE_IDLE;
     assign count_seed = state == STATE_ACCEPTED;
     assign event_release = ((state == STATE_ACCEPTED) & no_road) | ((state == STATE_COPY) & copy_done & seed_last);
-    assign count_bad_seed = start & (seed_word[19:17] == 3'd0);
+    assign count_bad_seed = start & (seed_word[19:16] < 4'd3);
 
     // read sequencers, one per hit memory
     always_comb begin
diff --git a/rtl/pass_control.sv b/rtl/pass_control.sv
index 70d7744..d466956 100644
--- a/rtl/pass_control.sv
+++ b/rtl/pass_control.sv
@@ -151,7 +151,7 @@ module pass_control (
       buffer <= road_buffer;
       seed_id <= road_seed_id;
       generation <= road_generation;
-      bad_k <= road_k < 4'd2;
+      bad_k <= road_k < 4'd3;
       empty <= road_count == 9'd0;
     end
 
@@ -169,7 +169,7 @@ module pass_control (
   always_ff @(posedge clk) begin
     if (road_ready) begin
       pass_edge <= {{8{road_lo[15]}}, road_lo};
-      pass_exponent <= (road_k < 4'd2) ? 4'd2 : road_k;
+      pass_exponent <= (road_k < 4'd3) ? 4'd3 : road_k;
     end else if (phase == UPDATE) begin
       pass_edge <= pass_edge + edge_offset;
       pass_exponent <= pass_exponent - 4'd1;
diff --git a/model/gannet_model.py b/model/gannet_model.py
index 97e553b..6f99eda 100644
--- a/model/gannet_model.py
+++ b/model/gannet_model.py
@@ -8,6 +8,7 @@ BINS = 64
 MAX_COUNT = 15
 SLOPE_ONE = 2048
 PASSES = 3
+LEAST_K = 3
 
 SLOPE = 0x008
 PITCH = 0x00C
@@ -285,7 +286,7 @@ def next_low_edge(low_edge, best_bin, exponent):
 
 
 def refine(points, configuration, road_lo, k):
-    passes = [vote_pass(points, configuration, road_lo, max(k, 2))]
+    passes = [vote_pass(points, configuration, road_lo, max(k, LEAST_K))]
     while len(passes) < PASSES:
         previous = passes[-1]
         low_edge = next_low_edge(previous.low_edge, previous.best_bin, previous.exponent)
@@ -302,7 +303,7 @@ def make_segment(seed, road, passes, configuration, generation):
         slope=configuration.slope(final.best_column),
         intercept=final.low_edge + final.best_bin * 2 ** final.exponent,
         peak=final.best_peak,
-        bad_k=seed.k < 2,
+        bad_k=seed.k < LEAST_K,
         empty=not road.hits,
         overflow=road.overflow,
     )
@@ -370,7 +371,7 @@ def run(hit_words, seed_words, registers=None, num_columns=NUM_COLUMNS, generati
 
         counters.segments += 1
         counters.overflows += road.wires_out + road.points_out
-        counters.bad_seeds += seed.k < 2
+        counters.bad_seeds += seed.k < LEAST_K
         if seed.last:
             released += 1
 
diff --git a/tb/gannet_sf_tb.sv b/tb/gannet_sf_tb.sv
index 1b2db73..5c0b783 100644
--- a/tb/gannet_sf_tb.sv
+++ b/tb/gannet_sf_tb.sv
@@ -26,6 +26,7 @@ module gannet_sf_tb;
   // run settings
   string test_name;
   string case_name;
+  string case_folder;
   int    seed;
   real   clk_period;
   real   hclk_period;
@@ -257,7 +258,7 @@ module gannet_sf_tb;
     string folder;
     int roads;
     case_name = name;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder, "/", name, "/"};
     for (int index = 0; index < 16; index++)
       count_words[index] = '1;
     $readmemh({folder, "counts.hex"}, count_words);
@@ -1859,6 +1860,8 @@ module gannet_sf_tb;
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases";
     clk_period = 8.316;
     if ($value$plusargs("period_ns=%f", clk_period))
       $display("clk period %0.3f ns", clk_period);
@@ -1994,6 +1997,8 @@ module gannet_sf_tb;
     if (test_name == "edges") begin
       set_timing(10, 10, 10);
       test_stream_case("edges", 0);
+      load_case("exponents");
+      run_case(0);
       finish_run();
     end
   end
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 77ef665..ebb8fab 100755
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -275,25 +275,26 @@ def make_edges():
         case.seed_words.append(seed_word(road_lo, k, first, seed_id, last, no_road, rng.getrandbits(6)))
         seed_id += 1
 
-    # lower end, k = 2, bin 0 in every pass, then the same road at k = 0 and 1
-    low_edge = -32768 + 93
+    # lower end, k = 3, bin 0 in every pass, then the same road at k = 0, 1 and 2
+    low_edge = -32768 + 186
     below = [(0, 1, 517)]
     low_hits = search_clusters(
-        EDGES, [(-32674, 3), (-32736, 5), (-32768, 7)], range(6), low_edge, 2, (0, 0, 0, 0), (0, 0, 0), rng, below)
+        EDGES, [(-32581, 3), (-32705, 5), (-32768, 7)], range(6), low_edge, 3, (0, 0, 0, 0), (0, 0, 0), rng, below)
     add_event(low_hits)
-    add_seed(low_edge, 2, (0, 0, 0, 0), last=False)
+    add_seed(low_edge, 3, (0, 0, 0, 0), last=False)
     add_seed(low_edge, 0, (0, 0, 0, 0), last=False)
-    add_seed(low_edge, 1, (0, 0, 0, 0))
+    add_seed(low_edge, 1, (0, 0, 0, 0), last=False)
+    add_seed(low_edge, 2, (0, 0, 0, 0))
 
-    # upper end, k = 2, bin 63 in every pass, then the top edge at k = 2 and 15
-    high_edge = 32767 - 348
+    # upper end, k = 3, bin 63 in every pass, then the top edge at k = 3 and 15
+    high_edge = 32767 - 697
     above = [(4, 126, 456), (2, 127, 20)]
     high_first = (104, 96, 96, 0)
     high_hits = search_clusters(
-        EDGES, [(32673, 3), (32735, 5), (32767, 7)], range(8), high_edge, 2, high_first, (63, 63, 63), rng, above)
+        EDGES, [(32577, 3), (32703, 5), (32767, 7)], range(8), high_edge, 3, high_first, (63, 63, 63), rng, above)
     add_event(high_hits)
-    add_seed(high_edge, 2, high_first, last=False)
-    add_seed(32767, 2, high_first, last=False)
+    add_seed(high_edge, 3, high_first, last=False)
+    add_seed(32767, 3, high_first, last=False)
     add_seed(32767, 15, high_first)
 
     # k = 15 from both ends, and an empty road in an event with hits
@@ -332,9 +333,9 @@ def make_edges():
 
     # 16 and 20 votes both read 15, so the lower bin wins over them and over 10 votes
     used = set()
-    saturated = cluster_hits(EDGES, [(-1980, 16), (-1900, 20), (-1800, 10)], range(6), rng, used)
+    saturated = cluster_hits(EDGES, [(-1960, 16), (-1800, 20), (-1600, 10)], range(6), rng, used)
     add_event(saturated)
-    add_seed(-2000, 2, window_starts(saturated, EDGES.windows))
+    add_seed(-2000, 3, window_starts(saturated, EDGES.windows))
 
     # two coincident points at depth 32767 put the intercept above 16 bits
     add_event([(7, 0, 258), (7, 1, 258)])
@@ -365,41 +366,149 @@ def check_edges(case):
     roads = result.roads
 
     require(best_bins(roads[0]) == (0, 0, 0), "low end road misses bin 0")
-    require(best_bins(roads[3]) == (63, 63, 63), "high end road misses bin 63")
-    for road in roads[1:3]:
+    require(best_bins(roads[4]) == (63, 63, 63), "high end road misses bin 63")
+    for road in roads[1:4]:
         require(road.segment.bad_k and dataclasses.replace(road.segment, bad_k=False, seed_id=0)
-                == dataclasses.replace(roads[0].segment, seed_id=0), "k < 2 differs from k = 2")
-    require(roads[0].road.points_out and roads[3].road.points_out and roads[3].road.wires_out,
+                == dataclasses.replace(roads[0].segment, seed_id=0), "k < 3 differs from k = 3")
+    require(roads[0].road.points_out and roads[4].road.points_out and roads[4].road.wires_out,
             "points outside 16 bits missing")
-    for road in roads[5:8]:
+    for road in roads[6:9]:
         require(road.passes[0].best_bin == 0 and road.passes[0].best_peak > 0, "k = 15 road without votes")
-    require(roads[8].segment.empty and roads[8].segment.intercept == -729089, "road away from the hits not empty")
+    require(roads[9].segment.empty and roads[9].segment.intercept == -729089, "road away from the hits not empty")
 
-    clipped = roads[9].road.hits
+    clipped = roads[10].road.hits
     require(clipped and all(tube >= 100 for _, tube, _ in clipped), "wrapped tubes reached the road")
     require(any(tube == 127 for _, tube, _ in clipped), "tube 127 missing")
-    first = roads[9].passes[0]
+    first = roads[10].passes[0]
     require((first.best_column, first.best_bin) == (FLAT_COLUMN, 59), "clipped road lost its cluster")
 
-    for road in roads[10:12]:
+    for road in roads[11:13]:
         for step in road.passes:
             flat = [model.vote_bin(x, y, step.low_edge, step.exponent, 0)
                     for x, y in road.road.points if y == 29000]
             require(len(flat) == 8 and len(set(flat)) == 1, "normal track split over bins")
             require(step.best_column == FLAT_COLUMN and step.best_peak >= 8, "normal track not best")
 
-    below = roads[12].passes[0]
+    below = roads[13].passes[0]
     require(below.counts[FLAT_COLUMN][0] == 0, "normal track below the edge reached bin 0")
 
-    first = roads[13].passes[0]
+    first = roads[14].passes[0]
     counts = [first.counts[FLAT_COLUMN][j] for j in (5, 25, 50)]
     require(counts == [15, 15, 10], f"saturation case has counts {counts}")
     require((first.best_column, first.best_bin) == (FLAT_COLUMN, 5), "saturation case not in the lower bin")
 
-    require(roads[14].segment.intercept > 65000, "intercept within 16 bits")
-    require(roads[15].segment.empty, "event without hits gave hits")
-    require(roads[16].road.wires_out and roads[16].road.hits, "no wire outside 16 bits")
-    require(roads[17].road.wires_out and roads[17].segment.empty, "road of only outside wires")
+    require(roads[15].segment.intercept > 65000, "intercept within 16 bits")
+    require(roads[16].segment.empty, "event without hits gave hits")
+    require(roads[17].road.wires_out and roads[17].road.hits, "no wire outside 16 bits")
+    require(roads[18].road.wires_out and roads[18].segment.empty, "road of only outside wires")
+
+
+# least exponent
+
+# road seeds by their k, then the k of the no-road seed that releases the event, if any
+EXPONENT_EVENTS = [
+    ((2, 3, 0, 4, 1, 15), None),
+    ((1, 3), 2),
+    ((), 0),
+    ((15, 0, 4, 2, 3), None),
+    ((), 1),
+]
+
+
+def refine_at(points, configuration, low_edge, exponent):
+    passes = [model.vote_pass(points, configuration, low_edge, exponent)]
+    while len(passes) < model.PASSES:
+        previous = passes[-1]
+        low_edge = model.next_low_edge(previous.low_edge, previous.best_bin, previous.exponent)
+        passes.append(model.vote_pass(points, configuration, low_edge, previous.exponent - 1))
+    return passes
+
+
+# segment without its bad_k bit, from a chosen pass 1 exponent
+def segment_at(configuration, road, exponent):
+    passes = refine_at(road.road.points, configuration, road.seed.road_lo, exponent)
+    segment = model.make_segment(road.seed, road.road, passes, configuration, 0)
+    return dataclasses.replace(segment, bad_k=False)
+
+
+# The pass 1 exponent must decide every segment, so that k = 0 to 2 voted at exponent 2 as in release 1.2, or a
+# loaded exponent one off, gives another segment.
+def exponent_matters(configuration, road):
+    exponent = max(road.seed.k, model.LEAST_K)
+    voted = dataclasses.replace(road.segment, bad_k=False)
+    others = [other for other in (exponent - 1, exponent + 1) if 2 <= other <= 15]
+    return all(segment_at(configuration, road, other) != voted for other in others)
+
+
+def make_exponents():
+    rng = random.Random(1010)
+    case = Case("exponents")
+    configuration = model.Configuration.decode(model.reset_registers())
+    seed_id = 0x60
+
+    for road_ks, release_k in EXPONENT_EVENTS:
+        for _ in range(500):
+            used = set()
+            slope = configuration.slope(rng.randint(0, NUM_COLUMNS - 1)) + rng.randint(-16, 16)
+            intercept = rng.randint(2000, 20000)
+            hits = track_hits(configuration, slope, intercept, range(8), used)
+            first = window_starts(hits, configuration.windows, rng)
+            road_lo = intercept - rng.randint(40, 480)
+            seeds = [model.Seed(road_lo, k, first, (seed_id + index) & 0xFF, False, False)
+                     for index, k in enumerate(road_ks)]
+            event = {(layer, tube): r for layer, tube, r in hits}
+            roads = []
+            for seed in seeds:
+                road = model.copy_road(event, seed, configuration)
+                passes = model.refine(road.points, configuration, road_lo, seed.k)
+                segment = model.make_segment(seed, road, passes, configuration, 0)
+                roads.append(model.RoadResult(seed, 0, road, passes, segment))
+            if all(road.segment.peak >= 4 and exponent_matters(configuration, road) for road in roads):
+                break
+        else:
+            raise RuntimeError(f"no track decides the segments of seeds at k = {road_ks}")
+
+        case.hit_words += event_words(hits, rng, spare=True)
+        for index, seed in enumerate(seeds):
+            last = release_k is None and index == len(seeds) - 1
+            spare = rng.getrandbits(6)
+            case.seed_words.append(seed_word(seed.road_lo, seed.k, seed.first, seed.seed_id, last, spare=spare))
+        seed_id += len(seeds)
+        if release_k is not None:
+            junk = [rng.randint(0, 127) for _ in range(model.PAIRS)]
+            case.seed_words.append(seed_word(rng.randint(-32768, 32767), release_k, junk, seed_id, last=False,
+                                             no_road=True, spare=rng.getrandbits(6)))
+            seed_id += 1
+
+    check_exponents(case, configuration)
+    return case
+
+
+def check_exponents(case, configuration):
+    result = case.run()
+    roads = result.roads
+    seeds = [model.Seed.decode(word) for word in case.seed_words]
+
+    road_ks = {road.seed.k for road in roads}
+    require(road_ks >= {0, 1, 2, 3, 4, 15}, f"road seeds at k = {sorted(road_ks)} only")
+    require(any(seed.no_road and seed.k < model.LEAST_K for seed in seeds), "no no-road seed below the least k")
+    bad = sum(not seed.no_road and seed.k < model.LEAST_K for seed in seeds)
+    require(result.counters.bad_seeds == bad, f"BAD_SEEDS {result.counters.bad_seeds}, {bad} road seeds below k = 3")
+
+    for road in roads:
+        require(road.segment.bad_k == (road.seed.k < model.LEAST_K), f"bad_k wrong at k = {road.seed.k}")
+        require(not road.segment.empty and road.segment.peak >= 4, f"road at k = {road.seed.k} without a track")
+        require(exponent_matters(configuration, road), f"exponent does not decide the road at k = {road.seed.k}")
+
+    # below the least k, the road of the same event at k = 3 with bad_k set
+    for event in sorted({road.event for road in roads}):
+        group = [road for road in roads if road.event == event]
+        least = [road for road in group if road.seed.k == model.LEAST_K]
+        for road in group:
+            if road.seed.k < model.LEAST_K and least:
+                require(dataclasses.replace(road.segment, seed_id=0)
+                        == dataclasses.replace(least[0].segment, seed_id=0, bad_k=True),
+                        f"k = {road.seed.k} differs from k = 3")
 
 
 # back to back
@@ -778,7 +887,7 @@ def grid_exponent(column, bin_):
         return 15
     if bin_ == 32:
         return 14
-    return 2 + (bin_ + 5 * column) % 12
+    return 3 + (bin_ + 5 * column) % 11
 
 
 # A count of pass 1 or 2 only moves the road of the next pass, which in most roads still holds the track, and at
@@ -791,7 +900,7 @@ def make_columns():
     for column in range(NUM_COLUMNS):
         for bin_ in range(model.BINS):
             built = keep_trying(grid_road, rng, column, bin_, grid_exponent(column, bin_), True, attempts=40)
-            for k in [grid_exponent(column, bin_)] + list(range(13, 1, -1)):
+            for k in [grid_exponent(column, bin_)] + list(range(13, 2, -1)):
                 if built:
                     break
                 built = keep_trying(grid_road, rng, column, bin_, k, False, attempts=60)
@@ -800,14 +909,14 @@ def make_columns():
 
     # road edges in pass 3 and pass 1
     edges = []
-    for exponent in range(11):
+    for exponent in range(1, 11):
         for top in (False, True):
             for index in range(3):
                 column = (5 * exponent + 7 * top + 6 * index + 1) % NUM_COLUMNS
                 built = keep_trying(third_edge_road, rng, column, exponent, top)
                 require(built, f"no pass 3 road edge at exponent {exponent}")
                 edges.append((2, column, top, built))
-    for k in range(2, 12):
+    for k in range(3, 12):
         for top in (False, True):
             if top and k > 9:
                 continue
@@ -841,7 +950,7 @@ def check_columns(grid, edges):
         step = built.passes[2]
         if built.changed(2, drop_column(step.best_column)):
             dropped.add((step.best_column, step.exponent))
-    missing = [(column, exponent) for column in range(NUM_COLUMNS) for exponent in range(14)
+    missing = [(column, exponent) for column in range(NUM_COLUMNS) for exponent in range(1, 14)
                if (column, exponent) not in dropped]
     require(not missing, f"pass 3 never depends on column and exponent {missing}")
 
@@ -853,8 +962,8 @@ def check_columns(grid, edges):
             if other != column and built.changed(at_pass, admit_outside(built, other, not top)):
                 admitted.add((at_pass, step.exponent, top))
                 break
-    wanted = [(2, exponent, top) for exponent in range(10) for top in (False, True)]
-    wanted += [(0, k, top) for k in range(2, 10) for top in (False, True)]
+    wanted = [(2, exponent, top) for exponent in range(1, 10) for top in (False, True)]
+    wanted += [(0, k, top) for k in range(3, 10) for top in (False, True)]
     missing = [item for item in wanted if item not in admitted]
     require(not missing, f"no counted point outside the road changes a segment for {missing}")
 
@@ -882,10 +991,10 @@ def random_configuration(rng, wild):
 
 
 def random_seed(rng, configuration, track, seed_id, last):
-    k = rng.randint(0, 1) if rng.random() < 0.1 else rng.randint(2, 11)
+    k = rng.randint(0, 2) if rng.random() < 0.1 else rng.randint(3, 11)
     if track and rng.random() < 0.9:
         intercept, hits = track
-        road_lo = clamp_16(intercept - rng.randint(0, 63) * 2 ** max(k, 2))
+        road_lo = clamp_16(intercept - rng.randint(0, 63) * 2 ** max(k, model.LEAST_K))
         first = []
         for pair in range(model.PAIRS):
             tubes = [tube for layer, tube, _ in hits if layer // 2 == pair]
@@ -1169,8 +1278,8 @@ def write_case(folder, case):
     write_lines(folder / "counts.hex", counts, 8)
 
 
-BUILDERS = [make_workload, make_edges, make_back_to_back, make_random1, make_random2, make_commit, make_wrap, make_columns,
-            make_before_reset, make_after_reset]
+BUILDERS = [make_workload, make_edges, make_exponents, make_back_to_back, make_random1, make_random2, make_commit, make_wrap,
+            make_columns, make_before_reset, make_after_reset]
 NOTE = "Written by tests/gen_cases.py from model/gannet_model.py. Regenerate with python3 tests/gen_cases.py.\n"
 
 
diff --git a/tests/test_model.py b/tests/test_model.py
index 4ca5b4d..cd8ec7f 100755
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,4 +1,5 @@
 #!/usr/bin/env python3
+import dataclasses
 import pathlib
 import sys
 import unittest
@@ -45,6 +46,28 @@ class HandCases(unittest.TestCase):
         expected = 0x21 | 8 << 16 | 0 << 21 | 9700 << 33 | 8 << 57
         self.assertEqual(result.segments, [expected])
 
+    def test_least_exponent(self):
+        # a track at 10301 on every layer: k = 0 to 2 vote as k = 3, with exponents 3, 2 and 1
+        config = registers(s0=-1024, y_offset=(10000,) * 8)
+        hits = event([(layer, 0, 301) for layer in range(8)])
+        seeds = [seed(9800, k, seed_id=k, last=False) for k in (3, 0, 1, 2)]
+        seeds.append(seed(0, 1, no_road=True))
+        result = model.run(hits, seeds, config)
+        first, second, third = result.roads[0].passes
+
+        self.assertEqual([step.exponent for step in (first, second, third)], [3, 2, 1])
+        self.assertEqual((first.low_edge, second.low_edge, third.low_edge), (9800, 10172, 10238))
+        self.assertEqual([(step.best_column, step.best_bin, step.best_peak) for step in (first, second, third)],
+                         [(8, 62, 8), (8, 32, 8), (8, 31, 8)])
+
+        expected = model.Segment(3, 0, 8, 0, 10300, 8, False, False, False)
+        self.assertEqual(result.roads[0].segment, expected)
+        for road, k in zip(result.roads[1:], (0, 1, 2)):
+            self.assertEqual(road.segment, dataclasses.replace(expected, seed_id=k, bad_k=True))
+
+        # the no-road seed at k = 1 is not counted
+        self.assertEqual(result.counters.values(), [5, 4, 0, 3, 1])
+
     def test_saturation(self):
         # 15 votes at 10000 and 16 at 12000 both read 15, so the lower bin wins
         config = registers(s0=-1024, pitch=1000, windows=(32,) * 4)
@@ -96,7 +119,7 @@ class HandCases(unittest.TestCase):
     def test_floor_below_edge(self):
         # one unit below the edge is bin -1 and is dropped, not bin 0
         config = registers(y_offset=(9999,) * 8)
-        result = model.run(event([(0, 0, 0)]), [seed(10000, 2)], config)
+        result = model.run(event([(0, 0, 0)]), [seed(10000, 3)], config)
         first = result.roads[0].passes[0]
 
         self.assertEqual(first.counts[0][0], 0)
