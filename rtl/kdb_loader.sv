// Tile loader

module kdb_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  s_axis_tkeep,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tlast,

  input  logic         load_enable,
  output logic         tile_first_beat,
  output logic         load_done,
  output logic [11:0]  tile_points,
  output logic [95:0]  tile_bounds,
  output logic         tile_overlong,

  output logic         a_ce,
  output logic         a_we,
  output logic [7:0]   a_row,
  output logic [511:0] a_wdata
);

  localparam int unsigned MAX_POINTS = 2048;

  logic         loading;
  logic         ready_state;
  logic         accept;
  logic         loading_next;
  logic         gated_clk;

  logic         beat_valid;
  logic         beat_first;
  logic         beat_last;
  logic [255:0] beat_data;
  logic [3:0]   beat_kept;
  logic [3:0]   kept;

  logic [11:0]  count;
  logic [11:0]  count_next;
  logic         count_full;
  logic         overlong;
  logic [11:0]  base_count;
  logic         full;
  logic [3:0]   lane_valid;
  logic [2:0]   lane_total;
  logic         half;
  logic         row_write;

  logic [15:0]  lane_value [4][3];
  logic [15:0]  pair_min [2][3];
  logic [15:0]  pair_max [2][3];

  logic         pair_valid;
  logic         pair_used;
  logic         pair_first;
  logic         pair_last;
  logic [15:0]  pair_min_held [2][3];
  logic [15:0]  pair_max_held [2][3];
  logic         merge_valid;
  logic         merge_used;
  logic         merge_first;
  logic         merge_last;
  logic [15:0]  beat_min [3];
  logic [15:0]  beat_max [3];
  logic [15:0]  tile_min [3];
  logic [15:0]  tile_max [3];
  logic         done_pending;

  // Accept beats
  assign accept          = s_axis_tvalid & s_axis_tready;
  assign tile_first_beat = accept & ~loading;
  assign loading_next    = accept ? ~s_axis_tlast : loading;

  always_ff @(posedge clk) begin
    if (rst) begin
      loading     <= 1'b0;
      ready_state <= 1'b0;
    end else begin
      loading     <= loading_next;
      ready_state <= loading_next | (load_enable & ~accept);
    end
  end

  // Close the input at the edge the reset takes effect, not one edge later
  assign s_axis_tready = ready_state & ~rst;

  // Gate the data registers outside a tile
  kdb_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (accept | beat_valid | pair_valid | merge_valid),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // Register the beat
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_first <= tile_first_beat;
      beat_last  <= accept & s_axis_tlast;
    end
  end

  // Keep the lanes up to the first one whose tkeep bit is clear on the last beat
  assign kept[0] = ~s_axis_tlast | s_axis_tkeep[0];
  assign kept[1] = kept[0] & (~s_axis_tlast | s_axis_tkeep[8]);
  assign kept[2] = kept[1] & (~s_axis_tlast | s_axis_tkeep[16]);
  assign kept[3] = kept[2] & (~s_axis_tlast | s_axis_tkeep[24]);

  always_ff @(posedge gated_clk) begin
    if (accept) begin
      beat_kept <= kept;
      beat_data <= s_axis_tdata;
    end
  end

  // Find the lanes that carry points
  assign base_count = beat_first ? 12'd0 : count;
  assign full       = ~beat_first & count_full;
  assign half       = base_count[2];
  assign lane_valid = (beat_valid & ~full) ? beat_kept : 4'b0000;
  assign lane_total = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);
  assign count_next = base_count + 12'(lane_total);

  // Write a row when its second half arrives or the tile ends
  assign row_write = beat_valid & (half ? (lane_total != 3'd0 | beat_last) : (beat_last & lane_total != 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      count      <= 12'd0;
      count_full <= 1'b0;
      overlong   <= 1'b0;
      a_ce       <= 1'b0;
      a_row      <= 8'd0;
    end else begin
      if (beat_valid) begin
        count      <= count_next;
        count_full <= count_next == 12'(MAX_POINTS);
        overlong   <= (overlong & ~beat_first) | (full & beat_kept[0]);
      end
      a_ce <= row_write;
      if (row_write)
        a_row <= base_count[10:3];
    end
  end

  assign a_we = a_ce;

  // Assemble the row in the write data register
  always_ff @(posedge gated_clk) begin
    if (beat_valid & ~full) begin
      if (half)
        a_wdata[511:256] <= beat_data;
      else
        a_wdata[255:0] <= beat_data;
    end
  end

  // Reduce the beat to its bounds, one compare level a cycle. A lane that is not kept takes
  // lane 0's value, which leaves the bounds as they are, so the reduction needs no mask.
  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      for (int axis = 0; axis < 3; axis++)
        lane_value[lane][axis] = beat_kept[lane] ? beat_data[64*lane + 16*axis +: 16] : beat_data[16*axis +: 16];
    for (int pair = 0; pair < 2; pair++) begin
      for (int axis = 0; axis < 3; axis++) begin
        pair_min[pair][axis] = lane_value[2*pair][axis] < lane_value[2*pair+1][axis] ? lane_value[2*pair][axis] : lane_value[2*pair+1][axis];
        pair_max[pair][axis] = lane_value[2*pair][axis] > lane_value[2*pair+1][axis] ? lane_value[2*pair][axis] : lane_value[2*pair+1][axis];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid  <= 1'b0;
      pair_used   <= 1'b0;
      pair_first  <= 1'b0;
      pair_last   <= 1'b0;
      merge_valid <= 1'b0;
      merge_used  <= 1'b0;
      merge_first <= 1'b0;
      merge_last  <= 1'b0;
    end else begin
      pair_valid  <= beat_valid;
      pair_used   <= lane_valid[0];
      pair_first  <= beat_first;
      pair_last   <= beat_last;
      merge_valid <= pair_valid;
      merge_used  <= pair_used;
      merge_first <= pair_first;
      merge_last  <= pair_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      pair_min_held <= pair_min;
      pair_max_held <= pair_max;
    end
    if (pair_valid) begin
      for (int axis = 0; axis < 3; axis++) begin
        beat_min[axis] <= pair_min_held[0][axis] < pair_min_held[1][axis] ? pair_min_held[0][axis] : pair_min_held[1][axis];
        beat_max[axis] <= pair_max_held[0][axis] > pair_max_held[1][axis] ? pair_max_held[0][axis] : pair_max_held[1][axis];
      end
    end
  end

  // Merge into the tile bounds, which are zero for an empty tile
  always_ff @(posedge gated_clk) begin
    if (merge_valid) begin
      for (int axis = 0; axis < 3; axis++) begin
        if (merge_last & count == 12'd0) begin
          tile_min[axis] <= 16'h0000;
          tile_max[axis] <= 16'h0000;
        end else if (merge_used & merge_first) begin
          tile_min[axis] <= beat_min[axis];
          tile_max[axis] <= beat_max[axis];
        end else if (merge_used) begin
          tile_min[axis] <= beat_min[axis] < tile_min[axis] ? beat_min[axis] : tile_min[axis];
          tile_max[axis] <= beat_max[axis] > tile_max[axis] ? beat_max[axis] : tile_max[axis];
        end
      end
    end
  end

  // Report the tile once the bounds have settled
  always_ff @(posedge clk) begin
    if (rst)
      done_pending <= 1'b0;
    else
      done_pending <= merge_valid & merge_last;
  end

  assign load_done     = done_pending;
  assign tile_points   = count;
  assign tile_overlong = overlong;
  assign tile_bounds   = {tile_max[2], tile_max[1], tile_max[0], tile_min[2], tile_min[1], tile_min[0]};

endmodule
