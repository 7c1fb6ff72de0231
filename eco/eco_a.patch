diff --git a/doc/interface.rst b/doc/interface.rst
index e803922..ecc7c8a 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -208,7 +208,8 @@ Node entry:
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
index fa47dc7..1f6e5a1 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -67,8 +67,11 @@ A node is a leaf when any of these holds:
 - its split sends every point to one side.
 
 The first two are known when the node is created. The third is known after
-the node is partitioned. In the base revision it happens only when the node's
-range is zero on all three axes, where every point equals the pivot.
+the node is partitioned. In this revision it cannot happen: a split node has
+more than 16 points and so at least 4 samples, the pivot is legal when w is
+above 1, and when w is 1 and the pivot is the node's maximum at least 2 points
+equal it, which the tie-break splits. The test is kept, and a node of zero
+range splits evenly down to the leaf size.
 
 Levels
 ~~~~~~
@@ -118,8 +121,9 @@ matter.
 Pivot
 ~~~~~
 
-The pivot p is a value on the split axis, and a point goes left when its
-coordinate is at most p. Let H(j) be the sampled count of bin j and P(j) the
+The pivot p is a value on the split axis. A point goes left when its
+coordinate is less than p, and a point equal to p goes by the tie-break of
+the partition. Let H(j) be the sampled count of bin j and P(j) the
 prefix count H(0) + ... + H(j), with P(-1) = 0.
 
 1. The median bin m is the first bin for which 2 P(m) >= S.
@@ -132,19 +136,27 @@ prefix count H(0) + ... + H(j), with P(-1) = 0.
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
 
 Partition
 ~~~~~~~~~
 
 The node's points are read in arrival order. A point goes left when its
-coordinate on axis a is at most p, and right otherwise. Left points are
+coordinate on axis a is less than p, and right when it is greater. Points
+equal to p alternate between left and right in arrival order, and the first
+of each node goes left. In hardware the alternation follows the lanes of each
+row, with a toggle carried from row to row of the node. Left points are
 written in arrival order from the node's start upwards. Right points are
 written in arrival order from the node's last address downwards, so the right
 child is reversed and the left child is not. The split is stable: each child
@@ -323,7 +335,8 @@ For a reversed node the rows are read from the last down and the lanes from 7
 down to 0.
 
 The compare stage produces a less-than and an equal flag for each lane,
-separately, and sends a lane left when it is less than or equal to the pivot.
+separately, and sends a lane left when it is less than the pivot, or equal
+to it and chosen left by the tie-break.
 A left point and a right point are each given a slot by a prefix count over
 the lanes going their way. Each side has a staging buffer of 24 points, three
 rows, aligned to the destination rows. A row is written when it is full, one
diff --git a/model/gen_cases.py b/model/gen_cases.py
index a9a1198..89bb342 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -186,13 +186,12 @@ def case_equal():
 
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
 
@@ -208,11 +207,11 @@ def case_equal_right():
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
 
@@ -225,11 +224,32 @@ def case_alternate():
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
 def case_axis_tie():
     def make(bins):
         rng = random.Random(5)
@@ -279,8 +299,11 @@ def case_small_mix():
         points = renumber(points)
 
         def check(model):
-            oneway = [r for r in records(model) if r["kind"] == "oneway"]
-            require(any(r["count"] > 16 for r in oneway), "no one-way leaf above the leaf size")
+            identical = [r for r in records(model) if r["kind"] == "split" and r["count"] == 20
+                         and r["minimum"] == r["maximum"]]
+            require(identical, "the 20 identical points never form a node")
+            require(all(r["left_count"] == 10 for r in identical),
+                    "the 20 identical points did not split 10 and 10")
         return beats_from_points(points), check
     return make, "37 points, 20 identical and 17 from three values per axis"
 
@@ -379,6 +402,7 @@ CASES["wall_top"] = case_wall_top()
 CASES["equal"] = case_equal()
 CASES["equal_right"] = case_equal_right()
 CASES["alternate"] = case_alternate()
+CASES["tie_maximum"] = case_tie_maximum()
 CASES["axis_tie"] = case_axis_tie()
 CASES["duplicates"] = case_duplicates()
 CASES["small_mix"] = case_small_mix()
diff --git a/model/kdb_model.py b/model/kdb_model.py
index 60c3f97..8b573b7 100644
--- a/model/kdb_model.py
+++ b/model/kdb_model.py
@@ -269,13 +269,18 @@ class KdbModel:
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
+        # Take bin m's own value at unit width, even at the maximum, so that the tie-break splits it
+        if width == 1:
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
@@ -353,10 +358,18 @@ class KdbModel:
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
@@ -370,6 +383,7 @@ class KdbModel:
                 arrival_out[start + count - 1 - offset] = self.arrival[source][address]
             record.update(choice)
             record["left_count"] = len(left_points)
+            record["equal_count"] = equal_count
             record["row_masks"] = row_masks
 
             # One-way split makes a leaf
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
index 3af57fc..8e6534d 100644
--- a/rtl/kdb_pivot.sv
+++ b/rtl/kdb_pivot.sv
@@ -254,7 +254,9 @@ module kdb_pivot #(
     end
   end
 
-  // Take the preferred edge when it is legal
+  // Take the preferred edge when it is legal. A bin width of 1 takes the
+  // median bin's own value, the upper edge, even at the maximum, since the
+  // tie-break then splits the points equal to it.
   assign upper_legal = upper < EDGE'(maximum);
   assign lower_legal = lower_possible && lower < EDGE'(maximum);
 
@@ -263,7 +265,7 @@ module kdb_pivot #(
       // A node of zero range takes its one value, held here as the maximum
       if (zero_range) begin
         pivot_value <= maximum;
-      end else if (prefer_upper ? upper_legal : !lower_legal) begin
+      end else if (shift_select[0] || (prefer_upper ? upper_legal : !lower_legal)) begin
         pivot_value <= upper[15:0];
       end else begin
         pivot_value <= lower[15:0];
diff --git a/tb/kdb_tb.sv b/tb/kdb_tb.sv
index 3f749ff..5cf2bdd 100644
--- a/tb/kdb_tb.sv
+++ b/tb/kdb_tb.sv
@@ -1121,9 +1121,9 @@ module kdb_tb;
     task automatic test_directed();
       Tile tiles[$];
       Flight flight;
-      load_cases('{"wall", "equal", "alternate", "boundary_0", "boundary_1", "boundary_2", "boundary_3",
-                   "boundary_4", "boundary_5", "boundary_6", "boundary_7", "duplicates", "clustered", "small_mix",
-                   "axis_tie", "equal_right", "full_empty_last", "full_tree", "sorted", "wall_top", "top_bin"}, tiles);
+      load_cases('{"wall", "equal", "alternate", "tie_maximum", "boundary_0", "boundary_1", "boundary_2",
+                   "boundary_3", "boundary_4", "boundary_5", "boundary_6", "boundary_7", "duplicates", "clustered",
+                   "small_mix", "axis_tie", "equal_right", "full_empty_last", "full_tree", "sorted", "wall_top", "top_bin"}, tiles);
       power_up();
       enable_block();
       foreach (tiles[i])
