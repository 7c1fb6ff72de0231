// Sequencer with node and leaf table models

module kdb_sequencer_tables (
  input  logic          clk,
  input  logic          rst,
  input  logic          build_start,
  input  logic [11:0]   tile_points,
  input  logic [95:0]   tile_bounds,
  input  logic [63:0]   node_other,
  input  logic [23:0]   leaf_other,
  input  logic [127:0]  bounds_rdata,
  input  logic          part_ready,
  input  logic          level_done,
  input  logic          pivot_valid,
  input  logic [15:0]   pivot_value,
  input  logic          result_valid,
  input  logic [11:0]   result_left_count,
  input  logic [95:0]   result_left_bounds,
  input  logic [95:0]   result_right_bounds,
  output logic          build_done,
  output logic [2:0]    tree_depth
);

  logic          final_side;
  logic          list_half;
  logic [8:0]    node_count;
  logic [7:0]    leaf_count;
  logic          node_ce;
  logic          node_we;
  logic [7:0]    node_addr;
  logic [63:0]   node_wdata;
  logic [63:0]   node_rdata;
  logic          bounds_ce;
  logic          bounds_we;
  logic [7:0]    bounds_addr;
  logic [127:0]  bounds_wdata;
  logic          leaf_ce;
  logic          leaf_we;
  logic [7:0]    leaf_addr;
  logic [31:0]   leaf_wdata;
  logic [31:0]   leaf_rdata;
  logic          level_source;
  logic          part_valid;
  logic [10:0]   part_start;
  logic [11:0]   part_count;
  logic          part_reversed;
  logic          part_split;
  logic [1:0]    part_axis;
  logic          part_last;
  logic [15:0]   bin_min;
  logic [15:0]   bin_max;
  logic [4:0]    bin_shift;

  kdb_sequencer u_sequencer (.*);

  // Register the requests in front of the tables, as the top does in its
  // build phase
  logic          request_node_ce;
  logic          request_node_we;
  logic [7:0]    request_node_addr;
  logic          request_node_leaf;
  logic [2:0]    request_node_depth;
  logic          request_leaf_ce;
  logic          request_leaf_we;
  logic [7:0]    request_leaf_addr;
  logic [7:0]    request_leaf_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_node_ce <= 1'b0;
      request_leaf_ce <= 1'b0;
    end else begin
      request_node_ce <= node_ce;
      request_leaf_ce <= leaf_ce;
    end
  end

  always_ff @(posedge clk) begin
    request_node_we <= node_we;
    request_node_addr <= node_addr;
    request_node_leaf <= node_wdata[57];
    request_node_depth <= node_wdata[61:59];
    request_leaf_we <= leaf_we;
    request_leaf_addr <= leaf_addr;
    request_leaf_id <= leaf_wdata[31:24];
  end

  // Keep only the node fields that decide the splits, and the leaf ids.
  // Every other read bit is free.
  logic          table_leaf [256];
  logic [2:0]    table_depth [256];
  logic [7:0]    table_id [256];
  logic          read_leaf;
  logic [2:0]    read_depth;
  logic [7:0]    read_id;

  always_ff @(posedge clk) begin
    if (request_node_ce) begin
      read_leaf <= table_leaf[request_node_addr];
      read_depth <= table_depth[request_node_addr];
`ifdef CONTROL_TABLES
      // Drop every node write but the root's for the control
      if (request_node_we && request_node_addr == 8'd0) begin
`else
      if (request_node_we) begin
