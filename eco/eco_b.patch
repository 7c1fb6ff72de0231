diff --git a/design.json b/design.json
index 8b8d829..01b3aea 100644
--- a/design.json
+++ b/design.json
@@ -34,7 +34,7 @@
     "plusargs": ["+test=workload", "+test=sizes", "+test=directed",
                  "+test=random +seed=1", "+test=random +seed=2", "+test=apb",
                  "+test=core_reset", "+test=apb_reset", "+test=both_resets +seed=3",
-                 "+test=config", "+test=random +seed=3", "+test=both_resets +seed=4"]
+                 "+test=config", "+test=leaf_size", "+test=both_resets +seed=4"]
   },
   "spec": "doc/specification.rst",
   "model": "model/kdb_model.py",
diff --git a/doc/interface.rst b/doc/interface.rst
index 3e3d14a..1c5e15d 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -300,8 +300,8 @@ register is ignored without an error.
      - ``CTRL``
      - RW
      - 0
-     - bit 0 ``ENABLE``: accept tiles. Bit 1: reserved for the leaf size,
-       reads 0
+     - bit 0 ``ENABLE``: accept tiles. Bit 1 ``LEAF_SIZE``: leaf size of
+       the tiles, 16 when 0 and 32 when 1
    * - 0x008
      - ``STATUS``
      - RO
@@ -351,9 +351,11 @@ block is idle it pulls again and again, and ``s_axis_tready`` follows the
 last copy's ``ENABLE``. At the tile start it pulls once more, and the tile is
 built with that copy. A ``CTRL`` write that completes before that pull
 samples ``CTRL`` applies to the tile, and a later one applies to the next
-tile. A write that completes within about 60 core cycles after the tile's
-first input beat can fall either way, because an idle pull still in flight at
-the tile start must finish before the tile's own pull begins. The pulled word is always one that was written as a whole, never a mix
+tile. This holds for ``LEAF_SIZE`` as for ``ENABLE``, so a tile is built
+with one leaf size throughout. A write that completes within about 60 core
+cycles after the tile's first input beat can fall either way, because an idle
+pull still in flight at the tile start must finish before the tile's own pull
+begins. The pulled word is always one that was written as a whole, never a mix
 of two writes. Clearing ``ENABLE`` never stops a tile that has started.
 
 While the block is idle, ``s_axis_tready`` follows a change of ``ENABLE`` at
diff --git a/doc/specification.rst b/doc/specification.rst
index d637fe3..420baf1 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -4,7 +4,7 @@ Lemur-KDB specification
 Lemur-KDB is the streaming k-d tree builder of a lidar perception
 accelerator. It takes a tile of up to 2,048 points from the voxel filter,
 builds a k-d tree over it by recursive median partitioning, to a leaf size of
-16 and at most seven levels deep, and streams the tree and the reordered
+16 or 32 set through APB and at most seven levels deep, and streams the tree and the reordered
 points to the neighbor-search engine. The accelerator carries two of these
 blocks, one per sensor cluster.
 
@@ -62,7 +62,8 @@ Leaf test
 
 A node is a leaf when any of these holds:
 
-- its count is at most 16 (the leaf size),
+- its count is at most the leaf size, which is 16, or 32 when the tile's
+  configuration has ``CTRL.LEAF_SIZE`` set,
 - its depth is 7,
 - its split sends every point to one side.
 
@@ -244,8 +245,8 @@ is the leaf table's slot for that leaf. The formats are in the interface
 document.
 
 A tile of 0 points gives one node beat, a leaf root with a count of 0 and
-zero bounds, and no point beats. A tile of 1 to 16 points gives a leaf root
-and its points in arrival order.
+zero bounds, and no point beats. A tile of up to one leaf size of points
+gives a leaf root and its points in arrival order.
 
 Leaf sizes
 ~~~~~~~~~~
