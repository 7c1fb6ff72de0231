// Partition datapath

module kdb_partition (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // level and node commands from the sequencer
  input  logic          level_source,
  input  logic          part_valid,
  output logic          part_ready,
  input  logic [10:0]   part_start,
  input  logic [11:0]   part_count,
  input  logic          part_reversed,
  input  logic          part_split,
  input  logic [1:0]    part_axis,
  input  logic          part_last,
  output logic          level_done,

  // pivot of the node being partitioned
  input  logic          pivot_valid,
  input  logic [15:0]   pivot_value,

  // samples to the sampler
  output logic          sample_valid,
  output logic          sample_last,
  output logic [3:0]    sample_mask,
  output logic [63:0]   sample_value,

  // node results to the sequencer
  output logic          result_valid,
  output logic [11:0]   result_left_count,
  output logic [95:0]   result_left_bounds,
  output logic [95:0]   result_right_bounds,

  // side A rows
  output logic          a_ce,
  output logic          a_we,
  output logic [7:0]    a_row,
  output logic [511:0]  a_wdata,
  input  logic [511:0]  a_rdata,

  // side B rows
  output logic          b_ce,
  output logic          b_we,
  output logic [7:0]    b_row,
  output logic [511:0]  b_wdata,
  input  logic [511:0]  b_rdata
);

  // The first partition read follows the last sample read by this many
  // cycles, so that the pivot reaches the compare stage with the first row.
  localparam int PIVOT_GAP = 9;
  localparam int QUEUE_DEPTH = 6;
  localparam int SLOTS = 24;

  localparam logic [1:0] KIND_LEFT = 2'd0;
  localparam logic [1:0] KIND_RIGHT = 2'd1;
  localparam logic [1:0] KIND_MERGE = 2'd2;
  localparam logic [1:0] KIND_BOUNDARY = 2'd3;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_SAMPLE,
    READ_GAP,
    READ_ROWS
  } read_mode_t;

  typedef struct packed {
    logic        valid;
    logic        sample;
    logic        sample_last;
    logic        first;
    logic        last;
    logic        reversed;
    logic        copy;
    logic        level_last;
    logic [1:0]  axis;
    logic [7:0]  mask;
    logic [10:0] start;
    logic [10:0] last_address;
    logic [4:0]  start_slot;
    logic [4:0]  last_slot;
  } row_tag_t;

  typedef struct packed {
    logic [7:0]  row;
    logic [1:0]  line;
    logic [1:0]  kind;
    logic [2:0]  split;
  } row_write_t;

  typedef struct packed {
    logic        valid;
    logic        split;
    logic        first;
    logic        last;
    logic [11:0] left_end;
    logic [10:0] start;
  } bounds_tag_t;

  // Number the 28 pairs of lanes, lower lane first
  function automatic int lane_pair(input int lower, input int upper);
    return lower * (15 - lower) / 2 + upper - lower - 1;
  endfunction

  // Reduce a row number modulo 3 through the sum of its base-4 digits
  function automatic logic [1:0] row_phase(input logic [7:0] row);
    logic [3:0] digits;
    digits = 4'(row[1:0]) + 4'(row[3:2]) + 4'(row[5:4]) + 4'(row[7:6]);
    return 2'(digits % 4'd3);
  endfunction

  function automatic logic [95:0] bounds_merge(input logic [95:0] one, input logic [95:0] other);
    logic [95:0] merged;
    for (int axis = 0; axis < 3; axis++) begin
      merged[16*axis +: 16] = (one[16*axis +: 16] < other[16*axis +: 16]) ? one[16*axis +: 16] : other[16*axis +: 16];
      merged[48 + 16*axis +: 16] = (one[48 + 16*axis +: 16] > other[48 + 16*axis +: 16]) ? one[48 + 16*axis +: 16] : other[48 + 16*axis +: 16];
    end
    return merged;
  endfunction

  // Read stage

  read_mode_t  read_mode;
  logic [7:0]  read_row;
  logic [7:0]  node_first_row;
  logic [7:0]  node_last_row;
  logic [10:0] node_start;
  logic [10:0] node_last_address;
  logic        node_reversed;
  logic        node_split;
  logic [1:0]  node_axis;
  logic        node_level_last;
  logic [3:0]  wait_count;
  logic [8:0]  rows_left;
  logic [8:0]  node_rows;
  logic        first_pending;
  logic [3:0]  sample_age;

  logic        command_fire;
  logic        rows_final;
  logic [11:0] command_count_less_one;
  logic [3:0]  command_lane_sum;
  logic [7:0]  command_row_sum;
  logic [7:0]  command_row_carried;
  logic [10:0] command_last_address;
  logic [7:0]  command_first_row;
  logic [7:0]  command_last_row;
  logic [11:0] command_rows;
  logic        samples_final;
  logic        read_issue;
  row_tag_t    read_tag;
  row_tag_t    tag_request;
  row_tag_t    tag_access;
  row_tag_t    tag_arrive;
  row_tag_t    tag_capture;
  row_tag_t    tag_select;
  row_tag_t    tag_compare;

  assign rows_final = rows_left == 9'd1;
  assign samples_final = rows_left <= 9'd2;
  assign part_ready = (read_mode == READ_IDLE) || (read_mode == READ_ROWS && rows_final);
  assign command_fire = part_valid && part_ready;
  // Form the last address with both sums of the row parts ready for the
  // carry out of the lane parts
  assign command_count_less_one = part_count - 12'd1;
  assign command_lane_sum = 4'(part_start[2:0]) + 4'(command_count_less_one[2:0]);
  assign command_row_sum = part_start[10:3] + command_count_less_one[10:3];
  assign command_row_carried = part_start[10:3] + command_count_less_one[10:3] + 8'd1;
  assign command_last_address = {command_lane_sum[3] ? command_row_carried : command_row_sum, command_lane_sum[2:0]};
  assign command_first_row = part_start[10:3];
  assign command_last_row = command_last_address[10:3];
  assign command_rows = 12'(part_count + {9'd0, part_start[2:0]} + 12'd7) >> 3;

  // Step through samples, gap and rows of each node
  always_ff @(posedge clk) begin
    if (rst) begin
      read_mode <= READ_IDLE;
      wait_count <= '0;
    end else if (command_fire) begin
      if (part_split) begin
        read_mode <= READ_SAMPLE;
      end else begin
        read_mode <= READ_ROWS;
      end
    end else begin
      case (read_mode)
        READ_SAMPLE: begin
          if (samples_final) begin
            read_mode <= READ_GAP;
            wait_count <= 4'(PIVOT_GAP - 1);
          end
        end
        READ_GAP: begin
          if (wait_count == 4'd1) begin
            read_mode <= READ_ROWS;
          end
          wait_count <= wait_count - 4'd1;
        end
        READ_ROWS: begin
          if (rows_final) begin
            read_mode <= READ_IDLE;
          end
        end
        default: begin
          read_mode <= READ_IDLE;
        end
      endcase
    end
  end

  // Count down the rows of the node, two a sample
  always_ff @(posedge clk) begin
    if (command_fire) begin
      node_start <= part_start;
      node_last_address <= command_last_address;
      node_first_row <= command_first_row;
      node_last_row <= command_last_row;
      node_rows <= 9'(command_rows);
      node_reversed <= part_reversed;
      node_split <= part_split;
      node_axis <= part_axis;
      node_level_last <= part_last;
      rows_left <= 9'(command_rows);
      first_pending <= 1'b1;
      if (part_split || !part_reversed) begin
        read_row <= command_first_row;
      end else begin
        read_row <= command_last_row;
      end
    end else begin
      case (read_mode)
        READ_SAMPLE: begin
          read_row <= read_row + 8'd2;
          rows_left <= rows_left - 9'd2;
          if (samples_final) begin
            read_row <= node_reversed ? node_last_row : node_first_row;
            rows_left <= node_rows;
          end
        end
        READ_ROWS: begin
          read_row <= node_reversed ? read_row - 8'd1 : read_row + 8'd1;
          rows_left <= rows_left - 9'd1;
          first_pending <= 1'b0;
        end
        default: begin
          read_row <= read_row;
        end
      endcase
    end
  end

  // Tag each row read with its node
  assign read_issue = (read_mode == READ_SAMPLE) || (read_mode == READ_ROWS);

  always_comb begin
    read_tag.valid = read_issue;
    read_tag.sample = read_mode == READ_SAMPLE;
    read_tag.sample_last = (read_mode == READ_SAMPLE) && samples_final;
    read_tag.first = (read_mode == READ_ROWS) && first_pending;
    read_tag.last = (read_mode == READ_ROWS) && rows_final;
    read_tag.reversed = (read_mode == READ_ROWS) && node_reversed;
    read_tag.copy = !node_split;
    read_tag.level_last = node_level_last;
    read_tag.axis = node_axis;
    for (int lane = 0; lane < 8; lane++) begin
      read_tag.mask[lane] = (read_row != node_first_row || 3'(lane) >= node_start[2:0])
                          && (read_row != node_last_row || 3'(lane) <= node_last_address[2:0]);
    end
    read_tag.start = node_start;
    read_tag.last_address = node_last_address;
    read_tag.start_slot = {row_phase(node_first_row), node_start[2:0]};
    read_tag.last_slot = {row_phase(node_last_row), node_last_address[2:0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_request <= '0;
      tag_access <= '0;
      tag_arrive <= '0;
    end else begin
      tag_request <= read_tag;
      tag_access <= tag_request;
      tag_arrive <= tag_access;
    end
  end

  // Register and axis select stage

  logic         pipeline_enable;
  logic         pipeline_clk;
  logic [511:0] row_data;
  logic [63:0]  select_point [8];
  logic [15:0]  select_coordinate [8];

  // Gate the row pipeline while no row is in it
  assign pipeline_enable = tag_arrive.valid | tag_capture.valid | tag_select.valid | tag_compare.valid;

  kdb_clock_gate u_pipeline_gate (
    .clk        (clk),
    .enable     (pipeline_enable),
    .test_enable(scan_en),
    .gated_clk  (pipeline_clk)
  );

  // Capture the row as it arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_capture <= '0;
    end else begin
      tag_capture <= tag_arrive;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    row_data <= level_source ? b_rdata : a_rdata;
  end

  // Put the row in arrival order and pick the split axis
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_select <= '0;
    end else begin
      tag_select <= tag_capture;
      if (tag_capture.reversed) begin
        for (int lane = 0; lane < 8; lane++) begin
          tag_select.mask[lane] <= tag_capture.mask[7 - lane];
        end
      end
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      select_point[lane] <= row_data[64*(tag_capture.reversed ? 7 - lane : lane) +: 64];
      select_coordinate[lane] <= row_data[64*(tag_capture.reversed ? 7 - lane : lane) + 16*tag_capture.axis +: 16];
    end
  end

  // Send half 0 of each sample row to the sampler
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_last <= 1'b0;
    end else begin
      sample_valid <= tag_capture.valid && tag_capture.sample;
      sample_last <= tag_capture.valid && tag_capture.sample_last;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      sample_mask[lane] <= tag_capture.mask[2*lane];
      sample_value[16*lane +: 16] <= row_data[128*lane + 16*tag_capture.axis +: 16];
    end
  end

  // Compare stage

  logic [63:0] compare_point [8];
  logic [7:0]  less;
  logic [7:0]  equal;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_compare <= '0;
    end else begin
      tag_compare <= tag_select;
      tag_compare.valid <= tag_select.valid && !tag_select.sample;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    compare_point <= select_point;
    for (int lane = 0; lane < 8; lane++) begin
      less[lane] <= select_coordinate[lane] < pivot_value;
      equal[lane] <= select_coordinate[lane] == pivot_value;
    end
  end

  // Count and slot stage

  logic [7:0]  go_left;
  logic [7:0]  go_right;
  logic [3:0]  left_number;
  logic [3:0]  right_number;
  logic [5:0]  left_target_sum [8];
  logic [7:0]  left_hit;
  logic [5:0]  right_target_difference [8];
  logic [7:0]  right_hit;
  logic [2:0]  left_rank [8];
  logic [2:0]  right_rank [8];

  logic [11:0] left_pointer;
  logic [4:0]  left_slot;
  logic [4:0]  left_lane_slot [8];
  logic [4:0]  right_lane_slot [8];
  logic [11:0] right_pointer;
  logic [4:0]  right_slot;
  logic [3:0]  left_low_sum;
  logic [8:0]  left_row_after;
  logic [11:0] left_next;
  logic [5:0]  left_slot_sum;
  logic [4:0]  left_slot_next;
  logic [3:0]  right_low_difference;
  logic [8:0]  right_row_before;
  logic [11:0] right_next;
  logic [5:0]  right_slot_difference;
  logic [4:0]  right_slot_next;
  logic [SLOTS-1:0] left_take_next;
  logic [2:0]  left_from_next [SLOTS];
  logic [SLOTS-1:0] right_take_next;
  logic [2:0]  right_from_next [SLOTS];

  logic        left_cross_next;
  logic        right_cross_next;
  logic        merge_next;
  logic [7:0]  node_end_row;
  logic        node_end_open;

  assign go_left = tag_compare.mask & (tag_compare.copy ? 8'hFF : (less | equal));
  assign go_right = tag_compare.mask & ~go_left;

  // Rank the lanes going each way, each lane by a count of those below it
  always_comb begin
    left_number = 4'($countones(go_left));
    right_number = 4'($countones(go_right));
    for (int lane = 0; lane < 8; lane++) begin
      left_rank[lane] = 3'($countones(go_left & ((8'd1 << lane) - 8'd1)));
      right_rank[lane] = 3'($countones(go_right & ((8'd1 << lane) - 8'd1)));
    end
  end

  // Advance the write pointers. A row adds at most eight points each way,
  // so the row part of a pointer moves by at most one, and both of its
  // values are formed beside the lane counts.
  assign left_low_sum = 4'(left_pointer[2:0]) + left_number;
  assign left_row_after = left_pointer[11:3] + 9'd1;
  assign left_next = {left_low_sum[3] ? left_row_after : left_pointer[11:3], left_low_sum[2:0]};
  assign left_slot_sum = 6'(left_slot) + 6'(left_number);
  assign left_slot_next = (left_slot_sum >= 6'(SLOTS)) ? 5'(left_slot_sum - 6'(SLOTS)) : left_slot_sum[4:0];
  assign right_low_difference = 4'(right_pointer[2:0]) - right_number;
  assign right_row_before = right_pointer[11:3] - 9'd1;
  assign right_next = {right_low_difference[3] ? right_row_before : right_pointer[11:3], right_low_difference[2:0]};
  assign right_slot_difference = 6'(right_slot) - 6'(right_number);
  assign right_slot_next = right_slot_difference[5] ? 5'(right_slot_difference + 6'(SLOTS)) : right_slot_difference[4:0];

  // Start the pointers of a node while its first row is still in the
  // compare stage, since the node before no longer needs its own. Each
  // lane keeps its own copy of the slot pointers to spread their load.
  always_ff @(posedge clk) begin
    if (tag_select.valid && !tag_select.sample && tag_select.first) begin
      left_pointer <= {1'b0, tag_select.start};
      left_slot <= tag_select.start_slot;
      right_pointer <= {1'b0, tag_select.last_address};
      right_slot <= tag_select.last_slot;
      for (int lane = 0; lane < 8; lane++) begin
        left_lane_slot[lane] <= tag_select.start_slot;
        right_lane_slot[lane] <= tag_select.last_slot;
      end
    end else if (tag_compare.valid) begin
      left_pointer <= left_next;
      left_slot <= left_slot_next;
      right_pointer <= right_next;
      right_slot <= right_slot_next;
      for (int lane = 0; lane < 8; lane++) begin
        left_lane_slot[lane] <= left_slot_next;
        right_lane_slot[lane] <= right_slot_next;
      end
    end
  end

  // Point each staging slot at the lane that fills it. A target is matched
  // before it wraps, against the slot and against the slot one buffer length
  // away, so that no wrap lies between the rank and the decode. Ranks reach
  // 7, so only the first 7 slots have an alias on the left and only the last
  // 7 on the right.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      left_target_sum[lane] = 6'(left_lane_slot[lane]) + 6'(left_rank[lane]);
      right_target_difference[lane] = 6'(right_lane_slot[lane]) - 6'(right_rank[lane]);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      left_take_next[slot] = 1'b0;
      left_from_next[slot] = '0;
      right_take_next[slot] = 1'b0;
      right_from_next[slot] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        left_hit[lane] = left_target_sum[lane] == 6'(slot);
        if (slot < 7) left_hit[lane] = left_hit[lane] || left_target_sum[lane] == 6'(slot + SLOTS);
        right_hit[lane] = right_target_difference[lane] == 6'(slot);
        if (slot >= SLOTS - 7) right_hit[lane] = right_hit[lane] || right_target_difference[lane] == 6'(slot - SLOTS);
        if (go_left[lane] && left_hit[lane]) begin
          left_take_next[slot] = 1'b1;
          left_from_next[slot] = left_from_next[slot] | 3'(lane);
        end
        if (go_right[lane] && right_hit[lane]) begin
          right_take_next[slot] = 1'b1;
          right_from_next[slot] = right_from_next[slot] | 3'(lane);
        end
      end
    end
  end

  // Find the rows that this row completes
  assign node_end_row = tag_compare.last_address[10:3];
  assign node_end_open = tag_compare.last_address[2:0] != 3'd7;
  assign left_cross_next = left_low_sum[3];
  assign right_cross_next = right_low_difference[3];
  assign merge_next = tag_compare.last && left_next[2:0] != 3'd0;

  logic             scatter_valid;
  logic [SLOTS-1:0] left_take;
  logic [2:0]       left_from [SLOTS];
  logic [SLOTS-1:0] right_take;
  logic [2:0]       right_from [SLOTS];
  logic [63:0]      scatter_point [8];
  logic             seed;
  logic [1:0]       seed_line;
  logic [7:0]       seed_row;
  logic [2:0]       seed_lanes;
  logic             left_cross;
  logic [7:0]       left_cross_row;
  logic [1:0]       left_cross_line;
  logic             right_cross;
  logic             right_cross_hold;
  logic [7:0]       right_cross_row;
  logic [1:0]       right_cross_line;
  logic             merge;
  logic             merge_hold;
  logic [7:0]       merge_row;
  logic [1:0]       merge_line;
  logic [2:0]       merge_split;
  logic             level_end;
  logic             level_end_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_valid <= 1'b0;
      seed <= 1'b0;
      left_cross <= 1'b0;
      right_cross <= 1'b0;
      merge <= 1'b0;
      level_end <= 1'b0;
    end else begin
      scatter_valid <= tag_compare.valid;
      seed <= tag_compare.valid && tag_compare.first && tag_compare.start[2:0] != 3'd0;
      left_cross <= tag_compare.valid && left_cross_next;
      right_cross <= tag_compare.valid && right_cross_next;
      merge <= tag_compare.valid && merge_next;
      level_end <= tag_compare.valid && tag_compare.last && tag_compare.level_last;
    end
  end

  always_ff @(posedge pipeline_clk) begin
    left_take <= left_take_next;
    left_from <= left_from_next;
    right_take <= right_take_next;
    right_from <= right_from_next;
    scatter_point <= compare_point;
    seed_line <= tag_compare.start_slot[4:3];
    seed_row <= tag_compare.start[10:3];
    seed_lanes <= tag_compare.start[2:0];
    left_cross_row <= left_pointer[10:3];
    left_cross_line <= left_slot[4:3];
    right_cross_row <= right_pointer[10:3];
    right_cross_line <= right_slot[4:3];
    right_cross_hold <= right_pointer[10:3] == node_end_row && node_end_open;
    merge_row <= left_next[10:3];
    merge_line <= left_slot_next[4:3];
    merge_split <= left_next[2:0];
    merge_hold <= (left_low_sum[3] ? left_row_after[7:0] == node_end_row : left_pointer[10:3] == node_end_row)
               && node_end_open;
    level_end_open <= node_end_open;
  end

  // Scatter and row write stage

  logic             staging_clk;
  logic [63:0]      left_buffer [SLOTS];
  logic [63:0]      right_buffer [SLOTS];
  logic [63:0]      boundary [8];
  logic [7:0]       boundary_row;
  logic [63:0]      left_buffer_next [SLOTS];
  logic [63:0]      right_buffer_next [SLOTS];
  logic             boundary_clk;
  logic             boundary_pending;
  logic [1:0]       boundary_line;
  logic [2:0]       boundary_split;
  logic [7:0]       boundary_pending_row;
  logic [63:0]      boundary_taken [8];
  logic [63:0]      boundary_now [8];
  logic [7:0]       boundary_row_now;

  kdb_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (scatter_valid),
    .test_enable(scan_en),
    .gated_clk  (staging_clk)
  );

  // Scatter the lanes, and seed the first row from the boundary row
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      left_buffer_next[slot] = left_buffer[slot];
      if (seed && 2'(slot / 8) == seed_line && 3'(slot % 8) < seed_lanes) begin
        left_buffer_next[slot] = boundary_now[slot % 8];
      end
      if (left_take[slot]) begin
        left_buffer_next[slot] = scatter_point[left_from[slot]];
      end
      right_buffer_next[slot] = right_buffer[slot];
      if (right_take[slot]) begin
        right_buffer_next[slot] = scatter_point[right_from[slot]];
      end
    end
  end

  always_ff @(posedge staging_clk) begin
    left_buffer <= left_buffer_next;
    right_buffer <= right_buffer_next;
  end

  // Carry the shared end row over to the next node. The row is taken from
  // the buffers one cycle after it is known, when they hold it, and a seed
  // or flush in that cycle takes it straight from the buffers. No scatter
  // can reach the row's line before then.
  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_pending <= 1'b0;
    end else begin
      boundary_pending <= (right_cross && right_cross_hold) || (merge && merge_hold);
    end
  end

  always_ff @(posedge clk) begin
    if (right_cross && right_cross_hold) begin
      boundary_line <= right_cross_line;
      boundary_split <= 3'd0;
      boundary_pending_row <= right_cross_row;
    end else if (merge && merge_hold) begin
      boundary_line <= merge_line;
      boundary_split <= merge_split;
      boundary_pending_row <= merge_row;
    end
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      boundary_taken[lane] = '0;
      for (int line = 0; line < 3; line++) begin
        boundary_taken[lane] = boundary_taken[lane]
          | ({64{boundary_line == 2'(line) && 3'(lane) < boundary_split}} & left_buffer[8*line + lane])
          | ({64{boundary_line == 2'(line) && 3'(lane) >= boundary_split}} & right_buffer[8*line + lane]);
      end
      boundary_now[lane] = boundary_pending ? boundary_taken[lane] : boundary[lane];
    end
    boundary_row_now = boundary_pending ? boundary_pending_row : boundary_row;
  end

  kdb_clock_gate u_boundary_gate (
    .clk        (clk),
    .enable     (boundary_pending),
    .test_enable(scan_en),
    .gated_clk  (boundary_clk)
  );

  always_ff @(posedge boundary_clk) begin
    boundary <= boundary_taken;
    boundary_row <= boundary_pending_row;
  end

  // Queue the completed rows, oldest first
  row_write_t              queue [QUEUE_DEPTH];
  logic [2:0]              queue_count;
  logic                    flush;
  logic                    level_closing;
  row_write_t              pending [QUEUE_DEPTH + 4];
  logic [3:0]              pending_count;
  row_write_t              head;
  logic                    head_valid;
  logic                    head_queued;
  logic [7:0]              head_from_left;
  logic [7:0]              head_from_right;
  logic [511:0]            write_data;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH + 4; entry++) begin
      pending[entry] = '0;
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      pending[entry] = queue[entry];
    end
    pending_count = 4'(queue_count);
    if (flush) begin
      pending[pending_count] = '{row: boundary_row_now, line: 2'd0, kind: KIND_BOUNDARY, split: 3'd0};
      pending_count = pending_count + 4'd1;
    end
    if (left_cross) begin
      pending[pending_count] = '{row: left_cross_row, line: left_cross_line, kind: KIND_LEFT, split: 3'd0};
      pending_count = pending_count + 4'd1;
    end
    if (merge && !merge_hold) begin
      pending[pending_count] = '{row: merge_row, line: merge_line, kind: KIND_MERGE, split: merge_split};
      pending_count = pending_count + 4'd1;
    end
    if (right_cross && !right_cross_hold) begin
      pending[pending_count] = '{row: right_cross_row, line: right_cross_line, kind: KIND_RIGHT, split: 3'd0};
      pending_count = pending_count + 4'd1;
    end
  end

  // Take the oldest waiting row, or else the first one completed now
  always_comb begin
    if (queue_count != 3'd0) begin
      head = queue[0];
    end else if (flush) begin
      head = '{row: boundary_row_now, line: 2'd0, kind: KIND_BOUNDARY, split: 3'd0};
    end else if (left_cross) begin
      head = '{row: left_cross_row, line: left_cross_line, kind: KIND_LEFT, split: 3'd0};
    end else if (merge && !merge_hold) begin
      head = '{row: merge_row, line: merge_line, kind: KIND_MERGE, split: merge_split};
    end else begin
      head = '{row: right_cross_row, line: right_cross_line, kind: KIND_RIGHT, split: 3'd0};
    end
  end

  assign head_valid = queue_count != 3'd0 || flush || left_cross || (merge && !merge_hold)
                   || (right_cross && !right_cross_hold);
  assign head_queued = queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      flush <= 1'b0;
      level_closing <= 1'b0;
      level_done <= 1'b0;
    end else begin
      queue_count <= head_valid ? 3'(pending_count - 4'd1) : 3'd0;
      flush <= level_end && level_end_open;
      level_done <= 1'b0;
      if (level_end) begin
        level_closing <= 1'b1;
      end else if (level_closing && !flush && pending_count <= 4'd1) begin
        level_closing <= 1'b0;
        level_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue[entry] <= pending[entry + 1];
    end
  end

  // Assemble the row to write, from the buffers as they stand or, for a
  // row completed in this cycle, as this cycle leaves them. Each lane takes
  // one AND-OR over all sources with a one-hot select.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      head_from_left[lane] = head.kind == KIND_LEFT || (head.kind == KIND_MERGE && 3'(lane) < head.split);
      head_from_right[lane] = head.kind == KIND_RIGHT || (head.kind == KIND_MERGE && 3'(lane) >= head.split);
      write_data[64*lane +: 64] = {64{head.kind == KIND_BOUNDARY}} & boundary_now[lane];
      for (int line = 0; line < 3; line++) begin
        write_data[64*lane +: 64] = write_data[64*lane +: 64]
          | ({64{head_queued && head_from_left[lane] && head.line == 2'(line)}} & left_buffer[8*line + lane])
          | ({64{!head_queued && head_from_left[lane] && head.line == 2'(line)}} & left_buffer_next[8*line + lane])
          | ({64{head_queued && head_from_right[lane] && head.line == 2'(line)}} & right_buffer[8*line + lane])
          | ({64{!head_queued && head_from_right[lane] && head.line == 2'(line)}} & right_buffer_next[8*line + lane]);
      end
    end
  end

  // Drive both sides, the source with reads and the other with writes
  logic [511:0] row_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_ce <= 1'b0;
      a_we <= 1'b0;
      b_ce <= 1'b0;
      b_we <= 1'b0;
    end else begin
      a_ce <= level_source ? head_valid : read_issue;
      a_we <= level_source && head_valid;
      b_ce <= level_source ? read_issue : head_valid;
      b_we <= !level_source && head_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_row <= level_source ? head.row : read_row;
    b_row <= level_source ? read_row : head.row;
    if (head_valid) begin
      row_wdata <= write_data;
    end
  end

  assign a_wdata = row_wdata;
  assign b_wdata = row_wdata;

  // Child bounds

  logic        bounds_clk;
  logic        bounds_enable;
  bounds_tag_t bounds_tag [2];
  logic [7:0]  bounds_left_lanes;
  logic [7:0]  bounds_right_lanes;
  logic [27:0] lane_order [3];
  logic [95:0] left_row_next;
  logic [95:0] right_row_next;
  logic        left_low;
  logic        left_high;
  logic        right_low;
  logic        right_high;
  logic [95:0] left_row_bounds;
  logic [95:0] right_row_bounds;
  logic [95:0] left_bounds;
  logic [95:0] right_bounds;
  assign bounds_enable = (tag_compare.valid && !tag_compare.copy)
                      || (bounds_tag[0].valid && bounds_tag[0].split)
                      || (bounds_tag[1].valid && bounds_tag[1].split);

  kdb_clock_gate u_bounds_gate (
    .clk        (clk),
    .enable     (bounds_enable),
    .test_enable(scan_en),
    .gated_clk  (bounds_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      bounds_tag[0] <= '0;
      bounds_tag[1] <= '0;
      result_valid <= 1'b0;
    end else begin
      bounds_tag[0] <= '{valid: tag_compare.valid, split: !tag_compare.copy, first: tag_compare.first,
                         last: tag_compare.last, left_end: left_next, start: tag_compare.start};
      bounds_tag[1] <= bounds_tag[0];
      result_valid <= bounds_tag[1].valid && bounds_tag[1].last;
    end
  end

  // Compare every pair of lanes on each axis, once for both children and
  // for both the minimum and the maximum
  always_ff @(posedge bounds_clk) begin
    bounds_left_lanes <= go_left;
    bounds_right_lanes <= go_right;
    for (int axis = 0; axis < 3; axis++) begin
      for (int one = 0; one < 8; one++) begin
        for (int other = one + 1; other < 8; other++) begin
          lane_order[axis][lane_pair(one, other)] <= compare_point[one][16*axis +: 16] <= compare_point[other][16*axis +: 16];
        end
      end
    end
  end

  // Pick the lane that beats every other lane of its child, the lowest one
  // on a tie for the minimum and the highest one for the maximum
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      left_row_next[16*axis +: 16] = 16'hFFFF;
      left_row_next[48 + 16*axis +: 16] = 16'h0000;
      right_row_next[16*axis +: 16] = 16'hFFFF;
      right_row_next[48 + 16*axis +: 16] = 16'h0000;
      for (int one = 0; one < 8; one++) begin
        left_low = bounds_left_lanes[one];
        left_high = bounds_left_lanes[one];
        right_low = bounds_right_lanes[one];
        right_high = bounds_right_lanes[one];
        for (int other = 0; other < 8; other++) begin
          if (other < one) begin
            left_low = left_low && !(bounds_left_lanes[other] && lane_order[axis][lane_pair(other, one)]);
            left_high = left_high && !(bounds_left_lanes[other] && !lane_order[axis][lane_pair(other, one)]);
            right_low = right_low && !(bounds_right_lanes[other] && lane_order[axis][lane_pair(other, one)]);
            right_high = right_high && !(bounds_right_lanes[other] && !lane_order[axis][lane_pair(other, one)]);
          end else if (other > one) begin
            left_low = left_low && !(bounds_left_lanes[other] && !lane_order[axis][lane_pair(one, other)]);
            left_high = left_high && !(bounds_left_lanes[other] && lane_order[axis][lane_pair(one, other)]);
            right_low = right_low && !(bounds_right_lanes[other] && !lane_order[axis][lane_pair(one, other)]);
            right_high = right_high && !(bounds_right_lanes[other] && lane_order[axis][lane_pair(one, other)]);
          end
        end
        if (left_low) left_row_next[16*axis +: 16] = scatter_point[one][16*axis +: 16];
        if (left_high) left_row_next[48 + 16*axis +: 16] = scatter_point[one][16*axis +: 16];
        if (right_low) right_row_next[16*axis +: 16] = scatter_point[one][16*axis +: 16];
        if (right_high) right_row_next[48 + 16*axis +: 16] = scatter_point[one][16*axis +: 16];
      end
    end
  end

  always_ff @(posedge bounds_clk) begin
    left_row_bounds <= left_row_next;
    right_row_bounds <= right_row_next;
  end

  // Accumulate over the node, holding the last split's bounds through copies
  always_ff @(posedge bounds_clk) begin
    if (bounds_tag[1].valid && bounds_tag[1].split) begin
      left_bounds <= bounds_tag[1].first ? left_row_bounds : bounds_merge(left_bounds, left_row_bounds);
      right_bounds <= bounds_tag[1].first ? right_row_bounds : bounds_merge(right_bounds, right_row_bounds);
    end
  end

  always_ff @(posedge clk) begin
    if (bounds_tag[1].valid && bounds_tag[1].last) begin
      result_left_count <= bounds_tag[1].left_end - {1'b0, bounds_tag[1].start};
    end
  end

  assign result_left_bounds = left_bounds;
  assign result_right_bounds = right_bounds;

  // Checks

  logic [SLOTS-1:0] left_written;
  logic [SLOTS-1:0] right_written;
  logic             reset_seen = 1'b0;

  always_comb begin
    left_written = scatter_valid ? left_take : '0;
    right_written = scatter_valid ? right_take : '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (seed && 2'(slot / 8) == seed_line && 3'(slot % 8) < seed_lanes) begin
        left_written[slot] = 1'b1;
      end
    end
  end

  // Arm the checks once the reset has acted. The flag takes its start value
  // from its declaration, because a random start state could arm it early.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      // Pivot gap
      if (read_mode == READ_ROWS && read_tag.first && node_split) begin
        assert (sample_age <= 4'd10)
          else $error("pivot gap of %0d cycles", sample_age);
      end

      // Pointer loop
      if (tag_compare.valid) begin
        assert ($signed({1'b0, left_next}) <= $signed({right_next[11], right_next}) + 13'sd1)
          else $error("left pointer %0d passed right pointer %0d", left_next, right_next);
        if (tag_compare.last) begin
          assert ({1'b0, left_next} == 13'($signed({right_next[11], right_next}) + 13'sd1))
            else $error("left and right counts do not add up at node end");
        end
        if (left_cross_next) begin
          assert (left_pointer[10:3] >= tag_compare.start[10:3] && left_pointer[10:3] <= node_end_row)
            else $error("left write to row %0d outside the node", left_pointer[10:3]);
        end
        if (right_cross_next) begin
          assert (right_pointer[10:3] >= tag_compare.start[10:3] && right_pointer[10:3] <= node_end_row)
            else $error("right write to row %0d outside the node", right_pointer[10:3]);
        end
      end

      // Staging occupancy
      for (int entry = 1; entry < QUEUE_DEPTH; entry++) begin
        if (3'(entry) < queue_count) begin
          for (int slot = 0; slot < SLOTS; slot++) begin
            if (2'(slot / 8) == queue[entry].line) begin
              if (queue[entry].kind == KIND_LEFT || queue[entry].kind == KIND_MERGE) begin
                assert (!left_written[slot])
                  else $error("left staging overflow into waiting row %0d", queue[entry].row);
              end
              if (queue[entry].kind == KIND_RIGHT || queue[entry].kind == KIND_MERGE) begin
                assert (!right_written[slot])
                  else $error("right staging overflow into waiting row %0d", queue[entry].row);
              end
            end
          end
        end
      end
      assert (pending_count <= 4'(QUEUE_DEPTH + 1))
        else $error("row write queue overflow");
      if (seed) begin
        assert (boundary_row_now == seed_row)
          else $error("boundary row %0d does not seed row %0d", boundary_row_now, seed_row);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_age <= '0;
    end else if (read_mode == READ_SAMPLE) begin
      sample_age <= 4'd1;
    end else if (sample_age != 4'd15) begin
      sample_age <= sample_age + 4'd1;
    end
  end

endmodule
