diff --git a/doc/interface.rst b/doc/interface.rst
index 7569b14..3e3d14a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -209,7 +209,8 @@ Node entry:
    * - bits
      - field
    * - 15:0
-     - split value: the last coordinate value that goes left (zero for a leaf)
+     - split value: the pivot p, below which points go left and above which
+       they go right (zero for a leaf)
    * - 17:16
      - split axis, 0 x, 1 y, 2 z (zero for a leaf)
    * - 25:18
diff --git a/doc/specification.rst b/doc/specification.rst
index b1743c0..d637fe3 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -67,8 +67,12 @@ A node is a leaf when any of these holds:
 - its split sends every point to one side.
 
 The first two are known when the node is created. The third is known after
-the node is partitioned. In the base revision it happens only when the node's
-range is zero on all three axes, where every point equals the pivot.
+the node is partitioned. In this revision it cannot happen: a split node has
+more than 16 points and so at least 4 samples, an edge pivot is legal when w
+is above 1, and when w is 1 and the pivot is the node's maximum, or when the
+pivot is the elected candidate, at least 2 points equal it, which the
+tie-break splits. The test is kept, and a node of zero range splits evenly
+down to the leaf size or to depth 7.
 
 Levels
 ~~~~~~
@@ -113,38 +117,76 @@ points of half 0 (even addresses) of those rows that lie inside the node. The
 sample unit bins them in four lanes, one per bank, so it takes one row a
 cycle. The histogram is the sum of the four lanes. Its total S is at least 1
 for any node of more than 16 points. The order of the samples does not
