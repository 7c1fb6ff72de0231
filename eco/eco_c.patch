diff --git a/doc/interface.rst b/doc/interface.rst
index 1c5e15d..caccef0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -168,24 +168,32 @@ Bubbles (``tvalid`` low) are allowed anywhere.
 Result stream
 -------------
 
-The result of a tile is a node section, then a point section. ``tlast`` is
-set on the last beat of the result, which is the last point beat, or the last
-node beat when the tile had no points.
+The result of a tile is a node section, then a point section. ``tuser``
+gives the section of each beat and marks the end of the node section, so that
+the search engine can start its tree walk without counting nodes. ``tlast``
+is set on the last beat of the result, which is the last point beat, or the
+last node beat when the tile had no points.
 
 .. list-table::
    :header-rows: 1
 
    * - ``tuser``
-     - section
+     - beat
    * - 0
      - node beat
    * - 1
      - point beat
-   * - 2, 3
+   * - 2
+     - last node beat
+   * - 3
      - not used
 
 **Node section.** One beat for each node, in node id order from 0 (the
-root). ``tkeep`` is all ones.
+root). ``tkeep`` is all ones. The beat of the highest node id carries
+``tuser`` 2 and every other node beat 0. A tile of one node, which is an
+empty tile or one of up to one leaf size of points, therefore sends a single
+node beat with ``tuser`` 2, and that beat also carries ``tlast`` when the
+tile is empty.
 
 .. list-table::
    :header-rows: 1
diff --git a/doc/specification.rst b/doc/specification.rst
index 420baf1..cc7718f 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -24,8 +24,8 @@ A tile passes through three phases, and one tile is in flight at a time.
    the tile.
 2. **Build.** The tree is built level by level. Each level reads every point
    from one side and writes it to the other.
-3. **Drain.** The drain sends one beat for each node, then the points leaf
-   by leaf.
+3. **Drain.** The drain sends one beat for each node, the last one marked,
+   then the points leaf by leaf.
 
 Point storage
 -------------
@@ -241,8 +241,9 @@ Result
 
 The drain sends one node beat per node id, then the points of each leaf in
 leaf id order and in arrival order within the leaf. The node beat's leaf entry
-is the leaf table's slot for that leaf. The formats are in the interface
-document.
+is the leaf table's slot for that leaf. The beat of the last node id is marked
+in ``m_axis_tuser`` as the end of the node section. The formats are in the
+interface document.
 
 A tile of 0 points gives one node beat, a leaf root with a count of 0 and
 zero bounds, and no point beats. A tile of up to one leaf size of points
@@ -331,8 +332,8 @@ Units
      - walks the frontier, decides leaves and writes the three tables
    * - drain
      - ``kdb_drain``
-     - sends the node beats, then the point beats, through a two-entry
-       output buffer
+     - sends the node beats, marking the last, then the point beats,
+       through a two-entry output buffer
    * - registers
      - ``kdb_apb_regs``
      - APB slave on ``pclk``
@@ -596,6 +597,13 @@ ECO b (leaf size) uses bit 1 of ``CTRL``, which the base decodes and reads as
 0. It travels in the configuration word pulled at the tile start, so it takes
 effect only at a tile start, and the leaf test then compares with 16 or 32.
 
+ECO c (section end marker) sets ``m_axis_tuser[1]``, which the base holds at
+0, on the last node beat. The drain's output buffer already keeps both
+``tuser`` bits of each beat in flip-flops, so the bit is written when a beat
+enters the buffer with one node left on the drain's node count, and it holds
+with the beat through any stall. ECO c applies after ECO b and awaits the
+approval of the neighbor-search engine's team.
+
 Verification
 ------------
 
diff --git a/model/gen_cases.py b/model/gen_cases.py
index a4727af..d7fd967 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -532,6 +532,7 @@ CASES["sorted"] = case_sorted()
 CASES["full_tree"] = case_full_tree()
 CASES["size_20"] = case_leaf_size(20, 16, 40, leaves=2)
 LEAF_SIZE_32["work_leaf32"] = case_leaf_size(MAX_POINTS, 32, 41)
