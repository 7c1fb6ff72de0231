// Level sequencer

module kdb_sequencer #(
  parameter int BINS = 16
) (
  input  logic          clk,
  input  logic          rst,

  // build control from the top
  input  logic          build_start,
  input  logic [11:0]   tile_points,
  input  logic [95:0]   tile_bounds,
  output logic          build_done,
  output logic          final_side,
  output logic          list_half,
  output logic [8:0]    node_count,
  output logic [7:0]    leaf_count,
  output logic [2:0]    tree_depth,

  // node table
  output logic          node_ce,
  output logic          node_we,
  output logic [7:0]    node_addr,
  output logic [63:0]   node_wdata,
  input  logic [63:0]   node_rdata,

  // bounds table
  output logic          bounds_ce,
  output logic          bounds_we,
  output logic [7:0]    bounds_addr,
  output logic [127:0]  bounds_wdata,
  input  logic [127:0]  bounds_rdata,

  // leaf table
  output logic          leaf_ce,
  output logic          leaf_we,
  output logic [7:0]    leaf_addr,
  output logic [31:0]   leaf_wdata,
  input  logic [31:0]   leaf_rdata,

  // level and node commands to the partition
  output logic          level_source,
  output logic          part_valid,
  input  logic          part_ready,
  output logic [10:0]   part_start,
  output logic [11:0]   part_count,
  output logic          part_reversed,
  output logic          part_split,
  output logic [1:0]    part_axis,
  output logic          part_last,
  input  logic          level_done,

  // node bin parameters to the sampler and the pivot
  output logic [15:0]   bin_min,
  output logic [15:0]   bin_max,
  output logic [4:0]    bin_shift,

  // pivot of the node being sampled
  input  logic          pivot_valid,
  input  logic [15:0]   pivot_value,

  // node results from the partition
  input  logic          result_valid,
  input  logic [11:0]   result_left_count,
  input  logic [95:0]   result_left_bounds,
  input  logic [95:0]   result_right_bounds
);

  localparam int LEAF_SIZE = 16;
  localparam int MAX_DEPTH = 7;
  localparam int FETCH_STAGES = 9;
  localparam int NODE_DEPTH = 6;
  localparam int JOB_SLOTS = 8;
  localparam int OPEN_DEPTH = 8;
  localparam int NODE_WRITES = 12;
  localparam int LEAF_WRITES = 8;

  typedef enum logic [1:0] {
    BUILD_IDLE,
    BUILD_ROOT,
    BUILD_LEVEL,
    BUILD_FINISH
  } build_state_t;

  typedef struct packed {
    logic [10:0] start;
    logic [11:0] count;
    logic        reversed;
    logic [7:0]  id;
    logic [2:0]  depth;
    logic        split;
    logic        last;
    logic [1:0]  axis;
    logic [15:0] minimum;
    logic [15:0] maximum;
    logic [4:0]  shift;
  } node_job_t;

  typedef struct packed {
    logic [10:0] start;
    logic [11:0] count;
    logic        reversed;
    logic [7:0]  id;
    logic [2:0]  depth;
    logic        split;
    logic [1:0]  axis;
    logic [15:0] pivot;
  } open_node_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [63:0] entry;
  } node_write_t;

  typedef struct packed {
    logic [7:0]  address;
    logic [31:0] entry;
  } leaf_write_t;

  function automatic logic [63:0] node_entry(
    input logic [15:0] split_value,
    input logic [1:0]  axis,
    input logic [7:0]  left,
    input logic [7:0]  right,
    input logic [10:0] start,
    input logic [11:0] count,
    input logic        leaf,
    input logic        reversed,
    input logic [2:0]  depth
  );
    return {2'b00, depth, reversed, leaf, count, start, right, left, axis, split_value};
  endfunction

  function automatic logic [31:0] leaf_entry(
    input logic [10:0] start,
    input logic [11:0] count,
    input logic        reversed,
    input logic [7:0]  id
  );
    return {id, reversed, count, start};
  endfunction

  // Build state

  build_state_t build_state;
  logic [2:0]   level;
  logic         half;
  logic [7:0]   frontier_length;
  logic [7:0]   next_slot;
  logic [8:0]   next_id;
  logic         any_inner;
  logic [2:0]   deepest;
  logic         rows_done;
  logic         tables_idle;
  logic         level_idle;
  logic         level_quiet;
  logic         tables_were_idle;
  logic         root_settle;
  logic         root_pending;
  logic [11:0]  root_count;

  // Fetch of frontier entries

  logic [7:0]   fetch_slot;
  logic [FETCH_STAGES-1:0] fetch_stage;
  logic [31:0]  fetch_entry [3:8];
  logic         fetch_last [0:8];
  logic [63:0]  fetched_node;
  logic [95:0]  fetched_bounds;
  logic [15:0]  range_x;
  logic [15:0]  range_y;
  logic [15:0]  range_z;
  logic [2:0]   fetched_depth [7:8];
  logic         fetched_split [7:8];
  logic [95:0]  fetched_box;
  logic [1:0]   chosen_axis;
  logic [15:0]  chosen_minimum;
  logic [15:0]  chosen_maximum;
  logic [15:0]  chosen_range;
  logic [16:0]  shift_reached;
  logic [4:0]   shift_next;
  logic         fetch_issue;
  logic         fetch_more;
  logic [2:0]   fetch_load;
  node_job_t    job_queue [JOB_SLOTS];
  logic [2:0]   job_count;
  logic [2:0]   job_first;
  logic [2:0]   job_tail;
  node_job_t    job_new;
  logic         job_push;
  logic         job_pop;
  logic         leaf_write_now;
  logic [4:0]   node_write_count;

  assign fetch_more = build_state == BUILD_LEVEL && fetch_slot != frontier_length;
  // Hold the fetch while node writes wait, since each fetch takes the node
  // port three cycles later and the writes must drain for nodes to issue
  assign fetch_issue = fetch_more && fetch_load < 3'(NODE_DEPTH) && !leaf_write_now && node_write_count < 5'd2;

  // Count the entries fetched or in flight until each is issued
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_load <= '0;
    end else begin
      fetch_load <= fetch_load + {2'b00, fetch_issue} - {2'b00, job_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_stage <= '0;
    end else begin
      fetch_stage <= {fetch_stage[FETCH_STAGES-2:0], fetch_issue};
    end
  end

  // Carry each entry through the table reads
  always_ff @(posedge clk) begin
    fetch_last[0] <= fetch_slot == frontier_length - 8'd1;
    for (int stage = 1; stage <= 8; stage++) begin
      fetch_last[stage] <= fetch_last[stage - 1];
    end
    fetch_entry[3] <= leaf_rdata;
    for (int stage = 4; stage <= 8; stage++) begin
      fetch_entry[stage] <= fetch_entry[stage - 1];
    end
    if (fetch_stage[5]) begin
      fetched_node <= node_rdata;
      fetched_bounds <= bounds_rdata[95:0];
    end
  end

  // Measure the ranges of the three axes
  always_ff @(posedge clk) begin
    if (fetch_stage[6]) begin
      range_x <= fetched_bounds[63:48] - fetched_bounds[15:0];
      range_y <= fetched_bounds[79:64] - fetched_bounds[31:16];
      range_z <= fetched_bounds[95:80] - fetched_bounds[47:32];
      fetched_box <= fetched_bounds;
      fetched_depth[7] <= fetched_node[61:59];
      fetched_split[7] <= !fetched_node[57];
    end
  end

  // Pick the widest axis, the lowest one on a tie
  always_ff @(posedge clk) begin
    if (fetch_stage[7]) begin
      fetched_depth[8] <= fetched_depth[7];
      fetched_split[8] <= fetched_split[7];
      if (range_x >= range_y && range_x >= range_z) begin
        chosen_axis <= 2'd0;
        chosen_minimum <= fetched_box[15:0];
        chosen_maximum <= fetched_box[63:48];
        chosen_range <= range_x;
      end else if (range_y >= range_z) begin
        chosen_axis <= 2'd1;
        chosen_minimum <= fetched_box[31:16];
        chosen_maximum <= fetched_box[79:64];
        chosen_range <= range_y;
      end else begin
        chosen_axis <= 2'd2;
        chosen_minimum <= fetched_box[47:32];
        chosen_maximum <= fetched_box[95:80];
        chosen_range <= range_z;
      end
    end
  end

  // Find the smallest bin width that fits the range into the bins
  always_comb begin
    for (int shift = 0; shift <= 16; shift++) begin
      shift_reached[shift] = 24'(chosen_range) >= (24'(BINS) << shift);
    end
    shift_next = '0;
    for (int shift = 0; shift <= 16; shift++) begin
      shift_next = shift_next + {4'b0000, shift_reached[shift]};
    end
  end

  always_comb begin
    job_new.start = fetch_entry[8][10:0];
    job_new.count = fetch_entry[8][22:11];
    job_new.reversed = fetch_entry[8][23];
    job_new.id = fetch_entry[8][31:24];
    job_new.depth = fetched_depth[8];
    job_new.split = fetched_split[8];
    job_new.last = fetch_last[8];
    job_new.axis = chosen_axis;
    job_new.minimum = chosen_minimum;
    job_new.maximum = chosen_maximum;
    job_new.shift = shift_next;
  end

  assign job_push = fetch_stage[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= '0;
    end else begin
      job_count <= job_count + {2'b00, job_push} - {2'b00, job_pop};
    end
  end

  // Keep the fetched jobs in a ring, so that a pop moves only the head
  always_ff @(posedge clk) begin
    if (job_push) begin
      job_queue[job_tail] <= job_new;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_first <= '0;
      job_tail <= '0;
    end else begin
      if (job_pop) begin
        job_first <= job_first + 3'd1;
      end
      if (job_push) begin
        job_tail <= job_tail + 3'd1;
      end
    end
  end

  // Node commands

  open_node_t open_queue [OPEN_DEPTH];
  logic [2:0] open_head;
  logic [2:0] open_head_next;
  logic [2:0] open_tail;
  logic [3:0] open_count;
  logic [OPEN_DEPTH-1:0] pivot_wanted;
  logic [2:0] pivot_entry;
  logic [2:0] pivot_slot;
  logic       pivot_taken;
  logic [15:0] pivot_held;
  logic [4:0] node_reserved;
  logic [3:0] leaf_reserved;
  logic [3:0] leaf_write_count;
  logic       command_fire;
  logic [15:0] command_minimum;
  logic [15:0] command_maximum;
  logic [4:0] command_shift;
  logic       command_room;
  node_job_t  job_head;
  open_node_t result_node;
  logic [11:0] right_count;
  logic [2:0] child_depth;
  logic       one_way;
  open_node_t arriving_node;
  logic [2:0] result_head;
  logic [11:0] arriving_right;
  logic       result_pop;
  logic [11:0] result_left;

  assign job_head = job_queue[job_first];
  assign command_fire = part_valid && part_ready;

  // Issue a node only when its table writes are sure to find room
  always_comb begin
    command_room = job_count != 3'd0 && open_count != 4'(OPEN_DEPTH);
    if (job_head.split) begin
      command_room = command_room
                  && 6'(node_write_count) + 6'(node_reserved) + 6'd3 <= 6'(NODE_WRITES)
                  && 5'(leaf_write_count) + 5'(leaf_reserved) + 5'd2 <= 5'(LEAF_WRITES);
    end else begin
      command_room = command_room
                  && 6'(node_write_count) + 6'(node_reserved) + 6'd1 <= 6'(NODE_WRITES)
                  && 5'(leaf_write_count) + 5'(leaf_reserved) + 5'd1 <= 5'(LEAF_WRITES);
    end
  end

  assign job_pop = (!part_valid || command_fire) && command_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else if (job_pop) begin
      part_valid <= 1'b1;
    end else if (command_fire) begin
      part_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      part_start <= job_head.start;
      part_count <= job_head.count;
      part_reversed <= job_head.reversed;
      part_split <= job_head.split;
      part_axis <= job_head.axis;
      part_last <= job_head.last;
      command_minimum <= job_head.minimum;
      command_maximum <= job_head.maximum;
      command_shift <= job_head.shift;
    end
  end

  // Hand the bins over only as the node starts, since the node before it
  // may still be sampling while this one waits in the command register
  always_ff @(posedge clk) begin
    if (command_fire && part_split) begin
      bin_min <= command_minimum;
      bin_max <= command_maximum;
      bin_shift <= command_shift;
    end
  end

  // Track the nodes between issue and result, in order

  // Take each result a cycle later, since the partition holds the bounds
  // of its last split through the copies that follow
  always_ff @(posedge clk) begin
    if (rst) begin
      result_pop <= 1'b0;
    end else begin
      result_pop <= result_valid;
    end
  end

  // Read the node of each result, and what its children will be, as the
  // result arrives. The head moves on in the same cycle when the result
  // before is being taken.
  assign result_head = result_pop ? open_head_next : open_head;
  assign arriving_node = open_queue[result_head];
  assign arriving_right = arriving_node.count - result_left_count;

  always_ff @(posedge clk) begin
    if (result_valid) begin
      result_node <= arriving_node;
      result_left <= result_left_count;
      right_count <= arriving_right;
      child_depth <= arriving_node.depth + 3'd1;
      one_way <= result_left_count == 12'd0 || arriving_right == 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open_head <= '0;
      open_head_next <= 3'd1;
      open_tail <= '0;
      open_count <= '0;
      pivot_wanted <= '0;
    end else begin
      if (job_pop) begin
        open_tail <= (open_tail == 3'(OPEN_DEPTH - 1)) ? 3'd0 : open_tail + 3'd1;
      end
      if (result_pop) begin
        open_head <= open_head_next;
        open_head_next <= (open_head_next == 3'(OPEN_DEPTH - 1)) ? 3'd0 : open_head_next + 3'd1;
      end
      open_count <= open_count + {3'b000, job_pop} - {3'b000, result_pop};
      if (pivot_taken) begin
        pivot_wanted[pivot_slot] <= 1'b0;
      end
      if (job_pop) begin
        pivot_wanted[open_tail] <= job_head.split;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_pop) begin
      open_queue[open_tail] <= '{start: job_head.start, count: job_head.count, reversed: job_head.reversed,
                                 id: job_head.id, depth: job_head.depth, split: job_head.split,
                                 axis: job_head.axis, pivot: 16'd0};
    end
    if (pivot_taken) begin
      open_queue[pivot_slot].pivot <= pivot_held;
    end
  end

  // Hold each pivot a cycle, together with the entry that it goes to
  always_ff @(posedge clk) begin
    if (rst) begin
      pivot_taken <= 1'b0;
    end else begin
      pivot_taken <= pivot_valid;
    end
  end

  always_ff @(posedge clk) begin
    pivot_slot <= pivot_entry;
    if (pivot_valid) begin
      pivot_held <= pivot_value;
    end
  end

  // Give each pivot to the oldest split that has none yet, because a short
  // node can start the next one before its own pivot arrives
  always_comb begin
    pivot_entry = open_head;
    for (int offset = OPEN_DEPTH - 1; offset >= 0; offset--) begin
      if (pivot_wanted[(32'(open_head) + offset) % OPEN_DEPTH]) begin
        pivot_entry = 3'((32'(open_head) + offset) % OPEN_DEPTH);
      end
    end
  end

  // Table writes for each result

  logic          left_leaf;
  logic          right_leaf;
  logic [10:0]   right_start;
  logic [11:0]   left_count;
  node_write_t   node_new [3];
  logic [1:0]    node_new_count;
  leaf_write_t   leaf_new [2];
  logic [1:0]    leaf_new_count;
  logic          result_split;
  logic [7:0]    list_base;

  assign left_count = result_left;

  // Form the right child's start as the result arrives, beside its count
  always_ff @(posedge clk) begin
    if (result_valid) begin
      right_start <= arriving_node.start + result_left_count[10:0];
    end
  end

  assign left_leaf = result_left <= 12'(LEAF_SIZE) || child_depth == 3'(MAX_DEPTH);
  assign right_leaf = right_count <= 12'(LEAF_SIZE) || child_depth == 3'(MAX_DEPTH);
  assign result_split = result_node.split && !one_way;
  assign list_base = {!half, 7'd0};

  always_comb begin
    node_new[0] = '0;
    node_new[1] = '0;
    node_new[2] = '0;
    leaf_new[0] = '0;
    leaf_new[1] = '0;
    node_new_count = 2'd1;
    leaf_new_count = 2'd1;
    if (root_pending) begin
      node_new[0] = '{address: 8'd0,
                      entry: node_entry(16'd0, 2'd0, 8'd0, 8'd0, 11'd0, root_count,
                                        root_count <= 12'(LEAF_SIZE), 1'b0, 3'd0)};
      leaf_new[0] = '{address: 8'd0, entry: leaf_entry(11'd0, root_count, 1'b0, 8'd0)};
    end else if (!result_node.split) begin
      // Leaf copied in arrival order
      node_new[0] = '{address: result_node.id,
                      entry: node_entry(16'd0, 2'd0, next_slot, 8'd0, result_node.start, result_node.count,
                                        1'b1, 1'b0, result_node.depth)};
      leaf_new[0] = '{address: list_base | next_slot,
                      entry: leaf_entry(result_node.start, result_node.count, 1'b0, result_node.id)};
    end else if (one_way) begin
      // Split that sent every point one way
      node_new[0] = '{address: result_node.id,
                      entry: node_entry(16'd0, 2'd0, next_slot, 8'd0, result_node.start, result_node.count,
                                        1'b1, left_count == 12'd0, result_node.depth)};
      leaf_new[0] = '{address: list_base | next_slot,
                      entry: leaf_entry(result_node.start, result_node.count, left_count == 12'd0, result_node.id)};
    end else begin
      // Inner node and two children
      node_new[0] = '{address: result_node.id,
                      entry: node_entry(result_node.pivot, result_node.axis, next_id[7:0], next_id[7:0] + 8'd1,
                                        result_node.start, result_node.count, 1'b0, result_node.reversed,
                                        result_node.depth)};
      node_new[1] = '{address: next_id[7:0],
                      entry: node_entry(16'd0, 2'd0, left_leaf ? next_slot : 8'd0, 8'd0, result_node.start,
                                        left_count, left_leaf, 1'b0, child_depth)};
      node_new[2] = '{address: next_id[7:0] + 8'd1,
                      entry: node_entry(16'd0, 2'd0, right_leaf ? next_slot + 8'd1 : 8'd0, 8'd0, right_start,
                                        right_count, right_leaf, 1'b1, child_depth)};
      node_new_count = 2'd3;
      leaf_new[0] = '{address: list_base | next_slot,
                      entry: leaf_entry(result_node.start, left_count, 1'b0, next_id[7:0])};
      leaf_new[1] = '{address: list_base | (next_slot + 8'd1),
                      entry: leaf_entry(right_start, right_count, 1'b1, next_id[7:0] + 8'd1)};
      leaf_new_count = 2'd2;
    end
  end

  // Queue the writes of each table in a ring, new entries at the tail. The
  // node ring's tail is one-hot, so that each of its bits selects only the
  // three entries that can follow it.
  node_write_t   node_writes [NODE_WRITES];
  leaf_write_t   leaf_writes [LEAF_WRITES];
  logic [3:0]    node_head;
  logic [NODE_WRITES-1:0] node_tail;
  logic [3:0]    node_read;
  logic [2:0]    leaf_head;
  logic [2:0]    leaf_tail;
  logic          table_push;
  logic          node_fetch_now;
  logic          node_write_now;
  logic          bounds_write_now;
  logic [2:0]    bounds_pending;
  logic [2:0]    bounds_age;
  logic [7:0]    bounds_child;
  logic [7:0]    bounds_address;
  logic [95:0]   bounds_entry;

  assign table_push = result_pop || root_pending;
  assign node_fetch_now = fetch_stage[2];
  assign node_write_now = node_write_count != 5'd0 && !node_fetch_now;
  assign node_read = (node_head < 4'(NODE_WRITES)) ? node_head : 4'd0;

  assign bounds_write_now = bounds_pending != 3'd0 && !node_fetch_now;
  assign leaf_write_now = leaf_write_count != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_head <= '0;
      node_tail <= NODE_WRITES'(1);
      node_write_count <= '0;
      leaf_head <= '0;
      leaf_tail <= '0;
      leaf_write_count <= '0;
    end else begin
      if (node_write_now) begin
        node_head <= (node_head == 4'(NODE_WRITES - 1)) ? 4'd0 : node_head + 4'd1;
      end
      if (table_push) begin
        for (int entry = 0; entry < NODE_WRITES; entry++) begin
          node_tail[(entry + 32'(node_new_count)) % NODE_WRITES] <= node_tail[entry];
        end
      end
      node_write_count <= node_write_count + (table_push ? {3'b000, node_new_count} : 5'd0)
                        - {4'b0000, node_write_now};
      leaf_head <= leaf_head + {2'b00, leaf_write_now};
      leaf_tail <= leaf_tail + (table_push ? {1'b0, leaf_new_count} : 3'd0);
      leaf_write_count <= leaf_write_count + (table_push ? {2'b00, leaf_new_count} : 4'd0)
                        - {3'b000, leaf_write_now};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < NODE_WRITES; entry++) begin
      for (int offset = 0; offset < 3; offset++) begin
        if (table_push && 2'(offset) < node_new_count && node_tail[(entry + NODE_WRITES - offset) % NODE_WRITES]) begin
          node_writes[entry] <= node_new[offset];
        end
      end
    end
    for (int offset = 0; offset < 2; offset++) begin
      if (table_push && 2'(offset) < leaf_new_count) begin
        leaf_writes[leaf_tail + 3'(offset)] <= leaf_new[offset];
      end
    end
  end

  // Reserve room for the writes of every node in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      node_reserved <= '0;
      leaf_reserved <= '0;
    end else begin
      node_reserved <= node_reserved
                     + (job_pop ? (job_head.split ? 5'd3 : 5'd1) : 5'd0)
                     - (result_pop ? (result_node.split ? 5'd3 : 5'd1) : 5'd0);
      leaf_reserved <= leaf_reserved
                     + (job_pop ? (job_head.split ? 4'd2 : 4'd1) : 4'd0)
                     - (result_pop ? (result_node.split ? 4'd2 : 4'd1) : 4'd0);
    end
  end

  // Write the child bounds straight from the partition, which holds them
  // until the next split reaches its bounds stage, at least five cycles
  // after these writes are done. The root bounds come from the top.
  always_ff @(posedge clk) begin
    if (rst) begin
      bounds_pending <= '0;
      bounds_age <= '0;
    end else begin
      if (root_pending) begin
        bounds_pending <= 3'b001;
      end else if (result_pop && result_split) begin
        bounds_pending <= 3'b110;
        bounds_child <= next_id[7:0];
      end else if (bounds_write_now) begin
        bounds_pending <= bounds_pending & (bounds_pending - 3'd1);
      end
      bounds_age <= (bounds_pending == 3'd0) ? 3'd0 : bounds_age + 3'd1;
    end
  end

  always_comb begin
    if (bounds_pending[0]) begin
      bounds_address = 8'd0;
      bounds_entry = tile_bounds;
    end else if (bounds_pending[1]) begin
      bounds_address = bounds_child;
      bounds_entry = result_left_bounds;
    end else begin
      bounds_address = bounds_child + 8'd1;
      bounds_entry = result_right_bounds;
    end
  end

  // Drive the table ports, frontier reads taking the node and bounds
  // ports in their fixed slot and queued writes taking the leaf port
  always_ff @(posedge clk) begin
    if (rst) begin
      node_ce <= 1'b0;
      node_we <= 1'b0;
      bounds_ce <= 1'b0;
      bounds_we <= 1'b0;
      leaf_ce <= 1'b0;
      leaf_we <= 1'b0;
    end else begin
      node_ce <= node_fetch_now || node_write_now;
      node_we <= node_write_now;
      bounds_ce <= node_fetch_now || bounds_write_now;
      bounds_we <= bounds_write_now;
      leaf_ce <= fetch_issue || leaf_write_now;
      leaf_we <= leaf_write_now;
    end
  end

  always_ff @(posedge clk) begin
    node_addr <= node_fetch_now ? leaf_rdata[31:24] : node_writes[node_read].address;
    node_wdata <= node_writes[node_read].entry;
    bounds_addr <= node_fetch_now ? leaf_rdata[31:24] : bounds_address;
    bounds_wdata <= {32'd0, bounds_entry};
    leaf_addr <= leaf_write_now ? leaf_writes[leaf_head].address : {half, fetch_slot[6:0]};
    leaf_wdata <= leaf_writes[leaf_head].entry;
  end

  // Levels

  assign tables_idle = node_write_count == 5'd0 && bounds_pending == 3'd0 && leaf_write_count == 4'd0;
  assign level_quiet = !fetch_more && fetch_stage == '0 && job_count == 3'd0 && !part_valid
                    && open_count == 4'd0 && rows_done && tables_idle;

  // Register the end of a level, and drop it in the cycle that acts on it.
  // The root waits one cycle more, so that its own writes count.
  always_ff @(posedge clk) begin
    if (rst) begin
      level_idle <= 1'b0;
      tables_were_idle <= 1'b0;
      root_settle <= 1'b0;
    end else begin
      tables_were_idle <= tables_idle;
      root_settle <= root_pending;
      level_idle <= level_quiet && !(build_state == BUILD_LEVEL && level_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      build_state <= BUILD_IDLE;
      build_done <= 1'b0;
      root_pending <= 1'b0;
      rows_done <= 1'b0;
      fetch_slot <= '0;
      level_source <= 1'b0;
      final_side <= 1'b0;
      list_half <= 1'b0;
      node_count <= '0;
      leaf_count <= '0;
      tree_depth <= '0;
    end else begin
      build_done <= 1'b0;
      root_pending <= 1'b0;
      if (fetch_issue) begin
        fetch_slot <= fetch_slot + 8'd1;
      end
      if (level_done) begin
        rows_done <= 1'b1;
      end
      if (result_pop && result_split) begin
        next_id <= next_id + 9'd2;
        next_slot <= next_slot + 8'd2;
        any_inner <= any_inner || !left_leaf || !right_leaf;
        if (child_depth > deepest) begin
          deepest <= child_depth;
        end
      end else if (result_pop) begin
        next_slot <= next_slot + 8'd1;
      end

      case (build_state)
        BUILD_IDLE: begin
          if (build_start) begin
            build_state <= BUILD_ROOT;
            root_pending <= 1'b1;
            root_count <= tile_points;
            level <= '0;
            half <= 1'b0;
            level_source <= 1'b0;
            frontier_length <= 8'd1;
            next_slot <= '0;
            next_id <= 9'd1;
            deepest <= '0;
            any_inner <= 1'b0;
            rows_done <= 1'b0;
            fetch_slot <= '0;
          end
        end

        // Write the root entries, then stop at once for a leaf root
        BUILD_ROOT: begin
          if (!root_pending && !root_settle && tables_were_idle) begin
            if (root_count <= 12'(LEAF_SIZE)) begin
              build_state <= BUILD_FINISH;
              next_slot <= 8'd1;
            end else begin
              build_state <= BUILD_LEVEL;
            end
          end
        end

        // Start the next level once this one has written every table entry
        BUILD_LEVEL: begin
          if (level_idle) begin
            rows_done <= 1'b0;
            if (any_inner) begin
              level <= level + 3'd1;
              half <= !half;
              level_source <= !level_source;
              frontier_length <= next_slot;
              next_slot <= '0;
              any_inner <= 1'b0;
              fetch_slot <= '0;
            end else begin
              build_state <= BUILD_FINISH;
              level_source <= !level_source;
              half <= !half;
            end
          end
        end

        default: begin
          build_state <= BUILD_IDLE;
          build_done <= 1'b1;
          final_side <= level_source;
          list_half <= half;
          node_count <= next_id;
          leaf_count <= next_slot;
          tree_depth <= deepest;
        end
      endcase
    end
  end

  logic reset_seen = 1'b0;

  // Arm the checks once the reset has acted. The flag takes its start value
  // from its declaration, because a random start state could arm it early.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the handshakes and the tree limits
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert (!(result_pop && open_count == 4'd0))
        else $error("node result with no node in flight");
      assert (!(pivot_valid && pivot_wanted == '0))
        else $error("pivot with no split waiting for it");
      assert (!(result_valid && pivot_wanted[result_head]))
        else $error("node result before its pivot");
      assert (!(job_push && job_count == 3'(NODE_DEPTH) && !job_pop))
        else $error("frontier fetch overflow");
      assert (bounds_age <= 3'd4)
        else $error("child bounds still unwritten after four cycles");
      assert (!(result_pop && result_split && bounds_pending != 3'd0))
        else $error("split result before the last child bounds were written");
      assert (node_write_count <= 5'(NODE_WRITES))
        else $error("node write queue overflow");
      assert (leaf_write_count <= 4'(LEAF_WRITES))
        else $error("leaf write queue overflow");
      assert (!(node_write_now && node_read >= 4'(NODE_WRITES)))
        else $error("node write taken from queue entry %0d of %0d", node_read, NODE_WRITES);
      assert (!(result_pop && next_slot > 8'd126 && result_split))
        else $error("frontier longer than 128 nodes");
      if (build_state == BUILD_LEVEL && level_idle && any_inner) begin
        assert (level != 3'(MAX_DEPTH - 1))
          else $error("more than seven levels");
      end
    end
  end

endmodule