`endif
        table_leaf[request_node_addr] <= request_node_leaf;
        table_depth[request_node_addr] <= request_node_depth;
      end
    end
    if (request_leaf_ce) begin
      read_id <= table_id[request_leaf_addr];
      if (request_leaf_we) begin
        table_id[request_leaf_addr] <= request_leaf_id;
      end
    end
  end

  assign node_rdata = {node_other[63:62], read_depth, node_other[58], read_leaf, node_other[56:0]};
  assign leaf_rdata = {read_id, leaf_other};

  // Follow the build with ghost counters
  logic [8:0] first_id;
  logic [8:0] previous_first;
  logic [8:0] mark;
  logic [7:0] done;
  logic       level_end;

  assign level_end = u_sequencer.build_state == 2'd2 && u_sequencer.level_idle;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (u_sequencer.build_state == 2'd0 && build_start) begin
        first_id <= 9'd1;
        previous_first <= 9'd0;
        mark <= 9'd0;
        done <= 8'd0;
      end
      if (u_sequencer.result_pop) begin
        done <= done + 8'd1;
        if (current_node(u_sequencer.result_node.id)) begin
          mark <= {1'b0, u_sequencer.result_node.id} + 9'd1;
        end
      end
      if (level_end && u_sequencer.any_inner) begin
        previous_first <= first_id;
        first_id <= u_sequencer.next_id;
        mark <= first_id;
        done <= 8'd0;
      end
    end
  end

  function automatic logic current_node(input logic [7:0] id);
    return {1'b0, id} >= previous_first && {1'b0, id} < first_id;
  endfunction

  // Step round the node write ring without a full-width modulo
  function automatic logic [3:0] node_ring_index(input logic [4:0] position);
    logic [4:0] index;
    index = 5'(u_sequencer.node_head) + position;
    return 4'((index >= 5'd12) ? index - 5'd12 : index);
  endfunction

  // Check one pending node write against the level
  function automatic logic node_write_fits(input logic [7:0] address, input logic leaf, input logic [2:0] depth);
    if ({1'b0, address} < first_id) begin
      if (current_node(address)) begin
        return (leaf || depth == u_sequencer.level) && {1'b0, address} < mark;
      end
      return leaf;
    end
    return {1'b0, address} < u_sequencer.next_id && depth == 3'(u_sequencer.level + 3'd1);
  endfunction

  function automatic logic leaf_write_fits(input logic [7:0] address);
    return address[7] == !u_sequencer.half && {1'b0, address[6:0]} < u_sequencer.next_slot
        && u_sequencer.next_slot <= 8'd128;
  endfunction

  // Place each entry in flight on its frontier slot
  logic [7:0] stage_slot [9];
  logic [7:0] queue_base;

  always_comb begin
    queue_base = done + 8'(u_sequencer.open_count) + 8'(u_sequencer.job_count);
    for (int stage = 8; stage >= 0; stage--) begin
      stage_slot[stage] = queue_base;
      for (int older = stage + 1; older < 9; older++) begin
        stage_slot[stage] = stage_slot[stage] + 8'(u_sequencer.fetch_stage[older]);
      end
    end
  end

  function automatic logic [7:0] slot_id(input logic [7:0] slot);
    return table_id[{u_sequencer.half, slot[6:0]}];
  endfunction

  function automatic logic read_fits(input logic [7:0] id, input logic leaf, input logic [2:0] depth);
    return current_node(id) ? (leaf || depth == u_sequencer.level) : leaf;
  endfunction

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic [3:0] stages_busy;
  logic [8:0] level_size;

  assign level_size = 9'd1 << u_sequencer.level;

  always_comb begin
    stages_busy = '0;
    for (int stage = 0; stage < 9; stage++) begin
      stages_busy = stages_busy + 4'(u_sequencer.fetch_stage[stage]);
    end
  end

  // Pending writes

  // Check the ring entries by their fixed index, each live one by its
  // distance from the head, so that a push lands on a fixed entry
  function automatic logic node_entry_live(input logic [3:0] index);
    logic [4:0] distance;
    distance = (index >= u_sequencer.node_head) ? 5'(index - u_sequencer.node_head)
                                                 : 5'(index) + 5'd12 - 5'(u_sequencer.node_head);
    return distance < u_sequencer.node_write_count;
  endfunction

  function automatic logic leaf_entry_live(input logic [2:0] index);
    return 4'(3'(index - u_sequencer.leaf_head)) < u_sequencer.leaf_write_count;
  endfunction

  // Find any write on its way to one node entry
  function automatic logic node_pending(input logic [7:0] address);
    logic found;
    found = (request_node_ce && request_node_we && request_node_addr == address) || (node_we && node_addr == address);
    for (int entry = 0; entry < 12; entry++) begin
      found = found || (node_entry_live(4'(entry)) && u_sequencer.node_writes[entry].address == address);
    end
    return found;
  endfunction

  // Check every write on its way to one node entry, a leaf or at the depth
  function automatic logic node_pending_fits(input logic [7:0] address, input logic [2:0] depth);
    logic fits;
    fits = !(request_node_ce && request_node_we && request_node_addr == address)
        || request_node_leaf || request_node_depth == depth;
    fits = fits && (!(node_we && node_addr == address) || node_wdata[57] || node_wdata[61:59] == depth);
    for (int entry = 0; entry < 12; entry++) begin
      fits = fits && (!(node_entry_live(4'(entry)) && u_sequencer.node_writes[entry].address == address)
                      || u_sequencer.node_writes[entry].entry[57] || u_sequencer.node_writes[entry].entry[61:59] == depth);
    end
    return fits;
  endfunction

  function automatic logic leaf_pending(input logic [7:0] address);
    logic found;
    found = (request_leaf_ce && request_leaf_we && request_leaf_addr == address) || (leaf_we && leaf_addr == address);
    for (int entry = 0; entry < 8; entry++) begin
      found = found || (leaf_entry_live(3'(entry)) && u_sequencer.leaf_writes[entry].address == address);
    end
    return found;
  endfunction

  // Check that every write on its way to one leaf entry carries the id
  function automatic logic leaf_pending_carries(input logic [7:0] address, input logic [7:0] id);
    logic same;
    same = !(request_leaf_ce && request_leaf_we && request_leaf_addr == address) || request_leaf_id == id;
    same = same && (!(leaf_we && leaf_addr == address) || leaf_wdata[31:24] == id);
    for (int entry = 0; entry < 8; entry++) begin
      same = same && (!(leaf_entry_live(3'(entry)) && u_sequencer.leaf_writes[entry].address == address)
                      || u_sequencer.leaf_writes[entry].entry[31:24] == id);
    end
    return same;
  endfunction

  // Frontier slot claims

  // Pick the slots and the ring entry that the claims are proved at. They
  // hold their start value, which is free, so every one is covered.
  logic [6:0] slot_low;
  logic [6:0] slot_high;
  logic [3:0] ring_entry;

  always_ff @(posedge clk) begin
    slot_low <= slot_low;
    slot_high <= slot_high;
    ring_entry <= ring_entry;
  end

  // Record the id pushed to each chosen slot of the next frontier
  logic [7:0] low_next;
  logic [7:0] high_next;

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 2; offset++) begin
      if (u_sequencer.table_push && 2'(offset) < u_sequencer.leaf_new_count) begin
        if (u_sequencer.leaf_new[offset].address == {!u_sequencer.half, slot_low}) begin
          low_next <= u_sequencer.leaf_new[offset].entry[31:24];
        end
        if (u_sequencer.leaf_new[offset].address == {!u_sequencer.half, slot_high}) begin
          high_next <= u_sequencer.leaf_new[offset].entry[31:24];
        end
      end
    end
  end

  // Follow the node write of the id at each chosen slot, from its ring
  // entry through the node port and the request register into the table
  localparam logic [3:0] AT_NODE_PORT = 4'd12;
  localparam logic [3:0] AT_REQUEST = 4'd13;
  localparam logic [3:0] IN_TABLE = 4'd14;

  function automatic logic [3:0] write_step(input logic [3:0] write);
    if (write == AT_NODE_PORT) begin
      return AT_REQUEST;
    end
    if (write == AT_REQUEST) begin
      return IN_TABLE;
    end
    if (write < 4'd12 && u_sequencer.node_write_now && write == u_sequencer.node_head) begin
      return AT_NODE_PORT;
    end
    return write;
  endfunction

  logic [3:0] low_write;
  logic [3:0] high_write;

  always_ff @(posedge clk) begin
    low_write <= write_step(low_write);
    high_write <= write_step(high_write);
    for (int offset = 0; offset < 2; offset++) begin
      if (u_sequencer.table_push && 2'(offset) < u_sequencer.leaf_new_count) begin
        if (u_sequencer.leaf_new[offset].address == {!u_sequencer.half, slot_low}) begin
          low_write <= node_ring_index(5'(u_sequencer.node_write_count) + 5'(offset) + 5'(u_sequencer.result_split));
        end
        if (u_sequencer.leaf_new[offset].address == {!u_sequencer.half, slot_high}) begin
          high_write <= node_ring_index(5'(u_sequencer.node_write_count) + 5'(offset) + 5'(u_sequencer.result_split));
        end
      end
    end
  end

  // Check one slot of this level's frontier. A level node not yet taken
  // lies above the mark, so no write of this level reaches it.
  function automatic logic this_slot_ok(input logic [7:0] slot);
    logic [7:0] id;
    id = slot_id(slot);
    if (slot >= u_sequencer.frontier_length) begin
      return 1'b1;
    end
    if ({1'b0, id} >= first_id) begin
      return 1'b0;
    end
    if (current_node(id)) begin
      return (table_leaf[id] || table_depth[id] == u_sequencer.level) && (slot < done || {1'b0, id} >= mark);
    end
    return table_leaf[id];
  endfunction

  // Check one slot of the next frontier, given the id pushed to it
  function automatic logic next_id_ok(input logic [7:0] slot, input logic [7:0] id);
    logic [7:0] address;
    address = {!u_sequencer.half, slot[6:0]};
    return slot >= u_sequencer.next_slot
        || (leaf_pending_carries(address, id) && (table_id[address] == id || leaf_pending(address))
            && {1'b0, id} < u_sequencer.next_id && (!current_node(id) || {1'b0, id} < mark));
  endfunction

  // Check that every write on its way to a leaf copied from an earlier
  // level, or from this one, keeps it a leaf. A leaf copied from this level
  // lies below the mark, so no later write of this level reaches it. The
  // ring entries are checked one by one, each at a free index.
  function automatic logic copy_entry_ok(input logic [7:0] slot, input logic [7:0] id, input logic [3:0] index);
    return slot >= u_sequencer.next_slot || {1'b0, id} >= first_id || index >= 4'd12 || !node_entry_live(index)
        || u_sequencer.node_writes[index].address != id || u_sequencer.node_writes[index].entry[57];
  endfunction

  function automatic logic copy_ports_ok(input logic [7:0] slot, input logic [7:0] id);
    return slot >= u_sequencer.next_slot || {1'b0, id} >= first_id
        || ((!(node_we && node_addr == id) || node_wdata[57])
            && (!(request_node_ce && request_node_we && request_node_addr == id) || request_node_leaf));
  endfunction

  // Check the node entry of that id, following its write to the table
  function automatic logic next_fits(input logic [7:0] id, input logic leaf, input logic [2:0] depth);
    return leaf || ({1'b0, id} >= first_id && depth == 3'(u_sequencer.level + 3'd1));
  endfunction

  function automatic logic next_node_ok(input logic [7:0] slot, input logic [7:0] id, input logic [3:0] write);
    logic found;
    if (slot >= u_sequencer.next_slot) begin
      return 1'b1;
    end
    if (write < 4'd12) begin
      found = node_entry_live(write) && u_sequencer.node_writes[write].address == id
           && next_fits(id, u_sequencer.node_writes[write].entry[57], u_sequencer.node_writes[write].entry[61:59]);
    end else if (write == AT_NODE_PORT) begin
      found = node_we && node_addr == id && next_fits(id, node_wdata[57], node_wdata[61:59]);
    end else if (write == AT_REQUEST) begin
      found = request_node_ce && request_node_we && request_node_addr == id
           && next_fits(id, request_node_leaf, request_node_depth);
    end else begin
      found = write == IN_TABLE && next_fits(id, table_leaf[id], table_depth[id]);
    end
    return found;
  endfunction

  function automatic logic next_slot_ok(input logic [7:0] slot, input logic [7:0] id, input logic [3:0] write);
    return next_id_ok(slot, id) && next_node_ok(slot, id, write);
  endfunction

  // Check that the level nodes of each frontier rise with the slot
  function automatic logic this_order_ok(input logic [7:0] low, input logic [7:0] high);
    if (low < high && high < u_sequencer.frontier_length && current_node(slot_id(low)) && current_node(slot_id(high))) begin
      return slot_id(low) < slot_id(high);
    end
    return 1'b1;
  endfunction

  function automatic logic next_order_ok(input logic [7:0] low, input logic [7:0] high,
                                         input logic [7:0] low_id, input logic [7:0] high_id);
    if (low < high && high < u_sequencer.next_slot && {1'b0, low_id} >= first_id && {1'b0, high_id} >= first_id) begin
      return low_id < high_id;
    end
    return 1'b1;
  endfunction

  // Lemma groups

  // Each task proves one group of claims by k-induction. It takes the
  // groups numbered before its own as given at every cycle and those after
  // it one cycle late, so no claim rests on itself within a cycle and all
  // groups hold by induction on the cycle. A claim proved at a free slot or
  // entry holds at every one, so it may be taken at any other. The checks
  // of the bound mutant harness are given as well, because their own
  // proofs take the node table lemma one cycle late.
  localparam int RINGS = 1;
  localparam int NODE_RING = 2;
  localparam int WRITES = 3;
  localparam int ORDER = 4;
  localparam int NEXT_ID = 5;
  localparam int COPY_RING = 6;
  localparam int COPY_PORTS = 7;
  localparam int NEXT_NODE = 8;
  localparam int THIS_SLOT = 9;
  localparam int FETCH_STAGES = 10;
  localparam int FETCH_QUEUES = 11;
  localparam int NODE_READ = 12;
  localparam int SPLIT_STAGES = 13;
  localparam int SPLIT_JOBS = 14;
  localparam int SPLIT_OPENS = 15;
  localparam int SPLIT_RESULT = 16;
  localparam int RESULTS = 17;
  localparam int PROVE = `LEMMA;

  logic lemma_armed = 1'b0;

  always_ff @(posedge clk) begin
    lemma_armed <= started;
  end

  // Check the write rings and the counts of the level
  localparam int RING_CLAIMS = 32;
  logic [RING_CLAIMS-1:0] ring_claims;
  logic                   outside_build;
  logic                   root_idle;

  assign outside_build = u_sequencer.build_state == 2'd0 || u_sequencer.build_state == 2'd3;
  assign root_idle = u_sequencer.tables_were_idle && !u_sequencer.root_pending && !u_sequencer.root_settle;

  // Sum the table writes reserved by the nodes in flight
  logic [4:0] node_held;
  logic [3:0] leaf_held;

  always_comb begin
    node_held = '0;
    leaf_held = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (4'(3'(3'(entry) - u_sequencer.open_head)) < u_sequencer.open_count) begin
        node_held = node_held + (u_sequencer.open_queue[entry].split ? 5'd3 : 5'd1);
        leaf_held = leaf_held + (u_sequencer.open_queue[entry].split ? 4'd2 : 4'd1);
      end
    end
  end

  always_comb begin
    ring_claims = '1;
    ring_claims[0] = u_sequencer.node_head < 4'd12;
    ring_claims[1] = u_sequencer.node_write_count <= 5'd12;
    ring_claims[2] = u_sequencer.node_tail == 12'(12'd1 << node_ring_index(u_sequencer.node_write_count));
    ring_claims[3] = u_sequencer.leaf_write_count <= 4'd8;
    ring_claims[4] = u_sequencer.leaf_tail == 3'(u_sequencer.leaf_head + u_sequencer.leaf_write_count[2:0]);
    ring_claims[5] = !node_we || node_ce;
    ring_claims[6] = !leaf_we || leaf_ce;
    ring_claims[7] = 6'(u_sequencer.node_write_count) + 6'(u_sequencer.node_reserved) <= 6'd12;
    ring_claims[8] = 5'(u_sequencer.leaf_write_count) + 5'(u_sequencer.leaf_reserved) <= 5'd8;
    ring_claims[9] = u_sequencer.node_reserved == node_held && u_sequencer.leaf_reserved == leaf_held;
    ring_claims[10] = !u_sequencer.result_pop
                   || u_sequencer.result_node.split == u_sequencer.open_queue[u_sequencer.open_head].split;
    ring_claims[11] = !u_sequencer.table_push
                   || 6'(u_sequencer.node_write_count) + 6'(u_sequencer.node_new_count) <= 6'd12;
    ring_claims[12] = !u_sequencer.table_push
                   || 5'(u_sequencer.leaf_write_count) + 5'(u_sequencer.leaf_new_count) <= 5'd8;
    if (outside_build) begin
      ring_claims[13] = u_sequencer.node_write_count == 5'd0 && u_sequencer.leaf_write_count == 4'd0;
      ring_claims[14] = !node_we && !leaf_we && !(request_node_ce && request_node_we)
                     && !(request_leaf_ce && request_leaf_we);
    end
    if (u_sequencer.build_state == 2'd1) begin
      ring_claims[15] = first_id == 9'd1 && previous_first == 9'd0 && mark == 9'd0 && done == 8'd0;
      ring_claims[16] = u_sequencer.next_id == 9'd1 && u_sequencer.next_slot == 8'd0 && !u_sequencer.half;
      ring_claims[17] = u_sequencer.frontier_length == 8'd1 && u_sequencer.fetch_slot == 8'd0;
      ring_claims[18] = !root_idle || (u_sequencer.node_write_count == 5'd0 && u_sequencer.leaf_write_count == 4'd0
                                       && !node_we && !leaf_we);
      ring_claims[19] = !u_sequencer.root_pending
                     || (u_sequencer.node_write_count == 5'd0 && u_sequencer.leaf_write_count == 4'd0 && !node_we && !leaf_we
                         && !(request_node_ce && request_node_we) && !(request_leaf_ce && request_leaf_we));
    end
    if (u_sequencer.build_state == 2'd2) begin
      ring_claims[20] = {1'b0, u_sequencer.frontier_length} <= level_size;
      ring_claims[21] = first_id <= 9'(2 * level_size - 1);
      ring_claims[22] = previous_first < first_id && first_id <= u_sequencer.next_id;
      ring_claims[23] = u_sequencer.next_id - first_id <= {1'b0, u_sequencer.next_slot};
      ring_claims[24] = {1'b0, u_sequencer.next_slot} <= 9'(2 * done) && done <= u_sequencer.next_slot;
      ring_claims[25] = u_sequencer.fetch_slot <= u_sequencer.frontier_length;
      ring_claims[26] = mark >= previous_first && mark <= first_id;
      ring_claims[27] = 9'(u_sequencer.fetch_slot) == 9'(done) + 9'(u_sequencer.open_count) + 9'(u_sequencer.job_count)
                      + 9'(stages_busy);
      ring_claims[28] = !level_end || (!node_we && !leaf_we && u_sequencer.leaf_write_count == 4'd0);
      ring_claims[29] = !u_sequencer.result_pop || done < u_sequencer.frontier_length;
      ring_claims[30] = !u_sequencer.any_inner || first_id < u_sequencer.next_id;
      ring_claims[31] = !u_sequencer.result_pop || (u_sequencer.next_id <= 9'd253 && u_sequencer.next_slot <= 8'd126);
    end
  end

  // Check one entry of the node write ring. Entries are independent, so
  // the free index covers them all.
  function automatic logic node_entry_fits(input logic [3:0] index);
    if (index >= 4'd12 || !node_entry_live(index)) begin
      return 1'b1;
    end
    if (u_sequencer.build_state == 2'd1) begin
      return u_sequencer.node_writes[index].address == 8'd0;
    end
    if (u_sequencer.build_state == 2'd2) begin
      return node_write_fits(u_sequencer.node_writes[index].address, u_sequencer.node_writes[index].entry[57],
                             u_sequencer.node_writes[index].entry[61:59]);
    end
    return 1'b1;
  endfunction

  logic       node_ring_claim;
  logic       node_ring_all;

  assign node_ring_claim = node_entry_fits(ring_entry);

  always_comb begin
    node_ring_all = 1'b1;
    for (int entry = 0; entry < 12; entry++) begin
      node_ring_all = node_ring_all && node_entry_fits(4'(entry));
    end
  end

  // Check the leaf write ring and the writes past the rings
  localparam int WRITE_CLAIMS = 16;
  logic [WRITE_CLAIMS-1:0] write_claims;

  always_comb begin
    write_claims = '1;
    for (int entry = 0; entry < 8; entry++) begin
      if (leaf_entry_live(3'(entry))) begin
        if (u_sequencer.build_state == 2'd1) begin
          write_claims[entry] = u_sequencer.leaf_writes[entry].address == 8'd0;
        end else if (u_sequencer.build_state == 2'd2) begin
          write_claims[entry] = leaf_write_fits(u_sequencer.leaf_writes[entry].address);
        end
      end
    end
    if (u_sequencer.build_state == 2'd1) begin
      write_claims[8] = !node_we || node_addr == 8'd0;
      write_claims[9] = !(request_node_ce && request_node_we) || request_node_addr == 8'd0;
      write_claims[10] = !leaf_we || leaf_addr == 8'd0;
      write_claims[11] = !(request_leaf_ce && request_leaf_we) || request_leaf_addr == 8'd0;
    end
    if (u_sequencer.build_state == 2'd2) begin
      write_claims[12] = !node_we || node_write_fits(node_addr, node_wdata[57], node_wdata[61:59]);
      write_claims[13] = !(request_node_ce && request_node_we)
                       || node_write_fits(request_node_addr, request_node_leaf, request_node_depth);
      write_claims[14] = !leaf_we || leaf_write_fits(leaf_addr);
      write_claims[15] = !(request_leaf_ce && request_leaf_we) || leaf_write_fits(request_leaf_addr);
    end
  end

  // Check the level order of one pair of slots
  logic order_claim;

  assign order_claim = u_sequencer.build_state != 2'd2
                    || (this_order_ok(8'(slot_low), 8'(slot_high))
                        && next_order_ok(8'(slot_low), 8'(slot_high), low_next, high_next));

  // Check the root entries and the id at one slot of the next frontier
  logic [1:0] next_claims;

  always_comb begin
    next_claims = '1;
    if (u_sequencer.build_state == 2'd1 && !u_sequencer.root_pending) begin
      next_claims[0] = leaf_pending_carries(8'd0, 8'd0) && (table_id[0] == 8'd0 || leaf_pending(8'd0))
                    && node_pending_fits(8'd0, 3'd0)
                    && (table_leaf[0] || table_depth[0] == 3'd0 || node_pending(8'd0));
    end
    if (u_sequencer.build_state == 2'd2) begin
      next_claims[1] = next_id_ok(8'(slot_low), low_next);
    end
  end

  // Check the writes to a copied leaf at the same slot
  logic copy_ring_claim;
  logic copy_ring_all;
  logic copy_ports_claim;

  assign copy_ring_claim = u_sequencer.build_state != 2'd2 || copy_entry_ok(8'(slot_low), low_next, ring_entry);
  assign copy_ports_claim = u_sequencer.build_state != 2'd2 || copy_ports_ok(8'(slot_low), low_next);

  always_comb begin
    copy_ring_all = 1'b1;
    for (int entry = 0; entry < 12; entry++) begin
      copy_ring_all = copy_ring_all && (u_sequencer.build_state != 2'd2 || copy_entry_ok(8'(slot_low), low_next, 4'(entry)));
    end
  end

  // Check the node entry at the same slot
  logic next_node_claim;

  assign next_node_claim = u_sequencer.build_state != 2'd2 || next_node_ok(8'(slot_low), low_next, low_write);

  // Check one slot of this level's frontier
  logic this_claim;

  assign this_claim = u_sequencer.build_state != 2'd2 || this_slot_ok(8'(slot_low));

  // Check the id of each entry in flight against its frontier slot, stage
  // by stage
  localparam int ID_CLAIMS = 28;
  logic [ID_CLAIMS-1:0] id_claims;
  logic [ID_CLAIMS-1:0] id_claims_held;

  always_comb begin
    logic [2:0] open_position;
    logic [2:0] job_position;
    id_claims = '1;
    if (u_sequencer.build_state == 2'd2) begin
      if (u_sequencer.fetch_stage[0]) begin
        id_claims[0] = leaf_ce && !leaf_we && leaf_addr == {u_sequencer.half, stage_slot[0][6:0]};
      end
      if (u_sequencer.fetch_stage[1]) begin
        id_claims[1] = request_leaf_ce && !request_leaf_we && request_leaf_addr == {u_sequencer.half, stage_slot[1][6:0]};
      end
      if (u_sequencer.fetch_stage[2]) begin
        id_claims[2] = read_id == slot_id(stage_slot[2]);
      end
      for (int stage = 3; stage < 9; stage++) begin
        if (u_sequencer.fetch_stage[stage]) begin
          id_claims[stage] = u_sequencer.fetch_entry[stage][31:24] == slot_id(stage_slot[stage]);
        end
      end
      if (u_sequencer.fetch_stage[3]) begin
        id_claims[9] = node_ce && !node_we && node_addr == slot_id(stage_slot[3]);
      end
      if (u_sequencer.fetch_stage[4]) begin
        id_claims[10] = request_node_ce && !request_node_we && request_node_addr == slot_id(stage_slot[4]);
      end
      for (int entry = 0; entry < 8; entry++) begin
        open_position = 3'(3'(entry) - u_sequencer.open_head);
        job_position = 3'(3'(entry) - u_sequencer.job_first);
        if (4'(open_position) < u_sequencer.open_count) begin
          id_claims[11 + entry] = u_sequencer.open_queue[entry].id == slot_id(done + 8'(open_position));
        end
        if (job_position < u_sequencer.job_count) begin
          id_claims[19 + entry] = u_sequencer.job_queue[entry].id
                               == slot_id(done + 8'(u_sequencer.open_count) + 8'(job_position));
        end
      end
      if (u_sequencer.result_pop) begin
        id_claims[27] = u_sequencer.result_node.id == slot_id(done);
      end
    end
  end

  always_ff @(posedge clk) begin
    id_claims_held <= id_claims;
  end

  // Check that a split in a queue entry is a level node. The entries are
  // checked one by one, each at a free index.
  function automatic logic job_split_ok(input logic [2:0] index);
    return !(3'(index - u_sequencer.job_first) < u_sequencer.job_count && u_sequencer.job_queue[index].split)
        || current_node(u_sequencer.job_queue[index].id);
  endfunction

  function automatic logic open_split_ok(input logic [2:0] index);
    return !(4'(3'(index - u_sequencer.open_head)) < u_sequencer.open_count && u_sequencer.open_queue[index].split)
        || current_node(u_sequencer.open_queue[index].id);
  endfunction

  // Check what each entry in flight read from the node table, and the
  // results that the writes are formed from
  localparam int FETCH_CLAIMS = 24;
  logic [FETCH_CLAIMS-1:0] fetch_claims;
  logic [FETCH_CLAIMS-1:0] fetch_claims_held;

  always_comb begin
    fetch_claims = '1;
    if (u_sequencer.build_state == 2'd2) begin
      if (u_sequencer.fetch_stage[5]) begin
        fetch_claims[0] = read_fits(slot_id(stage_slot[5]), read_leaf, read_depth);
      end
      if (u_sequencer.fetch_stage[6]) begin
        fetch_claims[1] = read_fits(slot_id(stage_slot[6]), u_sequencer.fetched_node[57], u_sequencer.fetched_node[61:59]);
      end
      for (int stage = 7; stage < 9; stage++) begin
        if (u_sequencer.fetch_stage[stage] && u_sequencer.fetched_split[stage]) begin
          fetch_claims[stage - 5] = current_node(slot_id(stage_slot[stage]));
        end
      end
      for (int entry = 0; entry < 8; entry++) begin
        fetch_claims[4 + entry] = open_split_ok(3'(entry));
        fetch_claims[12 + entry] = job_split_ok(3'(entry));
      end
      if (u_sequencer.result_pop) begin
        fetch_claims[20] = !u_sequencer.result_node.split || current_node(u_sequencer.result_node.id);
        fetch_claims[21] = {1'b0, u_sequencer.result_node.id} < first_id;
        fetch_claims[22] = !current_node(u_sequencer.result_node.id) || {1'b0, u_sequencer.result_node.id} >= mark;
      end
      // The node table lemma itself
      fetch_claims[23] = !u_sequencer.fetch_stage[6] || u_sequencer.fetched_node[57]
                      || u_sequencer.fetched_node[61:59] == u_sequencer.level;
    end
  end

  always_ff @(posedge clk) begin
    fetch_claims_held <= fetch_claims;
  end

  // Take the slot claims at the slots that the fetch and the results use
  logic slot_claims_used;

  assign slot_claims_used = u_sequencer.build_state != 2'd2
                         || (this_slot_ok(done) && this_slot_ok(stage_slot[4]));

  // Take the order of the result slot against the slot under proof
  logic order_claim_used;

  assign order_claim_used = u_sequencer.build_state != 2'd2 || this_order_ok(done, 8'(slot_low));

  // Take the next frontier claim at both slots of the pair
  logic slot_pair_used;
  logic slot_pair_used_held;

  assign slot_pair_used = u_sequencer.build_state != 2'd2
                       || (next_slot_ok(8'(slot_low), low_next, low_write)
                           && next_slot_ok(8'(slot_high), high_next, high_write));

  always_ff @(posedge clk) begin
    slot_pair_used_held <= slot_pair_used;
  end

  // Assert the group under proof and assume the others
  always_comb begin
    if (started) begin
      // Take the earlier groups as they stand
      if (PROVE > RINGS) assume (&ring_claims);
      if (PROVE > NODE_RING) assume (node_ring_all);
      if (PROVE > WRITES) assume (&write_claims);
      case (PROVE)
        RINGS: begin
          for (int claim = 0; claim < RING_CLAIMS; claim++) begin
            assert (ring_claims[claim]);
          end
        end
        NODE_RING: begin
          assert (node_ring_claim);
        end
        WRITES: begin
          for (int claim = 0; claim < WRITE_CLAIMS; claim++) begin
            assert (write_claims[claim]);
          end
        end
        ORDER: begin
          assert (order_claim);
        end
        NEXT_ID: begin
          assert (next_claims[0]);
          assert (next_claims[1]);
        end
        COPY_RING: begin
          assume (&next_claims);
          assert (copy_ring_claim);
        end
        COPY_PORTS: begin
          assume (&next_claims && copy_ring_all);
          assert (copy_ports_claim);
        end
        NEXT_NODE: begin
          assume (&next_claims && copy_ring_all && copy_ports_claim);
          assert (next_node_claim);
        end
        THIS_SLOT: begin
          assume (&next_claims && copy_ring_all && copy_ports_claim && next_node_claim && order_claim_used);
          assert (this_claim);
        end
        FETCH_STAGES: begin
          for (int claim = 0; claim < 11; claim++) begin
            assert (id_claims[claim]);
          end
        end
        FETCH_QUEUES: begin
          assume (&id_claims[10:0]);
          for (int claim = 11; claim < ID_CLAIMS; claim++) begin
            assert (id_claims[claim]);
          end
        end
        NODE_READ: begin
          assume (&id_claims && slot_claims_used);
          assert (fetch_claims[0]);
          assert (fetch_claims[1]);
          assert (fetch_claims[23]);
        end
        SPLIT_STAGES: begin
          assume (&id_claims && &fetch_claims[1:0]);
          assert (fetch_claims[2]);
          assert (fetch_claims[3]);
        end
        SPLIT_JOBS: begin
          assume (&id_claims && &fetch_claims[3:0]);
          assert (u_sequencer.build_state != 2'd2 || job_split_ok(ring_entry[2:0]));
        end
        SPLIT_OPENS: begin
          assume (&id_claims && &fetch_claims[3:0] && &fetch_claims[19:12]);
          assert (u_sequencer.build_state != 2'd2 || open_split_ok(ring_entry[2:0]));
        end
        SPLIT_RESULT: begin
          assume (&id_claims && &fetch_claims[19:0]);
          assert (fetch_claims[20]);
        end
        RESULTS: begin
          assume (&id_claims && slot_claims_used);
          assert (fetch_claims[21]);
          assert (fetch_claims[22]);
        end
        // Check the lemma alone for the control, or reach a split node of
        // the second level with every claim taken as given, which shows
        // that the claims leave real builds
        default: begin
`ifdef COVER
          assume (&ring_claims && node_ring_all && &write_claims && order_claim && &next_claims && copy_ring_all
                  && copy_ports_claim && next_node_claim && this_claim && &id_claims && &fetch_claims
                  && slot_claims_used && order_claim_used && slot_pair_used);
          cover (u_sequencer.fetch_stage[6] && u_sequencer.level == 3'd1 && !u_sequencer.fetched_node[57]);
`else
          assert (fetch_claims[23]);
`endif
        end
      endcase
    end
    // Take the later groups one cycle late
    if (lemma_armed) begin
      if (PROVE > 0 && PROVE < FETCH_STAGES) assume (&id_claims_held);
      if (PROVE > 0 && PROVE < NODE_READ) assume (&fetch_claims_held);
      if (PROVE == NODE_READ) assume (&fetch_claims_held[22:2]);
      if (PROVE == SPLIT_STAGES) assume (&fetch_claims_held[22:4]);
      if (PROVE == SPLIT_JOBS) assume (&fetch_claims_held[11:4] && &fetch_claims_held[22:20]);
      if (PROVE == SPLIT_OPENS) assume (&fetch_claims_held[22:20]);
      if (PROVE == SPLIT_RESULT) assume (&fetch_claims_held[22:21]);
      if (PROVE == ORDER) assume (slot_pair_used_held);
    end
  end

endmodule