@@ -295,8 +296,9 @@ gives the leaf sizes in the table below (tile seeds 1 to 20,
      - 34.1%
      - 10.6%
 
-Leaves above 16 points are depth-7 nodes. The model's worst cycle estimate
-over the same tiles is 5,363, 5,360 and 5,365 cycles at 16, 32 and 48 bins.
+The table is for the leaf size of 16, where leaves above 16 points are
+depth-7 nodes. The model's worst cycle estimate over the same tiles is 5,363,
+5,360 and 5,365 cycles at 16, 32 and 48 bins.
 
 Hardware
 --------
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 783f90a..a4727af 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -462,7 +462,49 @@ def case_full_tree():
     return make, "x = arrival number 0 to 2,047, y = z = 0"
 
 
+# Leaf sizes
+
+def case_leaf_size(size, leaf_size, seed, leaves=None):
+    def make(bins):
+        if size == MAX_POINTS:
+            points = uniform_points(seed)
+        else:
+            points = random_points(random.Random(seed), size)
+
+        def check(model):
+            leaf_fields = [node_fields(model, n) for n in range(model.node_count)
+                           if node_fields(model, n)["leaf"]]
+            if size <= leaf_size:
+                require(model.status["nodes"] == 1, f"a tile of {size} points is not a leaf root")
+            else:
+                require(model.status["nodes"] > 1, "the root did not split")
+            if leaves is not None:
+                require(model.status["leaves"] == leaves, f"{model.status['leaves']} leaves, not {leaves}")
+            require(all(f["count"] <= leaf_size or f["depth"] == 7 for f in leaf_fields),
+                    "a leaf above the leaf size is not at depth 7")
+            if size == MAX_POINTS:
+                require(any(leaf_size // 2 < f["count"] <= leaf_size and f["depth"] < 7 for f in leaf_fields),
+                        f"no leaf of {leaf_size // 2 + 1} to {leaf_size} points at depth 6 or less")
+        return beats_from_points(points), check
+    return make, f"{size} random points, seed {seed}, leaf size {leaf_size}"
+
+
+def case_equal_leaf(leaf_size):
+    def make(bins):
+        points = [pack_point(12345, 54321, 777, i) for i in range(MAX_POINTS)]
+
+        def check(model):
+            leaves = MAX_POINTS // leaf_size
+            require(model.status["nodes"] == 2 * leaves - 1 and model.status["leaves"] == leaves,
+                    f"{model.status['nodes']} nodes and {model.status['leaves']} leaves")
+            require(set(model.leaf_sizes) == {leaf_size}, f"not every leaf holds {leaf_size} points")
+        return beats_from_points(points), check
+    return make, f"2,048 identical points, leaf size {leaf_size}"
+
+
+# Cases by name, each with the leaf size that it is built with
 CASES = {}
+LEAF_SIZE_32 = {}
 for number in range(4):
     CASES[f"work_{number}"] = case_work(number + 1)
 for size in SIZE_KEEPS:
@@ -488,14 +530,29 @@ for offset in range(8):
 CASES["clustered"] = case_clustered()
 CASES["sorted"] = case_sorted()
 CASES["full_tree"] = case_full_tree()
+CASES["size_20"] = case_leaf_size(20, 16, 40, leaves=2)
+LEAF_SIZE_32["work_leaf32"] = case_leaf_size(MAX_POINTS, 32, 41)
+LEAF_SIZE_32["size_20_leaf32"] = case_leaf_size(20, 32, 40)
+LEAF_SIZE_32["size_32_leaf32"] = case_leaf_size(32, 32, 42)
+LEAF_SIZE_32["size_33_leaf32"] = case_leaf_size(33, 32, 43, leaves=2)
+LEAF_SIZE_32["equal_leaf32"] = case_equal_leaf(32)
+CASES.update(LEAF_SIZE_32)
+
+
+def case_leaf_size_of(name):
+    return 32 if name in LEAF_SIZE_32 else 16
 
 
 # Write and check one case
+# NAME.in.hex holds the beat count, then one word per input beat (tlast, tkeep, tdata from bit 288 down).
+# NAME.out.hex holds the beat count, then one word per result beat (tlast, tuser, tkeep, tdata from bit 290
+# down). NAME.meta.hex holds six lines: points, nodes, leaves, depth, overlong and the leaf size (0x10 or
+# 0x20). A case of leaf size 32 must be run with CTRL.LEAF_SIZE set.
 
 def generate(name, bins, out):
     make, how = CASES[name]
     beats, check = make(bins)
-    model, output = run_tile(beats, bins)
+    model, output = run_tile(beats, bins, case_leaf_size_of(name))
     if check:
         check(model)
     comment = f"generated by model/gen_cases.py --bins {bins}, case {name}: {how}"
@@ -512,7 +569,8 @@ def generate(name, bins, out):
     status = model.status
     print(f"{name:16s} beats in {len(beats):3d} out {len(output):3d}  points {status['points']:4d}"
           f" nodes {status['nodes']:3d} leaves {status['leaves']:3d} depth {status['depth']}"
-          f" overlong {status['overlong']}  estimate_cycles {model.estimate_cycles}")
+          f" overlong {status['overlong']} leaf size {status['leaf_size']}"
+          f"  estimate_cycles {model.estimate_cycles}")
 
 
 def main():
diff --git a/model/kdb_model.py b/model/kdb_model.py
index 18b5541..d356c52 100644
--- a/model/kdb_model.py
+++ b/model/kdb_model.py
@@ -8,7 +8,7 @@ from pathlib import Path
 MAX_POINTS = 2048
 ROWS = 256
 LANES = 8
-LEAF_SIZE = 16
+LEAF_SIZES = (16, 32)
 MAX_DEPTH = 7
 HALF_SLOTS = 128
 TABLE_ENTRIES = 256
@@ -173,10 +173,13 @@ def kept_lanes(tkeep):
 # Tile model
 
 class KdbModel:
-    def __init__(self, bins=16):
+    def __init__(self, bins=16, leaf_size=16):
         if not 16 <= bins <= 48:
             raise ModelError(f"BINS {bins} is outside 16 to 48")
+        if leaf_size not in LEAF_SIZES:
+            raise ModelError(f"leaf size {leaf_size} is neither 16 nor 32")
         self.bins = bins
+        self.leaf_size = leaf_size
         self.sides = [Side(), Side()]
         self.node_table = [0] * TABLE_ENTRIES
         self.bounds_table = [0] * TABLE_ENTRIES
@@ -316,7 +319,7 @@ class KdbModel:
         self.node_count = 1
         self.levels = 0
         self.level_cycles = []
-        root_leaf = 1 if count <= LEAF_SIZE else 0
+        root_leaf = 1 if count <= self.leaf_size else 0
         self.node_table[0] = pack_node(start=0, count=count, leaf=root_leaf)
         self.bounds_table[0] = pack_bounds(root_low, root_high)
         self.write_frontier_entry(0, 0, 0, 0, count, 0)
@@ -427,7 +430,7 @@ class KdbModel:
             for child_id, child_start, child_count, child_reversed, child_points in children:
                 child_low, child_high = point_bounds(child_points)
                 self.bounds_table[child_id] = pack_bounds(child_low, child_high)
-                leaf = 1 if child_count <= LEAF_SIZE or depth == MAX_DEPTH else 0
+                leaf = 1 if child_count <= self.leaf_size or depth == MAX_DEPTH else 0
                 self.node_table[child_id] = pack_node(start=child_start, count=child_count,
                                                       leaf=leaf, reversed_=child_reversed,
                                                       depth=depth)
@@ -522,6 +525,7 @@ class KdbModel:
             "leaves": self.final_length,
             "depth": depth,
             "overlong": overlong,
+            "leaf_size": self.leaf_size,
         }
         return output
 
