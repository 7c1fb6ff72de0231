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
index b1743c0..ab9c652 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -67,8 +67,15 @@ A node is a leaf when any of these holds:
 - its split sends every point to one side.
 
 The first two are known when the node is created. The third is known after
-the node is partitioned. In the base revision it happens only when the node's
-range is zero on all three axes, where every point equals the pivot.
+the node is partitioned. In this revision it cannot happen: a split node has
+more than 16 points and so at least 4 samples, and an edge pivot is legal
+when w is above 1. At a bin width of 1 a lower edge below the maximum keeps
+the points at the maximum right and sends the minimum left, or it is the
+minimum, whose first point goes left. An upper edge equal to the maximum is
+taken only when more than half the samples equal it, c + 1 only when a third
+of them lie above bin m, and c only with two votes, so at least two points
+equal each, which the tie-break splits. The test is kept, and a node of zero
+range splits evenly down to the leaf size or to depth 7.
 
 Levels
 ~~~~~~
@@ -113,38 +120,98 @@ points of half 0 (even addresses) of those rows that lie inside the node. The
 sample unit bins them in four lanes, one per bank, so it takes one row a
 cycle. The histogram is the sum of the four lanes. Its total S is at least 1
 for any node of more than 16 points. The order of the samples does not
-matter.
+matter to the histogram.
+
+Lane 0 also elects a candidate value c over its samples (the point at the
+row's first address when that lies inside the node), taken in row order. A
+vote count k starts at 0. For each sample v, c becomes v and k becomes 1 when
+k is 0, k grows by 3 when v equals c, and k falls by 1 otherwise. The count of
+a value that holds more than a quarter of lane 0's samples grows on average,
+so in random order a value well above that share is usually the candidate at
+the end, while one just above it is elected only about two times in three. A
+node that starts inside a row and holds fewer than 32 points gives lane 0 one
+sample at most, so it elects nothing. Lane 0 takes at most 128 samples, so k
+stays below 512.
 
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
-4. A candidate is legal when min <= p < max. The preferred one is taken when
-   it is legal, otherwise the other.
+4. A candidate is legal when min <= p < max. At a bin width of 1 the lower
+   edge is legal only when, as well, m is 2 or more and c is elected in bin m
+   with b >= 3 a (rule 6). The upper edge is taken when it is preferred and
+   legal, or when the lower edge is preferred and not legal, and the lower
+   edge otherwise.
 5. When range is zero neither is legal, and p = min.
-
-When range is above zero one candidate is always legal, because pu is
-illegal only when max lies in bin m and pl only when m is 0, and both happen
-together only when range < w, which the choice of k rules out. A legal pivot
-sends the node's minimum left and its maximum right, so both children hold
-points. Example: x alternating 10 and 11 with y = z = 0 gives range 1, w = 1,
-every sample in bin 0, m = 0, pu = 10 (legal) and 1,024 points each way.
+6. The candidate c is elected in bin m when k ends at 2 or more and c lies in
+   bin m. Let a = S - 2 P(m-1) and b = 2 P(m) - S. When c is elected in bin
+   m, a < 3 b and b < 3 a, p = c. Otherwise, when w is 1, c is elected in bin
+   m and the upper edge is preferred, p = c + 1. Otherwise rules 3 to 5 give
+   p.
+
+When range is above zero and w is above 1, one candidate is always legal,
+because pu is illegal only when max lies in bin m and pl only when m is 0, and
+both happen together only when range < w, which the choice of k rules out. A
+legal pivot sends the node's minimum left and its maximum right, so both
+children hold points. When w is 1, pu is bin m's own value, min + m, and pl
+is bin m - 1's, and the tie-break splits the points equal to the one taken.
+Example: x alternating 10 and 11 with y = z = 0 gives range 1 and w = 1.
+The samples take even addresses, which hold 10, so every sample is in bin 0,
+m = 0 and a = b = S, and lane 0 elects c = 10, whose estimate is half the
+node. So p = 10, and the 1,024 points at 10 alternate: 512 go left and 512
+go right with the 1,024 points at 11.
+
+Rule 6 lets a bin wider than 1 split at a value that many points share, which
+no bin edge can do. It estimates the split at c as if c held all of bin m, at
+the middle of P(m-1) and P(m), which is nearer half than the preferred edge
+exactly when a < 3 b and b < 3 a (a and b are twice the two edges' misses).
+Where the duplicates fill bin m at the node's minimum or maximum, or fill it
+on one side of the median, the estimate is far from half and an edge splits
+the node instead, since the tie-break would send half of the duplicates to
+the far side. Where c shares bin m with many other values, the estimate can
+be far from c's real split, which the rule does not see. A candidate
+with k of 2 or more is held by at least two samples, so the tie-break sends
+at least one point equal to it each way. At a bin width of 1 the upper edge
+is c itself, so c + 1 stands in for it, and the lower edge is taken only
+where it is much nearer half than c. Both count as if the points equal to
+them went one way, although the tie-break splits them. Examples at 16 bins, y = z = 0, in
+random order:
+
+- 1,024 points with 900 at x = 10, 72 from 0 to 9 and 52 from 11 to 20 give
+  range 20, w = 2 and m = 5, the bin of 10 and 11. Both edges are far from
+  half (pl = 9 sends about 70 points left, pu = 11 about 975), while lane 0
+  elects 10. So p = 10, 72 + 450 = 522 points go left and 502 go right.
+- 2,048 points with 1,024 at x = 1,000 and 512 on each side over 0 to 2,000
+  give w = 128 and m = 7. The edges 895 and 1,023 split about 460 / 1,590
+  and 1,550 / 500, and p = 1,000 splits 1,024 / 1,024.
+- 2,048 points with 1,229 at x = 0 and 819 from 1 to 2,000 give m = 0 and
+  a = S, where b is about S / 4. The estimate at c = 0 is about 30% of the
+  node, so pu = 127 is taken and splits about 1,280 / 770.
+- 2,048 points with 1,150 at x = 5 and 898 from 6 to 9 give w = 1 and m = 0.
+  c = 5 is elected but its estimate is about 28%, and the upper edge is
+  preferred, so p = 6 splits about 1,260 / 790.
 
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
@@ -323,7 +390,8 @@ For a reversed node the rows are read from the last down and the lanes from 7
 down to 0.
 
 The compare stage produces a less-than and an equal flag for each lane,
-separately, and sends a lane left when it is less than or equal to the pivot.
+separately, and sends a lane left when it is less than the pivot, or equal
+to it and chosen left by the tie-break.
 A left point and a right point are each given a slot by a prefix count over
 the lanes going their way. Each side has a staging buffer of 24 points, three
 rows, aligned to the destination rows. A row is written when it is full, one
@@ -539,13 +607,14 @@ base computes less-than and equal separately, so the tie-break is a toggle
 flip-flop and a prefix over the equal lanes: equal points alternate between
 left and right in arrival order (in a reversed node from lane 7 down),
 starting left at each node, with the toggle carried across cycles. Lane 0 of
-the sampler elects a value by majority vote over its samples, in row order.
-When the vote count ends at 2 or more and at S / 8 or more, and the value
-lies in bin m, the pivot is that value, so the duplicates tie with it and
-alternate. Otherwise the edge rules apply, except that with w = 1 the pivot
-is bin m's own value, min + m, even at the node's minimum or maximum. A node
-of zero range then splits evenly down to the leaf size instead of becoming
-one leaf.
+the sampler elects a value by a vote of three up and one down over its
+samples, in row order. When the value lies in bin m and its split, estimated
+from the histogram, is nearer half than either edge's, the pivot is that
+value, so the duplicates tie with it and alternate. At a bin width of 1 the
+value after it stands in for the upper edge, and bin m must lie above the
+node's lowest two values for the lower edge. Otherwise the edge rules apply
+(Pivot, rules 2 to 5). A node of zero range then splits evenly down to the leaf size
+or to depth 7 instead of becoming one leaf.
 
 ECO b (leaf size) uses bit 1 of ``CTRL``, which the base decodes and reads as
 0. It travels in the configuration word pulled at the tile start, so it takes
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6caaa5d..77f83aa 100644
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
+            require(root["pivot"] == 8, f"pivot {root['pivot']}, not 8 below the maximum")
+            require(root["count"] - root["left_count"] >= 1200, "a duplicate at the maximum went left")
+            require(root["left_count"] >= 717, f"left count {root['left_count']}, below 717 (35%)")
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
@@ -306,12 +372,135 @@ def case_small_mix():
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
 
 
+# Duplicate-heavy splits
+
+# Each of these tiles has a pivot that leaves both children at least 35% of the points
+SMALLER_CHILD = 717
+
+
+def repeated_points(x, count):
+    return [pack_point(x, 0, 0, 0)] * count
+
+
+def spread_points(rng, count, low, high):
+    xs = [low, high] + [rng.randint(low, high) for _ in range(count - 2)]
+    return [pack_point(x, 0, 0, 0) for x in xs]
+
+
+def balanced_root(model):
+    root = root_record(model)
+    require(root["kind"] == "split" and root["axis"] == 0, "the root did not split on x")
+    smaller = min(root["left_count"], root["count"] - root["left_count"])
+    require(smaller >= SMALLER_CHILD, f"smaller child {smaller}, below 717 (35%)")
+    return root
+
+
+def case_duplicate_half():
+    def make(bins):
+        rng = random.Random(31)
+        points = repeated_points(1000, 1024)
+        points += spread_points(rng, 512, 0, 999) + spread_points(rng, 512, 1001, 2000)
+        rng.shuffle(points)
+        points = renumber(points)
+
+        def check(model):
+            root = balanced_root(model)
+            require(root["pivot"] == 1000, f"pivot {root['pivot']}, not 1,000")
+            require(abs(root["left_count"] - 1024) <= 32,
+                    f"left count {root['left_count']}, not within 32 of 1,024")
+        return beats_from_points(points), check
+    return make, ("2,048 points in random order, 1,024 at x = 1,000, 512 from 0 to 999 and 512 from"
+                  " 1,001 to 2,000, y = z = 0")
+
+
+def case_late_minimum():
+    def make(bins):
+        rng = random.Random(32)
+        points = spread_points(rng, 1024, 30000, 65535)
+        rng.shuffle(points)
+        points = renumber(points + repeated_points(0, 1024))
+
+        def check(model):
+            root = balanced_root(model)
+            require(root["left_count"] == 1024,
+                    f"left count {root['left_count']}, not 1,024 at x = 0")
+        return beats_from_points(points), check
+    return make, "1,024 points in random order from 30,000 to 65,535, then 1,024 at x = 0, y = z = 0"
+
+
+def case_duplicate_minimum():
+    def make(bins):
+        rng = random.Random(33)
+        points = repeated_points(0, 1229) + spread_points(rng, 819, 1, 2000)
+        rng.shuffle(points)
+        points = renumber(points)
+
+        def check(model):
+            root = balanced_root(model)
+            if bins == 16:
+                require(root["pivot"] == 127, f"pivot {root['pivot']}, not the edge 127")
+        return beats_from_points(points), check
+    return make, "2,048 points in random order, 1,229 at x = 0 and 819 from 1 to 2,000, y = z = 0"
+
+
+def case_duplicate_maximum():
+    def make(bins):
+        rng = random.Random(34)
+        points = repeated_points(2000, 1229) + spread_points(rng, 819, 0, 1999)
+        rng.shuffle(points)
+        points = renumber(points)
+
+        def check(model):
+            root = balanced_root(model)
+            if bins == 16:
+                require(root["pivot"] == 1919, f"pivot {root['pivot']}, not the edge 1,919")
+        return beats_from_points(points), check
+    return make, "2,048 points in random order, 1,229 at x = 2,000 and 819 from 0 to 1,999, y = z = 0"
+
+
+def case_duplicate_unit():
+    def make(bins):
+        rng = random.Random(35)
+        points = repeated_points(5, 1150) + spread_points(rng, 898, 6, 9)
+        rng.shuffle(points)
+        points = renumber(points)
+
+        def check(model):
+            root = balanced_root(model)
+            require(root["shift"] == 0, "the bin width is not 1")
+            require(root["pivot"] == 6, f"pivot {root['pivot']}, not 6")
+        return beats_from_points(points), check
+    return make, "2,048 points in random order, 1,150 at x = 5 and 898 from 6 to 9, y = z = 0"
+
+
+def case_lane_zero():
+    def make(bins):
+        # Seed 37 draws x = 4,095 once only, so that a pivot of 4,095 leaves it on the left
+        rng = random.Random(37)
+        others = spread_points(rng, 1000, 3000, 4095) + spread_points(rng, 920, 40000, 65535)
+        rng.shuffle(others)
+        points = []
+        for address in range(MAX_POINTS):
+            points.append(pack_point(0, 0, 0, 0) if address % 16 == 0 else others.pop())
+        points = renumber(points)
+
+        def check(model):
+            root = balanced_root(model)
+            require(root["left_count"] == 1128, f"left count {root['left_count']}, not 1,128")
+        return beats_from_points(points), check
+    return make, ("x = 0 at every address 16j and 2,048 points in all, the rest in random order,"
+                  " 1,000 from 3,000 to 4,095 and 920 from 40,000 to 65,535, y = z = 0")
+
+
 # Node boundaries at each row offset
 
 def case_boundary(offset):
@@ -407,6 +596,16 @@ CASES["top_bin"] = case_top_bin()
 CASES["equal"] = case_equal()
 CASES["equal_right"] = case_equal_right()
 CASES["alternate"] = case_alternate()
+CASES["tie_maximum"] = case_tie_maximum()
+CASES["dup_narrow"] = case_duplicate_node(13, 10, 20)
+CASES["dup_wide"] = case_duplicate_node(14, 1000, 2000)
+CASES["dup_share"] = case_duplicate_share()
+CASES["dup_half"] = case_duplicate_half()
+CASES["late_minimum"] = case_late_minimum()
+CASES["dup_minimum"] = case_duplicate_minimum()
+CASES["dup_maximum"] = case_duplicate_maximum()
+CASES["dup_unit"] = case_duplicate_unit()
+CASES["lane_zero"] = case_lane_zero()
 CASES["axis_tie"] = case_axis_tie()
 CASES["duplicates"] = case_duplicates()
 CASES["small_mix"] = case_small_mix()
diff --git a/model/kdb_model.py b/model/kdb_model.py
index ba02022..28a5985 100644
--- a/model/kdb_model.py
+++ b/model/kdb_model.py
@@ -247,13 +247,27 @@ class KdbModel:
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
+                    # Elect a frequent value of lane 0, three votes up for a sample
+                    # equal to the candidate and one down for any other
+                    if lane == 0:
+                        if votes == 0:
+                            elected = value
+                            votes = 1
+                        elif value == elected:
+                            votes += 3
+                        else:
+                            votes -= 1
         total = sum(histogram)
 
         # Median bin and edges
@@ -265,22 +279,52 @@ class KdbModel:
             if 2 * prefix >= total:
                 median = bin_number
                 break
-        upper = minimum + (median + 1) * width - 1
         lower = minimum + median * width - 1
-        prefer_upper = 2 * prefix - total <= total - 2 * below
-        candidates = [upper, lower] if prefer_upper else [lower, upper]
-        pivot = minimum
-        for candidate in candidates:
-            if minimum <= candidate < maximum:
-                pivot = candidate
-                break
-        if span > 0 and not minimum <= pivot < maximum:
-            raise ModelError("no legal pivot for a node with range above zero")
+        upper = minimum + (median + 1) * width - 1
+        lower_gap = total - 2 * below
+        upper_gap = 2 * prefix - total
+        prefer_upper = upper_gap <= lower_gap
+
+        # Take an elected value of bin m when its split, estimated at the middle of the bin's
+        # prefix counts, is nearer half than the preferred edge's, which holds when that edge
+        # misses half by more than a quarter of the bin
+        if prefer_upper:
+            value_nearer = lower_gap < 3 * upper_gap
+        else:
+            value_nearer = upper_gap < 3 * lower_gap
+        elected_here = votes >= 2 and (elected - minimum) >> shift == median
+
+        # Edge rule. At unit width the lower edge is bin m - 1's value, whose points the
+        # tie-break splits, so it is taken only for an elected value of bin m that is not nearer
+        # half, and never at the minimum.
+        upper_legal = upper < maximum
+        if width == 1:
+            lower_possible = median > 1 and elected_here and not value_nearer and not prefer_upper
+        else:
+            lower_possible = median > 0
+        lower_legal = lower_possible and lower < maximum
+        if span == 0:
+            edge = maximum
+        elif upper_legal if prefer_upper else not lower_legal:
+            edge = upper
+        else:
+            edge = lower
+        if span and not (upper_legal or lower_legal or width == 1):
+            raise ModelError("no legal pivot for a node of bin width above 1")
+
+        # At unit width the elected value's next value stands in for the upper edge
+        if elected_here and value_nearer:
+            pivot = elected
+        elif elected_here and width == 1 and prefer_upper:
+            pivot = elected + 1
+        else:
+            pivot = edge
         return {
             "axis": axis, "shift": shift, "histogram": histogram,
             "samples": total, "sample_rows": sample_rows, "median": median,
             "upper": upper, "lower": lower, "prefer_upper": prefer_upper,
             "pivot": pivot, "minimum": minimum, "maximum": maximum,
+            "elected": elected, "votes": votes,
         }
 
     # Build
@@ -353,10 +397,18 @@ class KdbModel:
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
@@ -370,6 +422,7 @@ class KdbModel:
                 arrival_out[start + count - 1 - offset] = self.arrival[source][address]
             record.update(choice)
             record["left_count"] = len(left_points)
+            record["equal_count"] = equal_count
             record["row_masks"] = row_masks
 
             # One-way split makes a leaf
diff --git a/rtl/kdb.sv b/rtl/kdb.sv
index 7a3fae0..64785e7 100644
--- a/rtl/kdb.sv
+++ b/rtl/kdb.sv
@@ -128,6 +128,9 @@ module kdb #(
   logic [63:0]  sample_value;
   logic         histogram_valid;
   logic [BINS*32-1:0] histogram;
+  logic [15:0]  candidate_offset;
+  logic [5:0]   candidate_bin;
+  logic [8:0]   candidate_votes;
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
index 3af57fc..cfc51d6 100644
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
+  input  logic [8:0]          candidate_votes,
 
   // node bin parameters from the sequencer
   input  logic [15:0]         bin_min,
@@ -52,11 +57,68 @@ module kdb_pivot #(
     return {low_half[LOW] ? high_carried : high_half, low_half[LOW-1:0]};
   endfunction
 
+  // Test 3 a + b against 2 l by the sign of 3 a + b + ~(2 l) + c, which is
+  // set when 3 a + b <= 2 l for c = 0 and when 3 a + b < 2 l for c = 1. The
+  // rows and the carry chain are written out bit by bit, so that synthesis
+  // keeps them small, since the test has a whole cycle.
+  localparam int TEST = WIDTH + 5;
+
+  function automatic logic outweighs(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
+                                     input logic signed [WIDTH+2:0] l, input logic carry_in);
+    logic [TEST-1:0] first;
+    logic [TEST-1:0] second;
+    logic [TEST-1:0] third;
+    logic [TEST-1:0] row_sum;
+    logic [TEST:0]   row_carry;
+    logic [TEST-1:0] sum;
+    logic [TEST:0]   carry;
+    logic            chain;
+    first = TEST'(a);
+    second = TEST'(b);
+    third = TEST'(a) << 1;
+    row_carry[0] = 1'b0;
+    for (int bit_index = 0; bit_index < TEST; bit_index++) begin
+      row_sum[bit_index] = first[bit_index] ^ second[bit_index] ^ third[bit_index];
+      row_carry[bit_index + 1] = (first[bit_index] & second[bit_index]) | (first[bit_index] & third[bit_index])
+                                 | (second[bit_index] & third[bit_index]);
+    end
+    first = ~(TEST'(l) << 1);
+    carry[0] = 1'b0;
+    for (int bit_index = 0; bit_index < TEST; bit_index++) begin
+      sum[bit_index] = row_sum[bit_index] ^ row_carry[bit_index] ^ first[bit_index];
+      carry[bit_index + 1] = (row_sum[bit_index] & row_carry[bit_index]) | (row_sum[bit_index] & first[bit_index])
+                             | (row_carry[bit_index] & first[bit_index]);
+    end
+    chain = carry_in;
+    for (int bit_index = 0; bit_index < TEST - 1; bit_index++) begin
+      chain = (sum[bit_index] & carry[bit_index]) | (sum[bit_index] & chain) | (carry[bit_index] & chain);
+    end
+    return sum[TEST-1] ^ carry[TEST-1] ^ chain;
+  endfunction
+
+  // Add two words and one, with the carry chain written out bit by bit
+  function automatic logic [15:0] add_one_more(input logic [15:0] first, input logic [15:0] second);
+    logic [15:0] sum;
+    logic        carry;
+    carry = 1'b1;
+    for (int bit_index = 0; bit_index < 16; bit_index++) begin
+      sum[bit_index] = first[bit_index] ^ second[bit_index] ^ carry;
+      carry = (first[bit_index] & second[bit_index]) | (first[bit_index] & carry) | (second[bit_index] & carry);
+    end
+    return sum;
+  endfunction
+
   logic [5:0]       step;
   logic [15:0]      maximum;
   logic [EDGE-1:0]  below_minimum;
   logic [16:0]      shift_select;
   logic             zero_range;
+  logic             elected_here_next;
+  logic             elected_here;
+  logic             value_taken;
+  logic [15:0]      value_step;
+  logic [15:0]      value_pivot;
+  (* keep *) logic [15:0] edge_pivot;
   logic [EDGE-1:0]  lower_step;
   logic [EDGE-1:0]  upper_step;
   logic [WIDTH-1:0] lane_count [LANES];
@@ -89,6 +151,12 @@ module kdb_pivot #(
   logic [WIDTH-1:0] at_in_group;
   logic [WIDTH-1:0] below_in_group;
   logic signed [WIDTH+2:0] limit;
+  logic [WIDTH:0]   edge_sum;
+  logic             upper_much_nearer;
+  logic             lower_much_nearer;
+  (* keep *) logic  prefer_upper_next;
+  logic             value_nearer_next;
+  logic             value_nearer;
   logic             prefer_upper;
   logic [EDGE-1:0]  upper;
   logic [EDGE-1:0]  lower;
@@ -245,29 +313,54 @@ module kdb_pivot #(
   // Prefer the upper edge when its prefix count is no farther from half
   // than the lower edge's. Both counts are measured from the median's
   // group, against that group's threshold.
+  assign edge_sum = at_in_group + below_in_group;
+  assign prefer_upper_next = $signed({2'b00, edge_sum}) <= limit;
+
+  // Estimate an elected value's split at the middle of the two edges'
+  // counts. With x and y the prefix counts at bins m and m - 1 and L the
+  // threshold, the upper edge is much nearer half when 3 x + y <= 2 L, the
+  // lower edge when x + 3 y >= 2 L, and the value is nearer than either
+  // otherwise.
+  assign upper_much_nearer = outweighs(at_in_group, below_in_group, limit, 1'b0);
+  assign lower_much_nearer = !outweighs(below_in_group, at_in_group, limit, 1'b1);
+  assign value_nearer_next = !upper_much_nearer && !lower_much_nearer;
+  assign elected_here_next = candidate_votes >= 9'd2 && candidate_bin == median;
+
+  // At a bin width of 1 the lower edge is bin m - 1's own value, whose
+  // points the tie-break splits, so it is legal only above the node's
+  // lowest two values and for an elected value of bin m that it beats by
+  // far
   always_ff @(posedge clk) begin
     if (step[4]) begin
-      prefer_upper <= $signed({3'b000, at_in_group}) + $signed({3'b000, below_in_group}) <= limit;
+      prefer_upper <= prefer_upper_next;
       upper <= below_minimum + upper_step;
       lower <= below_minimum + lower_step;
-      lower_possible <= median != 6'd0;
+      if (shift_select[0]) begin
+        lower_possible <= median > 6'd1 && elected_here_next && lower_much_nearer;
+      end else begin
+        lower_possible <= median != 6'd0;
+      end
+      elected_here <= elected_here_next;
+      value_nearer <= value_nearer_next;
     end
   end
 
-  // Take the preferred edge when it is legal
+  // Take the preferred edge when it is legal. The choice is kept as a wire
+  // so that the ECO's netlist comparison finds it in the base.
   assign upper_legal = upper < EDGE'(maximum);
   assign lower_legal = lower_possible && lower < EDGE'(maximum);
+  assign edge_pivot = zero_range ? maximum : (prefer_upper ? upper_legal : !lower_legal) ? upper[15:0] : lower[15:0];
+
+  // Take the elected value when it is nearer half. At a bin width of 1 the
+  // upper edge holds bin m's own value, and where the upper edge is much
+  // nearer half, the value after the elected one takes its place.
+  assign value_taken = elected_here && (value_nearer || (shift_select[0] && prefer_upper));
+  assign value_step = shift_select[0] && !value_nearer ? 16'(candidate_offset[5:0] + 6'd1) : candidate_offset;
+  assign value_pivot = add_one_more(below_minimum[15:0], value_step);
 
   always_ff @(posedge clk) begin
     if (step[5]) begin
-      // A node of zero range takes its one value, held here as the maximum
-      if (zero_range) begin
-        pivot_value <= maximum;
-      end else if (prefer_upper ? upper_legal : !lower_legal) begin
-        pivot_value <= upper[15:0];
-      end else begin
-        pivot_value <= lower[15:0];
-      end
+      pivot_value <= value_taken ? value_pivot : edge_pivot;
     end
   end
 
@@ -282,7 +375,7 @@ module kdb_pivot #(
   // Check that a split exists
   always_ff @(posedge clk) begin
     if (reset_seen && !rst && step[5] && !zero_range) begin
-      assert (upper_legal || lower_legal)
+      assert (upper_legal || lower_legal || shift_select[0])
         else $error("no legal pivot for a node with range above zero");
     end
   end
diff --git a/rtl/kdb_sampler.sv b/rtl/kdb_sampler.sv
index 570d079..19afc67 100644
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
+  output logic [8:0]          candidate_votes
 );
 
   localparam int LANES = 4;
@@ -35,6 +38,8 @@ module kdb_sampler #(
   logic        clear;
   logic        histogram_clk;
   logic [7:0]  counter [LANES][BINS];
+  logic [8:0]  votes;
+  logic        vote_restart;
   logic        reset_seen = 1'b0;
 
   // Keep a local copy of the bin parameters, with the shift decoded once a
@@ -106,6 +111,30 @@ module kdb_sampler #(
     end
   end
 
+  // Elect a frequent value of lane 0, three votes up for a sample equal to
+  // the candidate and one down for any other, so that a value that holds
+  // more than a quarter of the samples keeps its place. The count restarts
+  // at the node's first sample in lane 0 rather than at the clear, so that
+  // the pivot reads the result for as long as it needs.
+  assign votes = vote_restart ? 9'd0 : candidate_votes;
+
+  always_ff @(posedge clk) begin
+    if (clear) begin
+      vote_restart <= 1'b1;
+    end else if (offset_valid[0]) begin
+      vote_restart <= 1'b0;
+      if (votes == 9'd0) begin
+        candidate_offset <= offset[0];
+        candidate_bin <= bin_index[0];
+        candidate_votes <= 9'd1;
+      end else if (offset[0] == candidate_offset) begin
+        candidate_votes <= votes + 9'd3;
+      end else begin
+        candidate_votes <= votes - 9'd1;
+      end
+    end
+  end
+
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
       for (int bin = 0; bin < BINS; bin++) begin
diff --git a/tb/kdb_tb.sv b/tb/kdb_tb.sv
index 0649d63..4247782 100644
--- a/tb/kdb_tb.sv
+++ b/tb/kdb_tb.sv
@@ -1155,9 +1155,11 @@ module kdb_tb;
     task automatic test_directed();
       Tile tiles[$];
       Flight flight;
-      load_cases('{"wall", "equal", "alternate", "boundary_0", "boundary_1", "boundary_2", "boundary_3",
-                   "boundary_4", "boundary_5", "boundary_6", "boundary_7", "duplicates", "clustered", "small_mix",
-                   "axis_tie", "equal_right", "full_empty_last", "full_tree", "sorted", "wall_top", "top_bin"}, tiles);
+      load_cases('{"wall", "equal", "alternate", "tie_maximum", "dup_narrow", "dup_wide", "dup_share", "dup_half",
+                   "late_minimum", "dup_minimum", "dup_maximum", "dup_unit", "lane_zero", "boundary_0", "boundary_1",
+                   "boundary_2", "boundary_3", "boundary_4", "boundary_5", "boundary_6", "boundary_7", "duplicates",
+                   "clustered", "small_mix", "axis_tie", "equal_right", "full_empty_last", "full_tree", "sorted",
+                   "wall_top", "top_bin"}, tiles);
       power_up();
       enable_block();
       foreach (tiles[i])