+LEAF_SIZE_32["size_0_leaf32"] = case_leaf_size(0, 32, 44)
 LEAF_SIZE_32["size_20_leaf32"] = case_leaf_size(20, 32, 40)
 LEAF_SIZE_32["size_32_leaf32"] = case_leaf_size(32, 32, 42)
 LEAF_SIZE_32["size_33_leaf32"] = case_leaf_size(33, 32, 43, leaves=2)
diff --git a/model/kdb_model.py b/model/kdb_model.py
index d356c52..8512418 100644
--- a/model/kdb_model.py
+++ b/model/kdb_model.py
@@ -18,6 +18,7 @@ WORD_DIGITS = 73
 ALL_KEEP = 0xFFFFFFFF
 TUSER_NODE = 0
 TUSER_POINT = 1
+TUSER_LAST_NODE = 2
 
 
 class ModelError(Exception):
@@ -480,6 +481,9 @@ class KdbModel:
                 tdata |= self.leaf_table[leaf_base + node["left"]] << 160
             beats.append([tdata, ALL_KEEP, TUSER_NODE, 0])
 
+        # Mark the end of the node section
+        beats[-1][2] = TUSER_LAST_NODE
+
         points = []
         self.leaf_sizes = []
         for slot in range(self.final_length):
diff --git a/rtl/kdb_drain.sv b/rtl/kdb_drain.sv
index 8a0fabe..5e8f8e0 100644
--- a/rtl/kdb_drain.sv
+++ b/rtl/kdb_drain.sv
@@ -576,7 +576,7 @@ module kdb_drain (
     end else begin
       if (move) begin
         out_valid[write_pointer] <= 1'b1;
-        out_user[write_pointer]  <= {1'b0, in_points};
+        out_user[write_pointer]  <= {nodes_left == 9'd1, in_points};
         out_last[write_pointer]  <= beat_is_last;
         write_pointer            <= ~write_pointer;
       end
diff --git a/tb/kdb_tb.sv b/tb/kdb_tb.sv
index 3ac7fa1..3312cac 100644
--- a/tb/kdb_tb.sv
+++ b/tb/kdb_tb.sv
@@ -44,6 +44,12 @@ module kdb_tb;
     AtFinish
   } tile_phase_t;
 
+  typedef enum int {
+    NoReset,
+    CoreReset,
+    ApbReset
+  } marker_reset_t;
+
   // Ports
   logic clk = 1'b0;
   logic rst_n = 1'b0;
@@ -1179,6 +1185,7 @@ module kdb_tb;
       enable_block();
       foreach (tiles[i])
         run_tile(tiles[i], 1'b1, flight);
+      test_marker();
     endtask
 
     // Background APB reads that check reserved bits and the identifier
@@ -2031,6 +2038,117 @@ module kdb_tb;
       enable_block();
       run_tile(tiles[5], 1'b1, flight);
     endtask
+
+    // Take a tile's result with tready driven here and check tuser and tlast of every beat. The last node beat is
+    // held for the given number of cycles, and a reset of either side can be pulsed while it is held.
+    task automatic marker_tile(input Tile tile, input int stall, input marker_reset_t reset_kind);
+      Flight flight;
+      logic [1:0] expected;
+      bit last;
+      int beat;
+      int held;
+      int waited;
+      int reported;
+      note($sformatf("tile %s: %0d node beats, the last held for %0d cycles%s", tile.name, tile.nodes, stall,
+                     choose(reset_kind == NoReset, "", choose(reset_kind == CoreReset, ", then the core reset",
+                                                              ", then the APB reset"))));
+      done_flights.delete();
+      sink_by_test = 1'b1;
+      m_axis_tready = 1'b0;
+      fork
+        begin
+          bit aborted;
+          send_tile(tile, aborted);
+        end
+      join_none
+
+      // Follow the beats from the drive point, deciding tready for the next edge, and report each beat once
+      beat = 0;
+      held = 0;
+      waited = 0;
+      reported = -1;
+      while (beat < tile.output_beats.size() && waited < TileTimeout) begin
+        core_step();
+        waited++;
+        m_axis_tready = 1'b1;
+        if (!m_axis_tvalid)
+          continue;
+        expected = beat < tile.nodes - 1 ? 2'd0 : (beat == tile.nodes - 1 ? 2'd2 : 2'd1);
+        last = beat == tile.output_beats.size() - 1;
+        if ((m_axis_tuser != expected || m_axis_tlast != last) && reported != beat) begin
+          reported = beat;
+          report_error($sformatf("tile %s, result beat %0d of %0d nodes%s: tuser %0d tlast %0d, expected %0d and %0d",
+                                 tile.name, beat, tile.nodes, choose(held > 0, $sformatf(", hold cycle %0d", held), ""),
+                                 m_axis_tuser, m_axis_tlast, expected, last));
+        end
+        if (beat != tile.nodes - 1 || held == stall) begin
+          beat++;
+          continue;
+        end
+
+        // Hold the last node beat, and pulse a reset once it has been held long enough
+        m_axis_tready = 1'b0;
+        held++;
+        if (held < stall || reset_kind == NoReset)
+          continue;
+        if (reset_kind == CoreReset) begin
+          pulse_core_reset(8);
+          sink_by_test = 1'b0;
+          return;
+        end
+        pulse_apb_reset(4);
+        repeat (2) apb_step();
+        clear_status_mirror();
+      end
+      sink_by_test = 1'b0;
+      if (beat < tile.output_beats.size()) begin
+        report_error($sformatf("tile %s: %0d of %0d result beats within %0d cycles", tile.name, beat,
+                               tile.output_beats.size(), TileTimeout));
+        return;
+      end
+      wait_flight(flight, TileTimeout);
+      if (flight != null)
+        check_tile_status(flight, 1'b1, 1'b1);
+    endtask
+
+    // Section end marker: one, three and many nodes at both leaf sizes, and the first tile after each reset alone
+    task automatic test_marker();
+      Tile tiles[$];
+      int waited;
+      load_cases('{"size_0", "size_16", "size_20", "work_0", "full_tree", "size_0_leaf32", "size_32_leaf32",
+                   "size_33_leaf32", "work_leaf32"}, tiles);
+      power_up();
+      enable_block();
+
+      // Leaf size 16, then 32. A hold of 10 cycles or more lets the first point beat fill the other buffer entry.
+      for (int i = 0; i < 5; i++)
+        marker_tile(tiles[i], 10 + 2 * i, NoReset);
+      write_register(RegCtrl, 32'h3);
+      for (int i = 5; i < 9; i++)
+        marker_tile(tiles[i], 10 + 2 * i, NoReset);
+
+      // Each reset alone while the last node beat of a full tile is held, then a tile of three nodes
+      for (int size = 0; size < 2; size++) begin
+        Tile full;
+        Tile three;
+        logic [31:0] ctrl;
+        full = tiles[size == 0 ? 3 : 8];
+        three = tiles[size == 0 ? 2 : 7];
+        ctrl = size == 0 ? 32'h1 : 32'h3;
+        write_register(RegCtrl, ctrl);
+        marker_tile(full, 12, CoreReset);
+        repeat (2) core_step();
+        wait_input_ready(ReadyTimeout, waited);
+        expect_register(RegCtrl, ctrl, "CTRL after the core reset");
+        marker_tile(three, 4, NoReset);
+
+        marker_tile(full, 12, ApbReset);
+        expect_register(RegCtrl, 32'h0, "CTRL after the APB reset");
+        write_register(RegCtrl, ctrl);
+        wait_input_ready(ReadyTimeout, waited);
+        marker_tile(three, 4, NoReset);
+      end
+    endtask
   endclass
 
   // Watchdog
@@ -2068,6 +2186,7 @@ module kdb_tb;
       "both_resets": bench.test_both_resets();
       "config": bench.test_config();
       "leaf_size": bench.test_leaf_size();
+      "marker": bench.test_marker();
       default: report_error($sformatf("unknown test '%s'", test_name));
     endcase
     repeat (20) core_step();