@@ -576,7 +580,7 @@ def write_hex(path, comment, words, digits=WORD_DIGITS):
     Path(path).write_text("\n".join(lines) + "\n")
 
 
-META_FIELDS = ("points", "nodes", "leaves", "depth", "overlong")
+META_FIELDS = ("points", "nodes", "leaves", "depth", "overlong", "leaf_size")
 
 
 # Random tiles
@@ -587,8 +591,8 @@ def uniform_points(seed, count=MAX_POINTS):
             for i in range(count)]
 
 
-def run_tile(beats, bins):
-    model = KdbModel(bins)
+def run_tile(beats, bins, leaf_size=16):
+    model = KdbModel(bins, leaf_size)
     output = model.run(beats)
     return model, output
 
@@ -601,14 +605,14 @@ def describe(word):
             f"tkeep={(word >> 256) & ALL_KEEP:08x} tdata={tdata:064x}")
 
 
-def check_case(input_path, bins, show_tables):
+def check_case(input_path, bins, leaf_size, show_tables):
     input_path = Path(input_path)
     if not input_path.name.endswith(".in.hex"):
         raise ModelError(f"{input_path} is not a .in.hex file")
     stem = str(input_path)[:-len(".in.hex")]
     beats = [split_input_word(word) for word in read_counted(input_path)]
