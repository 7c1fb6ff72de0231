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
  // The ring holds the 32 positions after the next beat to be sent.
  localparam int unsigned RING_SLOTS = 32;
  localparam int unsigned RING_BEATS = RING_SLOTS / 4;
  localparam int unsigned QUEUE_DEPTH = 4;
  localparam int unsigned POINTER_COPIES = 9;

  logic         active;
  logic         gated_clk;
  logic [11:0]  point_base;
  logic [11:0]  result_end;

  // Beat sequencing
  logic [9:0]   send_beat;
  logic [11:0]  send_pos;
  logic [11:0]  fill;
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
  logic [7:0]   walk_last_row;
  logic [11:0]  walk_pos;
  logic         walk_is_last;
  logic [2:0]   lane_low;
  logic [2:0]   lane_high;
  logic [7:0]   address_mask;
  logic [7:0]   lane_mask;
  logic [3:0]   lane_total;
  logic         row_go;
  logic [10:0]  leaf_start;
  logic [10:0]  leaf_points;
  logic         leaf_reversed;
  logic [10:0]  leaf_end;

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
  logic [7:0]   capture_mask;
  logic [4:0]   capture_pos;
  logic         capture_rev;
  logic [3:0]   capture_total;

  // Ring write
  logic [63:0]  ordered_lane [8];
  logic [7:0]   ordered_mask;
  logic [63:0]  rotated_lane [8];
  logic [7:0]   rotated_mask;
  logic [2:0]   rotate;
  logic [1:0]   group_low;
  logic [1:0]   group_high;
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
  logic [11:0]  beat_points;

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
      point_base <= 12'd0;
      result_end <= 12'd0;
    end else if (drain_start) begin
      active     <= 1'b1;
      point_base <= {1'b0, node_count, 2'b00};
      result_end <= {1'b0, node_count, 2'b00} + point_count;
    end else if (drain_done) begin
      active <= 1'b0;
    end
  end

  // Issue node reads while the ring has room for the beat
  assign nodes_issued = node_id == node_count;
  assign node_go      = active & ~nodes_issued & ({1'b0, node_id} < send_beat + 10'(RING_BEATS));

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
                       & (point_count != 12'd0) & (fetch_slot != leaf_count)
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
  assign leaf_end      = leaf_start + leaf_points - 11'd1;

  assign walk_is_last = walk_row == walk_last_row;
  assign lane_low     = (walk_reversed ? walk_is_last : walk_first) ? walk_start_lane : 3'd0;
  assign lane_high    = (walk_reversed ? walk_first : walk_is_last) ? walk_end_lane : 3'd7;
  assign lane_total   = 4'(lane_high) - 4'(lane_low) + 4'd1;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      address_mask[lane] = 3'(lane) >= lane_low && 3'(lane) <= lane_high;
      lane_mask[lane]    = walk_reversed ? address_mask[7 - lane] : address_mask[lane];
    end
  end

  assign row_go    = walk_busy & ({1'b0, walk_pos + 12'd8} <= {1'b0, send_pos} + 13'(RING_SLOTS));
  assign queue_pop = (queue_count != 3'd0) & (~walk_busy | (row_go & walk_is_last));

  always_ff @(posedge clk) begin
    if (rst | drain_start) begin
      walk_busy <= 1'b0;
    end else if (queue_pop) begin
      walk_busy       <= 1'b1;
      walk_reversed   <= leaf_reversed;
      walk_first      <= 1'b1;
      walk_start_lane <= leaf_start[2:0];
      walk_end_lane   <= leaf_end[2:0];
      if (leaf_reversed) begin
        walk_row      <= leaf_end[10:3];
        walk_last_row <= leaf_start[10:3];
        walk_pos      <= point_base + 12'(leaf_start) + 12'(leaf_end[2:0]) - 12'd7;
      end else begin
        walk_row      <= leaf_start[10:3];
        walk_last_row <= leaf_end[10:3];
        walk_pos      <= point_base + {1'b0, leaf_start[10:3], 3'b000};
      end
    end else if (row_go) begin
      walk_busy  <= ~walk_is_last;
      walk_first <= 1'b0;
      walk_row   <= walk_reversed ? walk_row - 8'd1 : walk_row + 8'd1;
      walk_pos   <= walk_pos + 12'd8;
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
      row_pos_0   <= walk_pos[4:0];
      row_rev_0   <= walk_reversed;
      row_total_0 <= lane_total;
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
      capture_mask    <= 8'h0F;
      capture_pos     <= {node_written, 2'b00};
      capture_rev     <= 1'b0;
      capture_total   <= 4'd4;
    end else if (row_valid_2) begin
      for (int lane = 0; lane < 8; lane++)
        capture_lane[lane] <= row_rdata[64*lane +: 64];
      capture_mask  <= row_mask_2;
      capture_pos   <= row_pos_2;
      capture_rev   <= row_rev_2;
      capture_total <= row_total_2;
    end
  end

  // Order the lanes by position and rotate them onto the ring slots
  assign rotate     = capture_pos[2:0];
  assign group_low  = capture_pos[4:3];
  assign group_high = capture_pos[4:3] + 2'd1;
  assign ordered_mask = capture_mask;

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      ordered_lane[lane] = capture_rev ? capture_lane[7 - lane] : capture_lane[lane];
    for (int slot = 0; slot < 8; slot++) begin
      rotated_lane[slot] = ordered_lane[3'(slot) - rotate];
      rotated_mask[slot] = ordered_mask[3'(slot) - rotate];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      for (int group = 0; group < 4; group++) begin
        for (int slot = 0; slot < 8; slot++) begin
          if (rotated_mask[slot] && 2'(group) == (3'(slot) >= rotate ? group_low : group_high))
            ring[8*group + slot] <= rotated_lane[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | drain_start)
      fill <= 12'd0;
    else if (capture_valid)
      fill <= fill + 12'(capture_total);
  end

  // Move a complete beat from the ring into the output buffer
  assign send_pos     = {send_beat, 2'b00};
  assign beat_is_last = send_pos + 12'd4 >= result_end;
  assign beat_ready   = active & (send_pos < result_end) & (fill >= (beat_is_last ? result_end : send_pos + 12'd4));
  assign beat_slot    = send_beat[2:0];
  assign move         = beat_ready & ~out_valid[write_pointer];
  assign beat_points  = result_end - send_pos;

  // Send zero in the lanes past the last point
  always_comb begin
    beat_keep = 32'hFFFF_FFFF;
    if (beat_is_last & send_pos >= point_base) begin
      beat_keep[31:24] = {8{beat_points > 12'd3}};
      beat_keep[23:16] = {8{beat_points > 12'd2}};
      beat_keep[15:8]  = {8{beat_points > 12'd1}};
    end
    for (int lane = 0; lane < 4; lane++)
      beat_data[64*lane +: 64] = beat_keep[8*lane] ? ring[4*beat_slot + lane] : 64'd0;
  end

  always_ff @(posedge clk) begin
    if (rst | drain_start) begin
      send_beat  <= 10'd0;
      last_moved <= 1'b0;
    end else if (move) begin
      send_beat  <= send_beat + 10'd1;
      last_moved <= beat_is_last;
    end
  end

  // Write the output buffer; only its read side sees m_axis_tready
  always_ff @(posedge gated_clk) begin
    if (move) begin
      out_data[write_pointer] <= beat_data;
      out_keep[write_pointer] <= beat_keep;
      out_user[write_pointer] <= {1'b0, send_pos >= point_base};
      out_last[write_pointer] <= beat_is_last;
    end
  end

  assign out_read = out_valid[read_pointer[0]] & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid     <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= '0;
    end else begin
      if (move) begin
        out_valid[write_pointer] <= 1'b1;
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