-matter.
+matter to the histogram.
+
+Lane 0 also elects a candidate value c, the majority vote over its samples
+(the point at the row's first address when that lies inside the node), taken
+in row order. A vote count k starts at 0. For each sample v, c becomes v and k
+becomes 1 when k is 0, k grows by 1 when v equals c, and k falls by 1
+otherwise. A value held by more than half of lane 0's samples is always the
+candidate at the end.
 
 Pivot
 ~~~~~
 
-The pivot p is a value on the split axis, and a point goes left when its
-coordinate is at most p. Let H(j) be the sampled count of bin j and P(j) the
+The pivot p is a value on the split axis. A point goes left when its
+coordinate is less than p, and a point equal to p goes by the tie-break of
+the partition. Let H(j) be the sampled count of bin j and P(j) the
 prefix count H(0) + ... + H(j), with P(-1) = 0.
 
 1. The median bin m is the first bin for which 2 P(m) >= S.
 2. There are two candidates. The upper edge pu = min + (m + 1) w - 1 sends
-   bins 0 to m left. The lower edge pl = min + m w - 1 sends bins 0 to m - 1
-   left.
+   bins 0 to m left and the lower edge pl = min + m w - 1 sends bins 0 to
+   m - 1 left, except the points equal to the edge, which the tie-break
+   splits.
 3. The preferred candidate is the upper edge when 2 P(m) - S <= S - 2 P(m-1),
    otherwise the lower edge, so the nearer of the two prefix counts to half
    the samples wins and a tie goes to the upper edge.
 4. A candidate is legal when min <= p < max. The preferred one is taken when
    it is legal, otherwise the other.
 5. When range is zero neither is legal, and p = min.
-
-When range is above zero one candidate is always legal, because pu is
-illegal only when max lies in bin m and pl only when m is 0, and both happen
-together only when range < w, which the choice of k rules out. A legal pivot
-sends the node's minimum left and its maximum right, so both children hold
-points. Example: x alternating 10 and 11 with y = z = 0 gives range 1, w = 1,
-every sample in bin 0, m = 0, pu = 10 (legal) and 1,024 points each way.
+6. When w is 1, p is bin m's own value, min + m, which is pu, whether or not
+   it is legal. Rules 3 to 5 then do not apply.
+7. When the vote count k ends at 2 or more and at S / 32 or more, and the
+   candidate c lies in bin m, p = c. Rules 3 to 6 then do not apply. At a bin
+   width of 1 this is the same value as rule 6.
+
+When range is above zero and w is above 1, one candidate is always legal,
+because pu is illegal only when max lies in bin m and pl only when m is 0, and
+both happen together only when range < w, which the choice of k rules out. A
+legal pivot sends the node's minimum left and its maximum right, so both
+children hold points. When w is 1 the pivot lies between min and max, both
+included, and the tie-break splits the points equal to it. Example: x
+alternating 10 and 11 with y = z = 0 gives range 1, w = 1, every sample in
+bin 0, m = 0 and p = 10. The 1,024 points at 10 alternate, so 512 go left and
+512 go right with the 1,024 points at 11.
+
+Rule 7 lets a bin wider than 1 split at a value that many points share, which
+no bin edge can do. Lane 0 takes about S / 4 samples. A value that holds a
+share h of them ends as the candidate with k of at least (2 h - 1) S / 4, so
+the bound k >= S / 32 is met whenever h is 9/16 or more, and a node in random
+arrival order with about 60% of its points at one value splits at that value.
+Duplicates that arrive together can meet the bound at a smaller share, since
+k also follows the arrival order. A smaller share keeps the edge rules, which
+split evenly where the duplicates fill only one side of the median. A
+candidate with k of 2 or more is held by at least two samples, so the
+tie-break sends at least one point equal to it each way, even when it is the
+node's minimum or maximum. Example: 1,024 points with 900 at
+x = 10, 72 from 0 to 9 and 52 from 11 to 20, y = z = 0, in random order, give
+range 20 and w = 2 at 16 bins, and m = 5, the bin of 10 and 11. Both edges
+are far from half (pl = 9 sends about 70 points left, pu = 11 about 975),
+while lane 0's samples elect 10 with k near 50. So p = 10, 72 + 450 = 522
+points go left and 502 go right.
 
 Partition
 ~~~~~~~~~
 
 The node's points are read in arrival order. A point goes left when its
-coordinate on axis a is at most p, and right otherwise. Left points are
+coordinate on axis a is less than p, and right when it is greater. Points
+equal to p alternate between left and right in arrival order (in a reversed
+node from lane 7 down), and the first of each node goes left. In hardware the
+alternation follows the lanes of each row in the order they are read, with a
+toggle carried from row to row of the node. Left points are
 written in arrival order from the node's start upwards. Right points are
 written in arrival order from the node's last address downwards, so the right
 child is reversed and the left child is not. The split is stable: each child
@@ -323,7 +365,8 @@ For a reversed node the rows are read from the last down and the lanes from 7
 down to 0.
 
 The compare stage produces a less-than and an equal flag for each lane,
-separately, and sends a lane left when it is less than or equal to the pivot.
+separately, and sends a lane left when it is less than the pivot, or equal
+to it and chosen left by the tie-break.
 A left point and a right point are each given a slot by a prefix count over
 the lanes going their way. Each side has a staging buffer of 24 points, three
 rows, aligned to the destination rows. A row is written when it is full, one
@@ -540,12 +583,12 @@ flip-flop and a prefix over the equal lanes: equal points alternate between
 left and right in arrival order (in a reversed node from lane 7 down),
 starting left at each node, with the toggle carried across cycles. Lane 0 of
 the sampler elects a value by majority vote over its samples, in row order.
-When the vote count ends at 2 or more and at S / 8 or more, and the value
+When the vote count ends at 2 or more and at S / 32 or more, and the value
 lies in bin m, the pivot is that value, so the duplicates tie with it and
 alternate. Otherwise the edge rules apply, except that with w = 1 the pivot
 is bin m's own value, min + m, even at the node's minimum or maximum. A node
-of zero range then splits evenly down to the leaf size instead of becoming
-one leaf.
+of zero range then splits evenly down to the leaf size or to depth 7 instead
+of becoming one leaf.
 
 ECO b (leaf size) uses bit 1 of ``CTRL``, which the base decodes and reads as
 0. It travels in the configuration word pulled at the tile start, so it takes
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6caaa5d..783f90a 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -213,13 +213,12 @@ def case_equal():
 
         def check(model):
             root = root_record(model)
-            require(root["kind"] == "oneway", "the root did not split one way")
+            require(root["kind"] == "split", "the root did not split")
             require(root["pivot"] == 12345, "the zero-range pivot is not the value")
-            require(model.status["nodes"] == 1 and model.status["leaves"] == 1,
-                    "the root is not the only node")
-            fields = node_fields(model, 0)
-            require(fields["leaf"] == 1 and fields["count"] == MAX_POINTS,
-                    "the root is not one leaf of 2,048")
+            require(root["left_count"] == MAX_POINTS // 2, "the root did not split evenly")
+            require(model.status["nodes"] == 255 and model.status["leaves"] == 128,
+                    "the tree is not full")
+            require(set(model.leaf_sizes) == {16}, "not every leaf holds 16 points")
         return beats_from_points(points), check
     return make, "2,048 identical points"
 
@@ -235,11 +234,11 @@ def case_equal_right():
         def check(model):
             right_id = root_record(model)["children"][1]
             node = next(r for r in records(model, 1) if r["node"] == right_id)
-            require(node["kind"] == "oneway" and node["count"] == 1100,
-                    "the root's right child is not a one-way leaf of 1,100")
-            copies = [r for r in records(model) if r["node"] == right_id and r["kind"] == "copy"]
-            require(copies, "the one-way leaf is never copied")
-            require(node_fields(model, right_id)["reversed"] == 0, "the copied leaf is reversed")
+            require(node["kind"] == "split" and node["count"] == 1100,
+                    "the root's right child is not a split node of 1,100")
+            require(node["reversed"] == 1, "the root's right child is not reversed")
+            require(node["pivot"] == 60000 and node["left_count"] == 550,
+                    "the identical points did not split 550 and 550")
         return beats_from_points(points), check
     return make, "1,100 identical points at x = 60,000 and 948 spread below 50,000"
 
@@ -252,11 +251,78 @@ def case_alternate():
             root = root_record(model)
             require(root["kind"] == "split" and root["axis"] == 0, "the root did not split on x")
             require(root["pivot"] == 10, f"pivot {root['pivot']}, not 10")
-            require(root["left_count"] == 1024, f"left count {root['left_count']}, not 1,024")
+            require(root["left_count"] == 512, f"left count {root['left_count']}, not 512")
         return beats_from_points(points), check
     return make, "x alternating 10 and 11, y = z = 0"
 
 
+def case_tie_maximum():
+    def make(bins):
+        rng = random.Random(7)
+        points = random_points(rng, 1200, x=(9, 9), y=(0, 5), z=(0, 5))
+        points += random_points(rng, 848, x=(0, 8), y=(0, 5), z=(0, 5))
+        points[-1] = pack_point(0, 0, 0, 0)
+        rng.shuffle(points)
+        points = renumber(points)
+
+        def check(model):
+            root = root_record(model)
+            require(root["kind"] == "split" and root["axis"] == 0, "the root did not split on x")
+            require(root["shift"] == 0, "the bin width is not 1")
+            require(root["median"] == 9, f"median bin {root['median']}, not 9")
+            require(root["pivot"] == root["maximum"] == 9, "the pivot is not the maximum")
+            require(root["equal_count"] == 1200, "not every duplicate ties with the pivot")
+            require(root["left_count"] == 848 + 600, "the duplicates did not split 600 and 600")
+        return beats_from_points(points), check
+    return make, "1,200 points at x = 9 and 848 spread over 0 to 8, y and z 0 to 5"
+
+
+def case_duplicate_node(seed, value, top):
+    def make(bins):
+        rng = random.Random(seed)
+        below = random_points(rng, 71, x=(1, value - 1), y=(0, 0), z=(0, 0))
+        above = random_points(rng, 51, x=(value + 1, top), y=(0, 0), z=(0, 0))
+        below.append(pack_point(0, 0, 0, 0))
+        above.append(pack_point(top, 0, 0, 0))
+        points = below + [pack_point(value, 0, 0, 0) for _ in range(900)] + above
+        rng.shuffle(points)
+        points = renumber(points)
+
+        def check(model):
+            root = root_record(model)
+            require(root["kind"] == "split" and root["axis"] == 0, "the root did not split on x")
+            if bins == 16:
+                require(root["shift"] > 0, "the bin width is 1")
+            require(root["pivot"] == value, f"pivot {root['pivot']}, not {value}")
+            require(root["equal_count"] == 900,
+                    f"{root['equal_count']} points tie with the pivot, not 900")
+            require(root["left_count"] == 72 + 450,
+                    f"left count {root['left_count']}, not 522, so the duplicates did not split"
+                    " 450 and 450")
+        return beats_from_points(points), check
+    return make, (f"1,024 points with 900 at x = {value:,}, 72 from 0 to {value - 1:,} and 52 from"
+                  f" {value + 1:,} to {top:,}, y = z = 0")
+
+
+def case_duplicate_share():
+    def make(bins):
+        rng = random.Random(15)
+        points = [pack_point(1000, 0, 0, 0) for _ in range(1229)]
+        points += random_points(rng, 817, x=(0, 2000), y=(0, 0), z=(0, 0))
+        points += [pack_point(0, 0, 0, 0), pack_point(2000, 0, 0, 0)]
+        rng.shuffle(points)
+        points = renumber(points)
+
+        def check(model):
+            root = root_record(model)
+            require(root["kind"] == "split" and root["axis"] == 0, "the root did not split on x")
+            require(root["pivot"] == 1000, f"pivot {root['pivot']}, not 1,000")
+            require(abs(root["left_count"] - 1024) <= 32,
+                    f"left count {root['left_count']}, not within 32 of 1,024")
+        return beats_from_points(points), check
+    return make, "2,048 points in random order, 1,229 at x = 1,000 and the rest from 0 to 2,000"
+
+
 def case_axis_tie():
     def make(bins):
         rng = random.Random(5)
@@ -306,8 +372,11 @@ def case_small_mix():
         points = renumber(points)
 
         def check(model):
-            oneway = [r for r in records(model) if r["kind"] == "oneway"]
-            require(any(r["count"] > 16 for r in oneway), "no one-way leaf above the leaf size")
+            root = root_record(model)
+            require(root["kind"] == "split" and root["axis"] == 0 and root["pivot"] == 100,
+                    "the root did not split at the elected x = 100")
+            require(root["equal_count"] == 28 and root["left_count"] == 7 + 14,
+                    "the 28 points at x = 100 did not split 14 and 14")
         return beats_from_points(points), check
     return make, "37 points, 20 identical and 17 from three values per axis"
 
@@ -407,6 +476,10 @@ CASES["top_bin"] = case_top_bin()
 CASES["equal"] = case_equal()
 CASES["equal_right"] = case_equal_right()
 CASES["alternate"] = case_alternate()
+CASES["tie_maximum"] = case_tie_maximum()
+CASES["dup_narrow"] = case_duplicate_node(13, 10, 20)
+CASES["dup_wide"] = case_duplicate_node(14, 1000, 2000)
+CASES["dup_share"] = case_duplicate_share()
 CASES["axis_tie"] = case_axis_tie()
 CASES["duplicates"] = case_duplicates()
 CASES["small_mix"] = case_small_mix()
diff --git a/model/kdb_model.py b/model/kdb_model.py
index 60c3f97..18b5541 100644
--- a/model/kdb_model.py
+++ b/model/kdb_model.py
@@ -247,13 +247,26 @@ class KdbModel:
         last_row = (start + count - 1) // LANES
         histogram = [0] * self.bins
         sample_rows = 0
+        elected = 0
+        votes = 0
         for row in range(first_row, last_row + 1, 2):
             sample_rows += 1
             words = self.sides[side].read_row(row)
             for lane in range(0, LANES, 2):
                 address = row * LANES + lane
                 if start <= address < start + count:
-                    histogram[(coordinate(words[lane], axis) - minimum) >> shift] += 1
+                    value = coordinate(words[lane], axis)
+                    histogram[(value - minimum) >> shift] += 1
+
+                    # Elect the majority value of lane 0
+                    if lane == 0:
+                        if votes == 0:
+                            elected = value
+                            votes = 1
+                        elif value == elected:
+                            votes += 1
+                        else:
+                            votes -= 1
         total = sum(histogram)
 
         # Median bin and edges
@@ -269,18 +282,27 @@ class KdbModel:
         lower = minimum + median * width - 1
         prefer_upper = 2 * prefix - total <= total - 2 * below
         candidates = [upper, lower] if prefer_upper else [lower, upper]
-        pivot = minimum
-        for candidate in candidates:
-            if minimum <= candidate < maximum:
-                pivot = candidate
-                break
-        if span > 0 and not minimum <= pivot < maximum:
-            raise ModelError("no legal pivot for a node with range above zero")
+
+        # Take an elected value of bin m, or bin m's own value at unit width, even at the maximum,
+        # so that the tie-break splits the points equal to it
+        if votes >= 2 and 32 * votes >= total and (elected - minimum) >> shift == median:
+            pivot = elected
+        elif width == 1:
+            pivot = upper
+        else:
+            pivot = None
+            for candidate in candidates:
+                if minimum <= candidate < maximum:
+                    pivot = candidate
+                    break
+            if pivot is None:
+                raise ModelError("no legal pivot for a node of bin width above 1")
         return {
             "axis": axis, "shift": shift, "histogram": histogram,
             "samples": total, "sample_rows": sample_rows, "median": median,
             "upper": upper, "lower": lower, "prefer_upper": prefer_upper,
             "pivot": pivot, "minimum": minimum, "maximum": maximum,
+            "elected": elected, "votes": votes,
         }
 
     # Build
@@ -353,10 +375,18 @@ class KdbModel:
             left_points = []
             right_points = []
             row_masks = []
+            equal_left = True
+            equal_count = 0
             for row, mask, selected in reads:
                 left_mask = 0
                 for address, point in selected:
-                    if coordinate(point, axis) <= pivot:
+                    value = coordinate(point, axis)
+                    goes_left = value < pivot
+                    if value == pivot:
+                        goes_left = equal_left
+                        equal_left = not equal_left
+                        equal_count += 1
+                    if goes_left:
                         left_mask |= 1 << (address % LANES)
                         left_points.append((address, point))
                     else:
@@ -370,6 +400,7 @@ class KdbModel:
                 arrival_out[start + count - 1 - offset] = self.arrival[source][address]
             record.update(choice)
             record["left_count"] = len(left_points)
+            record["equal_count"] = equal_count
             record["row_masks"] = row_masks
 
             # One-way split makes a leaf
diff --git a/rtl/kdb.sv b/rtl/kdb.sv
index 7a3fae0..3d91b91 100644
--- a/rtl/kdb.sv
+++ b/rtl/kdb.sv
@@ -128,6 +128,9 @@ module kdb #(
   logic [63:0]  sample_value;
   logic         histogram_valid;
   logic [BINS*32-1:0] histogram;
+  logic [15:0]  candidate_offset;
+  logic [5:0]   candidate_bin;
+  logic [7:0]   candidate_votes;
   logic         engine_a_ce;
   logic         engine_a_we;
   logic [7:0]   engine_a_row;
@@ -426,7 +429,10 @@ module kdb #(
     .bin_min        (bin_min),
     .bin_shift      (bin_shift),
     .histogram_valid(histogram_valid),
-    .histogram      (histogram)
+    .histogram      (histogram),
+    .candidate_offset(candidate_offset),
+    .candidate_bin  (candidate_bin),
+    .candidate_votes(candidate_votes)
   );
 
   kdb_pivot #(
@@ -436,6 +442,9 @@ module kdb #(
     .rst            (rst),
     .histogram_valid(histogram_valid),
     .histogram      (histogram),
+    .candidate_offset(candidate_offset),
+    .candidate_bin  (candidate_bin),
+    .candidate_votes(candidate_votes),
     .bin_min        (bin_min),
     .bin_max        (bin_max),
     .bin_shift      (bin_shift),
diff --git a/rtl/kdb_partition.sv b/rtl/kdb_partition.sv
index b1e5ac8..ed79dab 100644
--- a/rtl/kdb_partition.sv
+++ b/rtl/kdb_partition.sv
@@ -361,6 +361,15 @@ module kdb_partition (
   logic [63:0] compare_point [8];
   logic [7:0]  less;
   logic [7:0]  equal;
+  logic [7:0]  select_equal;
+  logic [7:0]  parity_one;
+  logic [7:0]  parity_two;
+  logic [7:0]  parity_four;
+  logic [7:0]  equal_before;
+  logic [7:0]  tie_left;
+  logic        tie_start;
+  logic        tie_parity;
+  logic        tie_toggle;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -371,11 +380,37 @@ module kdb_partition (
     end
   end
 
+  // Alternate points equal to the pivot between left and right in lane
+  // order, starting left at each node. The toggle is set while the next
+  // equal point of the node goes right.
+  always_comb begin
+    for (int lane = 0; lane < 8; lane++) begin
+      select_equal[lane] = tag_select.mask[lane] && select_coordinate[lane] == pivot_value;
+    end
+  end
+
+  // Count the equal lanes below each lane, odd or even, in three doubling
+  // steps rather than a ripple across the lanes
+  assign parity_one = {select_equal[6:0], 1'b0};
+  assign parity_two = parity_one ^ (parity_one << 1);
+  assign parity_four = parity_two ^ (parity_two << 2);
+  assign equal_before = parity_four ^ (parity_four << 4);
+  assign tie_start = tag_select.first ? 1'b0 : tie_toggle;
+  assign tie_left = ~({8{tie_start}} ^ equal_before);
+  assign tie_parity = tie_start ^ equal_before[7] ^ select_equal[7];
+
+  always_ff @(posedge clk) begin
+    if (tag_select.valid && !tag_select.sample) begin
+      tie_toggle <= tie_parity;
+    end
+  end
+
+  // Compare each lane, keeping only the equal points that go left
   always_ff @(posedge pipeline_clk) begin
     compare_point <= select_point;
     for (int lane = 0; lane < 8; lane++) begin
       less[lane] <= select_coordinate[lane] < pivot_value;
-      equal[lane] <= select_coordinate[lane] == pivot_value;
+      equal[lane] <= select_equal[lane] && tie_left[lane];
     end
   end
 
diff --git a/rtl/kdb_pivot.sv b/rtl/kdb_pivot.sv
index 3af57fc..ed2c96d 100644
--- a/rtl/kdb_pivot.sv
+++ b/rtl/kdb_pivot.sv
@@ -9,6 +9,11 @@ module kdb_pivot #(
   // lane histograms from the sampler
   input  logic                histogram_valid,
   input  logic [BINS*32-1:0]  histogram,
+  // lane 0's elected value from the sampler, held until the next node's
+  // samples
+  input  logic [15:0]         candidate_offset,
+  input  logic [5:0]          candidate_bin,
+  input  logic [7:0]          candidate_votes,
 
   // node bin parameters from the sequencer
   input  logic [15:0]         bin_min,
@@ -57,6 +62,8 @@ module kdb_pivot #(
   logic [EDGE-1:0]  below_minimum;
   logic [16:0]      shift_select;
   logic             zero_range;
+  logic             candidate_enough;
+  logic             candidate_taken;
   logic [EDGE-1:0]  lower_step;
   logic [EDGE-1:0]  upper_step;
   logic [WIDTH-1:0] lane_count [LANES];
@@ -227,6 +234,7 @@ module kdb_pivot #(
       at_in_group <= at_in_group_next;
       below_in_group <= below_in_group_next;
       limit <= limit_next;
+      candidate_enough <= candidate_votes >= 8'd2 && $signed({1'b0, candidate_votes, 5'b00000}) >= threshold[0];
     end
   end
 
@@ -251,10 +259,14 @@ module kdb_pivot #(
       upper <= below_minimum + upper_step;
       lower <= below_minimum + lower_step;
       lower_possible <= median != 6'd0;
+      candidate_taken <= candidate_enough && candidate_bin == median;
     end
   end
 
-  // Take the preferred edge when it is legal
+  // Take the preferred edge when it is legal. An elected value of the median
+  // bin, held by at least two samples, goes first, and a bin width of 1 takes
+  // the median bin's own value, the upper edge, even at the maximum, since
+  // the tie-break then splits the points equal to either.
   assign upper_legal = upper < EDGE'(maximum);
   assign lower_legal = lower_possible && lower < EDGE'(maximum);
 
@@ -263,7 +275,9 @@ module kdb_pivot #(
       // A node of zero range takes its one value, held here as the maximum
       if (zero_range) begin
         pivot_value <= maximum;
-      end else if (prefer_upper ? upper_legal : !lower_legal) begin
+      end else if (candidate_taken) begin
+        pivot_value <= 16'(below_minimum + EDGE'(candidate_offset) + EDGE'(1));
+      end else if (shift_select[0] || (prefer_upper ? upper_legal : !lower_legal)) begin
         pivot_value <= upper[15:0];
       end else begin
         pivot_value <= lower[15:0];
diff --git a/rtl/kdb_sampler.sv b/rtl/kdb_sampler.sv
index 570d079..b5570ae 100644
--- a/rtl/kdb_sampler.sv
+++ b/rtl/kdb_sampler.sv
@@ -17,9 +17,12 @@ module kdb_sampler #(
   input  logic [15:0]         bin_min,
   input  logic [4:0]          bin_shift,
 
-  // lane histograms to the pivot
+  // lane histograms and lane 0's elected value to the pivot
   output logic                histogram_valid,
-  output logic [BINS*32-1:0]  histogram
+  output logic [BINS*32-1:0]  histogram,
+  output logic [15:0]         candidate_offset,
+  output logic [5:0]          candidate_bin,
+  output logic [7:0]          candidate_votes
 );
 
   localparam int LANES = 4;
@@ -35,6 +38,8 @@ module kdb_sampler #(
   logic        clear;
   logic        histogram_clk;
   logic [7:0]  counter [LANES][BINS];
+  logic [7:0]  votes;
+  logic        vote_restart;
   logic        reset_seen = 1'b0;
 
   // Keep a local copy of the bin parameters, with the shift decoded once a
@@ -106,6 +111,29 @@ module kdb_sampler #(
     end
   end
 
+  // Elect the majority value of lane 0, one vote up for a sample equal to
+  // the candidate and one down for any other. The count restarts at the
+  // node's first sample in lane 0 rather than at the clear, so that the
+  // pivot reads the result for as long as it needs.
+  assign votes = vote_restart ? 8'd0 : candidate_votes;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      vote_restart <= 1'b1;
+    end else if (offset_valid[0]) begin
+      vote_restart <= 1'b0;
+      if (votes == 8'd0) begin
+        candidate_offset <= offset[0];
+        candidate_bin <= bin_index[0];
+        candidate_votes <= 8'd1;
+      end else if (offset[0] == candidate_offset) begin
+        candidate_votes <= votes + 8'd1;
+      end else begin
+        candidate_votes <= votes - 8'd1;
+      end
+    end
+  end
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       for (int bin = 0; bin < BINS; bin++) begin
diff --git a/tb/kdb_tb.sv b/tb/kdb_tb.sv
index 0649d63..cb95dbc 100644
--- a/tb/kdb_tb.sv
+++ b/tb/kdb_tb.sv
@@ -1155,9 +1155,10 @@ module kdb_tb;
     task automatic test_directed();
       Tile tiles[$];
       Flight flight;
-      load_cases('{"wall", "equal", "alternate", "boundary_0", "boundary_1", "boundary_2", "boundary_3",
-                   "boundary_4", "boundary_5", "boundary_6", "boundary_7", "duplicates", "clustered", "small_mix",
-                   "axis_tie", "equal_right", "full_empty_last", "full_tree", "sorted", "wall_top", "top_bin"}, tiles);
+      load_cases('{"wall", "equal", "alternate", "tie_maximum", "dup_narrow", "dup_wide", "dup_share", "boundary_0", "boundary_1",
+                   "boundary_2", "boundary_3", "boundary_4", "boundary_5", "boundary_6", "boundary_7", "duplicates",
+                   "clustered", "small_mix", "axis_tie", "equal_right", "full_empty_last", "full_tree", "sorted",
+                   "wall_top", "top_bin"}, tiles);
       power_up();
       enable_block();
       foreach (tiles[i])