-    print(f"loading {input_path}: {len(beats)} input beats, BINS {bins}")
-    model, output = run_tile(beats, bins)
+    print(f"loading {input_path}: {len(beats)} input beats, BINS {bins}, leaf size {leaf_size}")
+    model, output = run_tile(beats, bins, leaf_size)
     status = model.status
     sizes = model.leaf_sizes
     print("result: " + " ".join(f"{k} {status[k]}" for k in META_FIELDS)
@@ -646,17 +650,17 @@ def check_case(input_path, bins, show_tables):
     return failures
 
 
-def print_stats(bins):
+def print_stats(bins, leaf_size):
     sizes = []
     worst = 0
     for seed in range(1, 21):
-        model, _ = run_tile(beats_from_points(uniform_points(seed)), bins)
+        model, _ = run_tile(beats_from_points(uniform_points(seed)), bins, leaf_size)
         sizes.extend(model.leaf_sizes)
         worst = max(worst, model.estimate_cycles)
         print(f"tile seed {seed:2d}: nodes {model.status['nodes']} leaves {model.status['leaves']}"
               f" depth {model.status['depth']} leaf sizes {min(model.leaf_sizes)} to"
               f" {max(model.leaf_sizes)} estimate_cycles {model.estimate_cycles}")
-    print(f"leaf sizes at BINS {bins}, 20 tiles of 2,048 uniform random points")
+    print(f"leaf sizes at BINS {bins} and leaf size {leaf_size}, 20 tiles of 2,048 uniform random points")
     print(f"  leaves {len(sizes)} min {min(sizes)} mean {sum(sizes) / len(sizes):.2f} max {max(sizes)}")
     buckets = [(1, 4), (5, 8), (9, 12), (13, 16), (17, 20), (21, 24), (25, 32), (33, MAX_POINTS)]
     for low, high in buckets:
@@ -669,6 +673,8 @@ def print_stats(bins):
 def main():
     parser = argparse.ArgumentParser(description="Lemur-KDB reference model")
     parser.add_argument("--bins", type=int, default=16)
+    parser.add_argument("--leaf-size", type=int, default=16, choices=LEAF_SIZES,
+                        help="leaf size that CTRL.LEAF_SIZE selects")
     parser.add_argument("--in", dest="input", help="case input file NAME.in.hex")
     parser.add_argument("--stats", action="store_true",
                         help="leaf sizes and cycles of 20 uniform random tiles")
@@ -679,9 +685,9 @@ def main():
     try:
         failures = 0
         if args.input:
-            failures += check_case(args.input, args.bins, args.tables)
+            failures += check_case(args.input, args.bins, args.leaf_size, args.tables)
         if args.stats:
-            print_stats(args.bins)
+            print_stats(args.bins, args.leaf_size)
     except ModelError as error:
         print(f"ERROR {error}")
         return 2
diff --git a/rtl/kdb.sv b/rtl/kdb.sv
index 3d91b91..224c6a3 100644
--- a/rtl/kdb.sv
+++ b/rtl/kdb.sv
@@ -374,6 +374,7 @@ module kdb #(
     .build_start        (build_start),
     .tile_points        (tile_points),
     .tile_bounds        (tile_bounds),
+    .leaf_size_32       (cfg_word[1]),
     .build_done         (build_done),
     .final_side         (final_side),
     .list_half          (list_half),
diff --git a/rtl/kdb_apb_regs.sv b/rtl/kdb_apb_regs.sv
index 63cbc7d..bc85cf1 100644
--- a/rtl/kdb_apb_regs.sv
+++ b/rtl/kdb_apb_regs.sv
@@ -34,6 +34,7 @@ module kdb_apb_regs (
   localparam logic [31:0] BLOCK_ID         = 32'h4B44_0001;
 
   logic        ctrl_enable;
+  logic        ctrl_leaf_size;
   logic        busy;
   logic        overlong;
   logic [7:0]  tiles;
@@ -65,7 +66,7 @@ module kdb_apb_regs (
     read_value = 32'd0;
     case (apb_paddr)
       ADDR_ID:          read_value = BLOCK_ID;
-      ADDR_CTRL:        read_value = {31'd0, ctrl_enable};
+      ADDR_CTRL:        read_value = {30'd0, ctrl_leaf_size, ctrl_enable};
       ADDR_STATUS:      read_value = {16'd0, tiles, 6'd0, overlong, busy};
       ADDR_TILE_POINTS: read_value = {20'd0, tile_points};
       ADDR_TILE_TREE:   read_value = {13'd0, tile_depth, tile_leaves, tile_nodes};
@@ -91,17 +92,20 @@ module kdb_apb_regs (
   // Write the control registers
   always_ff @(posedge pclk) begin
     if (prst) begin
-      ctrl_enable <= 1'b0;
-      irq_enable  <= 2'b00;
+      ctrl_enable    <= 1'b0;
+      ctrl_leaf_size <= 1'b0;
+      irq_enable     <= 2'b00;
     end else if (write) begin
-      if (apb_paddr == ADDR_CTRL)
-        ctrl_enable <= apb_pwdata[0];
+      if (apb_paddr == ADDR_CTRL) begin
+        ctrl_enable    <= apb_pwdata[0];
+        ctrl_leaf_size <= apb_pwdata[1];
+      end
       if (apb_paddr == ADDR_IRQ_ENABLE)
         irq_enable <= apb_pwdata[1:0];
     end
   end
 
-  assign ctrl_word = {31'd0, ctrl_enable};
+  assign ctrl_word = {30'd0, ctrl_leaf_size, ctrl_enable};
 
   // Take a pushed status word
   assign tile_done = status_valid & status_word_p[1];
diff --git a/rtl/kdb_sequencer.sv b/rtl/kdb_sequencer.sv
index 812b2a4..637eabf 100644
--- a/rtl/kdb_sequencer.sv
+++ b/rtl/kdb_sequencer.sv
@@ -10,6 +10,7 @@ module kdb_sequencer #(
   input  logic          build_start,
   input  logic [11:0]   tile_points,
   input  logic [95:0]   tile_bounds,
+  input  logic          leaf_size_32,
   output logic          build_done,
   output logic          final_side,
   output logic          list_half,
@@ -66,7 +67,6 @@ module kdb_sequencer #(
   input  logic [95:0]   result_right_bounds
 );
 
-  localparam int LEAF_SIZE = 16;
   localparam int MAX_DEPTH = 7;
   localparam int FETCH_STAGES = 9;
   localparam int NODE_DEPTH = 6;
@@ -75,6 +75,10 @@ module kdb_sequencer #(
   localparam int NODE_WRITES = 12;
   localparam int LEAF_WRITES = 8;
 
+  // Leaf size of the tile, from its configuration word
+  logic [11:0] leaf_size;
+  assign leaf_size = leaf_size_32 ? 12'd32 : 12'd16;
+
   typedef enum logic [1:0] {
     BUILD_IDLE,
     BUILD_ROOT,
@@ -520,8 +524,8 @@ module kdb_sequencer #(
     end
   end
 
-  assign left_leaf = result_left <= 12'(LEAF_SIZE) || child_depth == 3'(MAX_DEPTH);
-  assign right_leaf = right_count <= 12'(LEAF_SIZE) || child_depth == 3'(MAX_DEPTH);
+  assign left_leaf = result_left <= leaf_size || child_depth == 3'(MAX_DEPTH);
+  assign right_leaf = right_count <= leaf_size || child_depth == 3'(MAX_DEPTH);
   assign result_split = result_node.split && !one_way;
   assign list_base = {!half, 7'd0};
 
@@ -536,7 +540,7 @@ module kdb_sequencer #(
     if (root_pending) begin
       node_new[0] = '{address: 8'd0,
                       entry: node_entry(16'd0, 2'd0, 8'd0, 8'd0, 11'd0, root_count,
-                                        root_count <= 12'(LEAF_SIZE), 1'b0, 3'd0)};
+                                        root_count <= leaf_size, 1'b0, 3'd0)};
       leaf_new[0] = '{address: 8'd0, entry: leaf_entry(11'd0, root_count, 1'b0, 8'd0)};
     end else if (!result_node.split) begin
       // Leaf copied in arrival order
@@ -794,7 +798,7 @@ module kdb_sequencer #(
         // Write the root entries, then stop at once for a leaf root
         BUILD_ROOT: begin
           if (!root_pending && !root_settle && tables_were_idle) begin
-            if (root_count <= 12'(LEAF_SIZE)) begin
+            if (root_count <= leaf_size) begin
               build_state <= BUILD_FINISH;
               next_slot <= 8'd1;
             end else begin
diff --git a/tb/kdb_tb.sv b/tb/kdb_tb.sv
index cb95dbc..3ac7fa1 100644
--- a/tb/kdb_tb.sv
+++ b/tb/kdb_tb.sv
@@ -21,6 +21,10 @@ module kdb_tb;
   localparam int CycleLimit = 6000;
   localparam int TileTimeout = 40000;
   localparam int ReadyTimeout = 300;
+
+  // A CTRL write up to about 55 core cycles after a tile start can still reach that tile, because an idle pull
+  // in progress at the start must finish before the tile's own pull. Writes meant for the next tile wait this long.
+  localparam int PullWindow = 80;
   localparam int ErrorLimit = 20;
   localparam int DetailLimit = 4;
 
@@ -254,6 +258,7 @@ module kdb_tb;
     int leaves;
     int depth;
     int overlong;
+    int leaf_size;
   endclass
 
   Tile loaded_cases[string];
@@ -328,14 +333,14 @@ module kdb_tb;
     foreach (meta_lines[i])
       meta_lines[i] = '1;
     $readmemh(path, meta_lines);
-    for (int i = 0; i < 5; i++) begin
+    for (int i = 0; i < 6; i++) begin
       if (meta_lines[i] === '1) begin
         report_error($sformatf("%s: line %0d is missing", path, i + 1));
         return 1'b0;
       end
     end
-    if (meta_lines[5] !== '1) begin
-      report_error($sformatf("%s: more than five lines", path));
+    if (meta_lines[6] !== '1) begin
+      report_error($sformatf("%s: more than six lines", path));
       return 1'b0;
     end
     tile.points = int'(meta_lines[0]);
@@ -343,8 +348,9 @@ module kdb_tb;
     tile.leaves = int'(meta_lines[2]);
     tile.depth = int'(meta_lines[3]);
     tile.overlong = int'(meta_lines[4]);
+    tile.leaf_size = int'(meta_lines[5]);
     if (tile.points > 2048 || tile.nodes < 1 || tile.nodes > 255 || tile.leaves < 1 || tile.leaves > 128
-        || tile.depth > 7 || tile.overlong > 1) begin
+        || tile.depth > 7 || tile.overlong > 1 || (tile.leaf_size != 16 && tile.leaf_size != 32)) begin
       report_error($sformatf("%s: values out of range", path));
       return 1'b0;
     end
@@ -436,6 +442,9 @@ module kdb_tb;
   bit apb_was_reset = 1'b0;
   bit irq_seen_high = 1'b0;
 
+  // Leaf size of the last completed CTRL write, 16 after an APB reset
+  int ctrl_leaf_size = 16;
+
   // Result beat check
   function automatic void check_result_beat(Flight flight);
     logic [291:0] expected;
@@ -506,6 +515,9 @@ module kdb_tb;
         active_flight.tile = tiles_by_serial[drive_serial];
         active_flight.serial = drive_serial;
         active_flight.start_cycle = core_cycle;
+        if (active_flight.tile.leaf_size != ctrl_leaf_size)
+          report_error($sformatf("tile %s of leaf size %0d started with CTRL selecting %0d", active_flight.tile.name,
+                                 active_flight.tile.leaf_size, ctrl_leaf_size));
         if (!quiet_flights)
           note($sformatf("tile %s: first input beat accepted", active_flight.tile.name));
       end
@@ -824,6 +836,8 @@ module kdb_tb;
           read_data = apb_prdata;
           slave_error = apb_pslverr;
           completed = 1'b1;
+          if (write && address == RegCtrl)
+            ctrl_leaf_size = write_data[1] ? 32 : 16;
         end
         apb_step();
       end
@@ -835,7 +849,7 @@ module kdb_tb;
     function automatic logic [31:0] reserved_mask(logic [11:0] address);
       case (address)
         RegId: return 32'h0000_0000;
-        RegCtrl: return ~32'h0000_0001;
+        RegCtrl: return ~32'h0000_0003;
         RegStatus: return ~32'h0000_FF03;
         RegTilePoints: return ~32'h0000_0FFF;
         RegTileTree: return ~32'h0007_FFFF;
@@ -982,6 +996,7 @@ module kdb_tb;
     task automatic pulse_apb_reset(input int cycles);
       apb_step();
       drive_presetn = 1'b0;
+      ctrl_leaf_size = 16;
       repeat (cycles) apb_step();
       drive_presetn = 1'b1;
     endtask
@@ -989,6 +1004,7 @@ module kdb_tb;
     task automatic power_up();
       drive_rst_n = 1'b0;
       drive_presetn = 1'b0;
+      ctrl_leaf_size = 16;
       repeat (8) apb_step();
       drive_presetn = 1'b1;
       core_step();
@@ -1262,9 +1278,9 @@ module kdb_tb;
 
       // Read-write registers
       write_register(RegCtrl, 32'hFFFF_FFFE);
-      expect_register(RegCtrl, 32'h0, "CTRL after writing 0xFFFFFFFE");
+      expect_register(RegCtrl, 32'h2, "CTRL after writing 0xFFFFFFFE");
       write_register(RegCtrl, 32'hFFFF_FFFF);
-      expect_register(RegCtrl, 32'h1, "CTRL after writing 0xFFFFFFFF");
+      expect_register(RegCtrl, 32'h3, "CTRL after writing 0xFFFFFFFF");
       write_register(RegIrqEnable, 32'hFFFF_FFFF);
       expect_register(RegIrqEnable, 32'h3, "IRQ_ENABLE after writing 0xFFFFFFFF");
       write_register(RegIrqEnable, 32'h2);
@@ -1325,6 +1341,7 @@ module kdb_tb;
       join_none
       wait_tile_point(AtStart, 0);
       write_register(RegCtrl, 32'h0);
+      repeat (PullWindow) core_step();
       drained = 1'b0;
       accesses = 0;
       while (!drained) begin
@@ -1918,6 +1935,102 @@ module kdb_tb;
         end
       end
     endtask
+
+    // Send a tile and write CTRL at a point of it, which must leave the tile's leaf size as it was
+    task automatic ctrl_write_during(input Tile tile, input tile_phase_t phase, input int count,
+                                     input logic [31:0] ctrl);
+      Flight flight;
+      done_flights.delete();
+      fork
+        begin
+          bit aborted;
+          send_tile(tile, aborted);
+        end
+      join_none
+      wait_tile_point(phase, count);
+      if (phase != AtLoad)
+        repeat (count) core_step();
+      note($sformatf("CTRL set to 0x%08h %0d %s of tile %s", ctrl, count,
+                     choose(phase == AtStart, "cycles after the start", choose(phase == AtLoad, "beats into the load",
+                                                                              "cycles into the build")), tile.name));
+      write_register(RegCtrl, ctrl);
+      expect_register(RegCtrl, ctrl, "CTRL written during a tile");
+      wait_flight(flight, TileTimeout);
+      if (flight != null)
+        check_tile_status(flight, 1'b1, 1'b1);
+    endtask
+
+    // Write CTRL while idle and send a tile a given number of core cycles after the write completes
+    task automatic tile_after_ctrl(input Tile tile, input logic [31:0] ctrl, input int gap);
+      Flight flight;
+      note($sformatf("CTRL set to 0x%08h while idle, tile %s %0d cycles later", ctrl, tile.name, gap));
+      write_register(RegCtrl, ctrl);
+      repeat (gap) core_step();
+      run_tile(tile, 1'b1, flight);
+    endtask
+
+    // Leaf size: tiles at 32, read-back, changes during a tile and while idle, and both resets alone
+    task automatic test_leaf_size();
+      Tile tiles[$];
+      Flight flight;
+      int waited;
+      int gaps[$];
+      gaps = '{0, 1, 24, 60};
+      load_cases('{"work_leaf32", "size_32_leaf32", "size_33_leaf32", "size_20_leaf32", "equal_leaf32", "size_20",
+                   "work_0"}, tiles);
+      power_up();
+
+      // Read back the field, with ENABLE clear and set
+      expect_register(RegCtrl, 32'h0, "CTRL after power-up");
+      write_register(RegCtrl, 32'h2);
+      expect_register(RegCtrl, 32'h2, "CTRL after writing LEAF_SIZE alone");
+      repeat (100) core_step();
+      expect_input_closed(60, "with LEAF_SIZE set and ENABLE clear");
+      write_register(RegCtrl, 32'h3);
+      expect_register(RegCtrl, 32'h3, "CTRL after writing LEAF_SIZE and ENABLE");
+      wait_input_ready(ReadyTimeout, waited);
+
+      // Tiles at leaf size 32
+      for (int i = 0; i < 5; i++)
+        run_tile(tiles[i], 1'b1, flight);
+      expect_register(RegCtrl, 32'h3, "CTRL after the tiles at leaf size 32");
+
+      // Change the leaf size after the start, in the load and in the build, then send the 20-point tile
+      for (int point = 0; point < 3; point++) begin
+        tile_phase_t phase;
+        int count;
+        phase = point == 0 ? AtStart : (point == 1 ? AtLoad : AtBuild);
+        count = point == 0 ? PullWindow : (point == 1 ? 200 : 1500);
+        ctrl_write_during(tiles[0], phase, count, 32'h1);
+        run_tile(tiles[5], 1'b1, flight);
+        ctrl_write_during(tiles[6], phase, count, 32'h3);
+        run_tile(tiles[3], 1'b1, flight);
+      end
+
+      // Change the leaf size while idle, shortly and well before the next tile
+      foreach (gaps[i]) begin
+        tile_after_ctrl(tiles[5], 32'h1, gaps[i]);
+        tile_after_ctrl(tiles[3], 32'h3, gaps[i]);
+      end
+
+      // The core reset alone keeps LEAF_SIZE
+      note("core reset alone with LEAF_SIZE set");
+      pulse_core_reset(8);
+      repeat (2) core_step();
+      wait_input_ready(ReadyTimeout, waited);
+      expect_register(RegCtrl, 32'h3, "CTRL after the core reset");
+      run_tile(tiles[3], 1'b1, flight);
+      run_tile(tiles[2], 1'b1, flight);
+
+      // The APB reset alone clears it
+      note("APB reset alone with LEAF_SIZE set");
+      pulse_apb_reset(4);
+      repeat (2) apb_step();
+      clear_status_mirror();
+      expect_register(RegCtrl, 32'h0, "CTRL after the APB reset");
+      enable_block();
+      run_tile(tiles[5], 1'b1, flight);
+    endtask
   endclass
 
   // Watchdog
@@ -1954,6 +2067,7 @@ module kdb_tb;
       "apb_reset": bench.test_apb_reset();
       "both_resets": bench.test_both_resets();
       "config": bench.test_config();
+      "leaf_size": bench.test_leaf_size();
       default: report_error($sformatf("unknown test '%s'", test_name));
     endcase
     repeat (20) core_step();
