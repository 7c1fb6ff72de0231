// Result drain

module kdb_drain (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         drain_start,
  input  logic         list_half,
  input  logic [8:0]   node_count,
  input  logic [7:0]   leaf_count,
  input  logic [11:0]  point_count,
  output logic         drain_done,

  output logic         row_ce,
  output logic [7:0]   row,
  input  logic [511:0] row_rdata,

  output logic         node_ce,
  output logic [7:0]   node_addr,
  input  logic [63:0]  node_rdata,
  output logic         bounds_ce,
  output logic [7:0]   bounds_addr,
  input  logic [95:0]  bounds_rdata,
  output logic         leaf_ce,
  output logic [7:0]   leaf_addr,
  input  logic [31:0]  leaf_rdata,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast
);

  // Positions count 64-bit slots of the result: four per node beat, then one per point.
  // The ring holds 32 positions from the next beat to be sent, and a read is issued only
  // when the ring has room for every position it brings. Positions are kept modulo 32 and
  // the bookkeeping in small counters, because wide adders do not fit in the cycle.
  localparam int unsigned RING_SLOTS = 32;
  localparam int unsigned QUEUE_DEPTH = 4;
  localparam int unsigned POINTER_COPIES = 9;

  logic         active;
  logic         gated_clk;
  logic [4:0]   point_base;
  logic         no_points;

  // Beat sequencing
  logic [5:0]   credit;
  logic [5:0]   credit_taken;
  logic [5:0]   credit_next;
  logic [3:0]   walk_total;
  logic         next_single_row;
  logic         next_is_last;
  logic [3:0]   first_row_total;
  logic [3:0]   next_row_total;
  logic         room_for_beat;
  logic         room_for_row;
  logic [5:0]   written;
  logic [8:0]   nodes_left;
  logic [11:0]  points_left;
  logic         in_points;
  logic         beat_ready;
  logic         beat_is_last;
  logic [2:0]   beat_slot;
  logic         last_moved;
  logic         move;

  // Node section
  logic [8:0]   node_id;
  logic         node_go;
  logic         node_valid_1;
  logic         node_valid_2;
  logic         node_valid_3;
  logic         node_valid_4;
  logic         node_valid_5;
  logic [7:0]   node_addr_1;
  logic [7:0]   node_addr_2;
  logic [63:0]  node_word_3;
  logic [63:0]  node_word_4;
  logic [63:0]  node_word_5;
  logic [2:0]   node_written;
  logic         nodes_issued;

  // Leaf list prefetch
  logic [7:0]   fetch_slot;
  logic         fetch_go;
  logic         fetch_valid_0;
  logic         fetch_valid_1;
  logic         fetch_valid_2;
  logic [22:0]  queue [QUEUE_DEPTH];
  logic [1:0]   queue_write;
  logic [1:0]   queue_read;
  logic [2:0]   queue_count;
  logic [2:0]   fetch_pending;
  logic         queue_pop;

  // Leaf walker
  logic         walk_busy;
  logic         walk_reversed;
  logic         walk_first;
  logic [2:0]   walk_start_lane;
  logic [2:0]   walk_end_lane;
  logic [7:0]   walk_row;
  logic [7:0]   walk_rows_left;
  logic [4:0]   walk_pos;
  logic         walk_is_last;
  logic [2:0]   lane_low;
  logic [2:0]   lane_high;
  logic [7:0]   address_mask;
  logic [7:0]   lane_mask;
  logic         row_go;
  logic [10:0]  leaf_start;
  logic [10:0]  leaf_points;
  logic         leaf_reversed;
  logic         held_valid;
  logic         held_take;
  logic         held_reversed;
  logic [10:0]  held_start;
  logic [10:0]  held_points;
  logic         next_valid;
  logic         next_take;
  logic         next_reversed;
  logic [10:0]  next_start;
  logic [10:0]  next_end;

  // Row metadata, aligned with the read
  logic [7:0]   row_mask_0;
  logic [7:0]   row_mask_1;
  logic [7:0]   row_mask_2;
  logic [4:0]   row_pos_0;
  logic [4:0]   row_pos_1;
  logic [4:0]   row_pos_2;
  logic         row_rev_0;
  logic         row_rev_1;
  logic         row_rev_2;
  logic [3:0]   row_total_0;
  logic [3:0]   row_total_1;
  logic [3:0]   row_total_2;
  logic         row_valid_1;
  logic         row_valid_2;

  // Capture stage
  logic         capture_valid;
  logic [63:0]  capture_lane [8];
  logic [3:0]   capture_total;

  // Ring write
  logic         place_valid;
  logic [7:0]   place_mask;
  logic [4:0]   place_pos;
  logic         place_rev;
  logic [2:0]   place_offset [8];
  logic [2:0]   place_lane [8];
  logic [1:0]   place_group [8];
  logic [31:0]  place_enable;
  logic [2:0]   slot_lane [8];
  logic [31:0]  slot_enable;
  logic [63:0]  ring [RING_SLOTS];

  // Output buffer
  logic [1:0]   out_valid;
  logic         out_read;
  logic [POINTER_COPIES-1:0] read_pointer;
  logic         write_pointer;
  logic [255:0] out_data [2];
  logic [31:0]  out_keep [2];
  logic [1:0]   out_user [2];
  logic         out_last [2];
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;

  // Gate the data registers between tiles
  kdb_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (active | drain_start),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Start and finish
  assign drain_done = active & last_moved & ~out_valid[0] & ~out_valid[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      active     <= 1'b0;
      point_base <= 5'd0;
      no_points  <= 1'b0;
    end else if (drain_start) begin
      active     <= 1'b1;
      point_base <= {node_count[2:0], 2'b00};
      no_points  <= point_count == 12'd0;
    end else if (drain_done) begin
      active <= 1'b0;
    end
  end

  // Reserve ring positions at issue and free them as beats leave. The credit is compared
  // before its register, so that issue starts from flip-flops.
  assign credit_taken = node_go ? 6'd4 : row_go ? 6'(walk_total) : 6'd0;
  assign credit_next  = credit + (move ? 6'd4 : 6'd0) - credit_taken;

  always_ff @(posedge clk) begin
    if (rst | drain_start) begin
      credit        <= 6'(RING_SLOTS);
      room_for_beat <= 1'b1;
      room_for_row  <= 1'b1;
    end else begin
      credit        <= credit_next;
      room_for_beat <= credit_next >= 6'd4;
      room_for_row  <= credit_next >= 6'd8;
    end
  end

  // Issue node reads while the ring has room for the beat
  assign nodes_issued = node_id == node_count;
  assign node_go      = active & ~nodes_issued & room_for_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_id      <= 9'd0;
      node_ce      <= 1'b0;
      node_valid_1 <= 1'b0;
      node_valid_2 <= 1'b0;
      node_valid_3 <= 1'b0;
      node_valid_4 <= 1'b0;
      node_valid_5 <= 1'b0;
      bounds_ce    <= 1'b0;
    end else begin
      if (drain_start)
        node_id <= 9'd0;
      else if (node_go)
        node_id <= node_id + 9'd1;
      node_ce      <= node_go;
      node_valid_1 <= node_ce;
      node_valid_2 <= node_valid_1;
      node_valid_3 <= node_valid_2;
      node_valid_4 <= node_valid_3;
      node_valid_5 <= node_valid_4;
      bounds_ce    <= node_valid_2;
    end
  end

  // Read the bounds entry three cycles late, with the leaf entry
  always_ff @(posedge clk) begin
    if (node_go)
      node_addr <= node_id[7:0];
    node_addr_1 <= node_addr;
    node_addr_2 <= node_addr_1;
    if (node_valid_2)
      bounds_addr <= node_addr_2;
  end

  always_ff @(posedge gated_clk) begin
    node_word_3 <= node_rdata;
    node_word_4 <= node_word_3;
    node_word_5 <= node_word_4;
  end

  // Read leaf entries, for a leaf node or for the leaf list
  assign fetch_pending = 3'(fetch_valid_0) + 3'(fetch_valid_1) + 3'(fetch_valid_2);
  assign fetch_go      = active & nodes_issued & ~node_ce & ~node_valid_1 & ~node_valid_2
                       & ~no_points & (fetch_slot != leaf_count)
                       & (queue_count + fetch_pending < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_ce       <= 1'b0;
      fetch_slot    <= 8'd0;
      fetch_valid_0 <= 1'b0;
      fetch_valid_1 <= 1'b0;
      fetch_valid_2 <= 1'b0;
    end else begin
      leaf_ce <= node_valid_2 | fetch_go;
      if (drain_start)
        fetch_slot <= 8'd0;
      else if (fetch_go)
        fetch_slot <= fetch_slot + 8'd1;
      fetch_valid_0 <= fetch_go;
      fetch_valid_1 <= fetch_valid_0;
      fetch_valid_2 <= fetch_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (node_valid_2)
      leaf_addr <= {list_half, node_rdata[24:18]};
    else if (fetch_go)
      leaf_addr <= {list_half, fetch_slot[6:0]};
  end

  // Queue the leaf list entries
  always_ff @(posedge gated_clk) begin
    if (fetch_valid_2)
      queue[queue_write] <= {leaf_rdata[23], leaf_rdata[21:0]};
  end

  always_ff @(posedge clk) begin
    if (rst | drain_start) begin
      queue_write <= 2'd0;
      queue_read  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (fetch_valid_2)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(fetch_valid_2) - 3'(queue_pop);
    end
  end

  // Walk each leaf's rows in arrival order, a reversed leaf from its last row down
  assign leaf_start    = queue[queue_read][10:0];
  assign leaf_points   = queue[queue_read][21:11];
  assign leaf_reversed = queue[queue_read][22];

  assign walk_is_last = walk_rows_left == 8'd0;
  assign lane_low     = (walk_reversed ? walk_is_last : walk_first) ? walk_start_lane : 3'd0;
  assign lane_high    = (walk_reversed ? walk_first : walk_is_last) ? walk_end_lane : 3'd7;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      address_mask[lane] = 3'(lane) >= lane_low && 3'(lane) <= lane_high;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_mask[lane] = walk_reversed ? address_mask[7 - lane] : address_mask[lane];
  end

  // Wait for room for a whole row, which keeps the lane count out of this path
  assign row_go    = walk_busy & room_for_row;
  assign next_take = next_valid & (~walk_busy | (row_go & walk_is_last));
  assign held_take = held_valid & (~next_valid | next_take);
  assign queue_pop = (queue_count != 3'd0) & (~held_valid | held_take);

  // Take the queue head into a register, then find the leaf's last address, each a cycle
  // ahead of the leaf's first row
  always_ff @(posedge clk) begin
    if (rst | drain_start) begin
      held_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      if (queue_pop)
        held_valid <= 1'b1;
      else if (held_take)
        held_valid <= 1'b0;
      if (held_take)
        next_valid <= 1'b1;
      else if (next_take)
        next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      held_reversed <= leaf_reversed;
      held_start    <= leaf_start;
      held_points   <= leaf_points;
    end
    if (held_take) begin
      next_reversed <= held_reversed;
      next_start    <= held_start;
      next_end      <= held_start + held_points - 11'd1;
    end
  end

  // Count the points of the row the walker steps onto, so the credit takes them from a register
  assign next_single_row = next_start[10:3] == next_end[10:3];
  assign first_row_total = next_single_row ? 4'(next_end[2:0]) - 4'(next_start[2:0]) + 4'd1
                         : next_reversed ? 4'(next_end[2:0]) + 4'd1
                         : 4'd8 - 4'(next_start[2:0]);
  assign next_is_last    = walk_rows_left == 8'd1;
  assign next_row_total  = ~next_is_last ? 4'd8
                         : walk_reversed ? 4'd8 - 4'(walk_start_lane)
                         : 4'(walk_end_lane) + 4'd1;

  always_ff @(posedge clk) begin
    if (next_take)
      walk_total <= first_row_total;
    else if (row_go)
      walk_total <= next_row_total;
  end

  always_ff @(posedge clk) begin
    if (rst | drain_start) begin
      walk_busy <= 1'b0;
    end else if (next_take) begin
      walk_busy       <= 1'b1;
      walk_reversed   <= next_reversed;
      walk_first      <= 1'b1;
      walk_start_lane <= next_start[2:0];
      walk_end_lane   <= next_end[2:0];
      walk_rows_left  <= next_end[10:3] - next_start[10:3];
      if (next_reversed) begin
        walk_row <= next_end[10:3];
        walk_pos <= point_base + next_start[4:0] + 5'(next_end[2:0]) - 5'd7;
      end else begin
        walk_row <= next_start[10:3];
        walk_pos <= point_base + {next_start[4:3], 3'b000};
      end
    end else if (row_go) begin
      walk_busy      <= ~walk_is_last;
      walk_first     <= 1'b0;
      walk_rows_left <= walk_rows_left - 8'd1;
      walk_row   <= walk_reversed ? walk_row - 8'd1 : walk_row + 8'd1;
      walk_pos   <= walk_pos + 5'd8;
    end
  end

  // Issue the row read with its placement in the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      row_ce      <= 1'b0;
      row_valid_1 <= 1'b0;
      row_valid_2 <= 1'b0;
    end else begin
      row_ce      <= row_go;
      row_valid_1 <= row_ce;
      row_valid_2 <= row_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (row_go) begin
      row         <= walk_row;
      row_mask_0  <= lane_mask;
      row_pos_0   <= walk_pos;
      row_rev_0   <= walk_reversed;
      row_total_0 <= walk_total;
    end
    row_mask_1  <= row_mask_0;
    row_pos_1   <= row_pos_0;
    row_rev_1   <= row_rev_0;
    row_total_1 <= row_total_0;
    row_mask_2  <= row_mask_1;
    row_pos_2   <= row_pos_1;
    row_rev_2   <= row_rev_1;
    row_total_2 <= row_total_1;
  end

  // Capture a row, or a node beat once its leaf and bounds entries arrive
  always_ff @(posedge clk) begin
    if (rst)
      capture_valid <= 1'b0;
    else
      capture_valid <= row_valid_2 | node_valid_5;
  end

  always_ff @(posedge clk) begin
    if (rst | drain_start)
      node_written <= 3'd0;
    else if (node_valid_5)
      node_written <= node_written + 3'd1;
  end

  always_ff @(posedge gated_clk) begin
    if (node_valid_5) begin
      capture_lane[0] <= node_word_5;
      capture_lane[1] <= bounds_rdata[63:0];
      capture_lane[2] <= {node_word_5[57] ? leaf_rdata : 32'd0, bounds_rdata[95:64]};
      capture_lane[3] <= 64'd0;
      capture_total   <= 4'd4;
    end else if (row_valid_2) begin
      for (int lane = 0; lane < 8; lane++)
        capture_lane[lane] <= row_rdata[64*lane +: 64];
      capture_total <= row_total_2;
    end
  end

  // Decide each ring slot's source lane and write enable alongside the capture, so that the
  // ring write takes its selects from registers. Lane o of a read in position order lands in
  // slot (position + o) mod 32, and a reversed row is read from lane 7 down.
  assign place_valid = node_valid_5 | row_valid_2;
  assign place_mask  = node_valid_5 ? 8'h0F : row_mask_2;
  assign place_pos   = node_valid_5 ? {node_written, 2'b00} : row_pos_2;
  assign place_rev   = ~node_valid_5 & row_rev_2;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      place_offset[slot] = 3'(slot) - place_pos[2:0];
      place_lane[slot]   = place_rev ? 3'd7 - place_offset[slot] : place_offset[slot];
      place_group[slot]  = 3'(slot) >= place_pos[2:0] ? place_pos[4:3] : place_pos[4:3] + 2'd1;
    end
    for (int group = 0; group < 4; group++)
      for (int slot = 0; slot < 8; slot++)
        place_enable[8*group + slot] = place_valid & place_mask[place_offset[slot]] & (place_group[slot] == 2'(group));
  end

  always_ff @(posedge clk) begin
    if (rst)
      slot_enable <= 32'd0;
    else
      slot_enable <= place_enable;
  end

  always_ff @(posedge clk) begin
    if (place_valid)
      slot_lane <= place_lane;
  end

  // Write the captured lanes into the ring
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < RING_SLOTS; index++)
      if (slot_enable[index])
        ring[index] <= capture_lane[slot_lane[index % 8]];
  end

  // Count the positions written and not yet sent
  always_ff @(posedge clk) begin
    if (rst | drain_start)
      written <= 6'd0;
    else
      written <= written + (capture_valid ? 6'(capture_total) : 6'd0) - (move ? 6'd4 : 6'd0);
  end

  // Move a complete beat from the ring into the output buffer
  assign in_points    = nodes_left == 9'd0;
  assign beat_is_last = in_points ? points_left <= 12'd4 : nodes_left == 9'd1 & no_points;
  assign beat_ready   = active & ~last_moved
                      & (written >= ((in_points & points_left <= 12'd4) ? 6'(points_left) : 6'd4));
  assign move         = beat_ready & ~out_valid[write_pointer];

  // Send zero in the lanes past the last point
  always_comb begin
    beat_keep = 32'hFFFF_FFFF;
    if (in_points & beat_is_last) begin
      beat_keep[31:24] = {8{points_left > 12'd3}};
      beat_keep[23:16] = {8{points_left > 12'd2}};
      beat_keep[15:8]  = {8{points_left > 12'd1}};
    end
    for (int lane = 0; lane < 4; lane++)
      beat_data[64*lane +: 64] = beat_keep[8*lane] ? ring[4*beat_slot + lane] : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_slot   <= 3'd0;
      last_moved  <= 1'b0;
      nodes_left  <= 9'd0;
      points_left <= 12'd0;
    end else if (drain_start) begin
      beat_slot   <= 3'd0;
      last_moved  <= 1'b0;
      nodes_left  <= node_count;
      points_left <= point_count;
    end else if (move) begin
      beat_slot  <= beat_slot + 3'd1;
      last_moved <= beat_is_last;
      if (in_points)
        points_left <= points_left - 12'd4;
      else
        nodes_left <= nodes_left - 9'd1;
    end
  end

  // Write the output buffer; only its read side sees m_axis_tready
  always_ff @(posedge gated_clk) begin
    if (move) begin
      out_data[write_pointer] <= beat_data;
      out_keep[write_pointer] <= beat_keep;
    end
  end

  assign out_read = out_valid[read_pointer[0]] & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 2'b00;
      out_user      <= '{2'd0, 2'd0};
      out_last      <= '{1'b0, 1'b0};
      write_pointer <= 1'b0;
      read_pointer  <= '0;
    end else begin
      if (move) begin
        out_valid[write_pointer] <= 1'b1;
        out_user[write_pointer]  <= {1'b0, in_points};
        out_last[write_pointer]  <= beat_is_last;
        write_pointer            <= ~write_pointer;
      end
      if (out_read) begin
        out_valid[read_pointer[0]] <= 1'b0;
        read_pointer               <= ~read_pointer;
      end
    end
  end

  // Drop valid at the edge the reset takes effect, not one edge later
  assign m_axis_tvalid = out_valid[read_pointer[0]] & ~rst;
  assign m_axis_tkeep  = out_keep[read_pointer[0]];
  assign m_axis_tuser  = out_user[read_pointer[0]];
  assign m_axis_tlast  = out_last[read_pointer[0]];

  // Select the data with copies of the read pointer, each for 32 bits, because the result
  // stream leaves only 300 ps inside the block for the pointer's fanout and the select
  always_comb begin
    for (int slice = 0; slice < POINTER_COPIES - 1; slice++)
      m_axis_tdata[32*slice +: 32] = out_data[read_pointer[slice + 1]][32*slice +: 32];
  end

endmodule
