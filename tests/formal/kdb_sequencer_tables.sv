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
      if (request_node_we) begin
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

  // Apply the writes still on their way to each table, oldest first
  logic       final_leaf [256];
  logic [2:0] final_depth [256];
  logic [7:0] final_id [256];

  function automatic logic [3:0] final_node(input logic [7:0] address, input logic leaf, input logic [2:0] depth);
    logic [3:0] value;
    logic [3:0] index;
    value = {leaf, depth};
    if (request_node_ce && request_node_we && request_node_addr == address) begin
      value = {request_node_leaf, request_node_depth};
    end
    if (node_we && node_addr == address) begin
      value = {node_wdata[57], node_wdata[61:59]};
    end
    for (int position = 0; position < 12; position++) begin
      index = 4'((32'(u_sequencer.node_head) + position) % 12);
      if (5'(position) < u_sequencer.node_write_count && u_sequencer.node_writes[index].address == address) begin
        value = {u_sequencer.node_writes[index].entry[57], u_sequencer.node_writes[index].entry[61:59]};
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] final_leaf_id(input logic [7:0] address, input logic [7:0] id);
    logic [7:0] value;
    logic [2:0] index;
    value = id;
    if (request_leaf_ce && request_leaf_we && request_leaf_addr == address) begin
      value = request_leaf_id;
    end
    if (leaf_we && leaf_addr == address) begin
      value = leaf_wdata[31:24];
    end
    for (int position = 0; position < 8; position++) begin
      index = 3'(u_sequencer.leaf_head + 3'(position));
      if (4'(position) < u_sequencer.leaf_write_count && u_sequencer.leaf_writes[index].address == address) begin
        value = u_sequencer.leaf_writes[index].entry[31:24];
      end
    end
    return value;
  endfunction

  for (genvar address = 0; address < 256; address++) begin : g_final
    assign {final_leaf[address], final_depth[address]} = final_node(8'(address), table_leaf[address], table_depth[address]);
    assign final_id[address] = final_leaf_id(8'(address), table_id[address]);
  end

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

  logic       in_level;
  logic [3:0] stages_busy;
  logic [8:0] level_size;

  assign in_level = started && u_sequencer.build_state == 2'd2;
  assign level_size = 9'd1 << u_sequencer.level;

  always_comb begin
    stages_busy = '0;
    for (int stage = 0; stage < 9; stage++) begin
      stages_busy = stages_busy + 4'(u_sequencer.fetch_stage[stage]);
    end
  end

  // Check the write rings
  always_comb begin
    if (started) begin
      assert (u_sequencer.node_head < 4'd12);
      assert (u_sequencer.node_write_count <= 5'd12);
      assert (u_sequencer.node_tail == 12'(12'd1 << ((32'(u_sequencer.node_head) + 32'(u_sequencer.node_write_count)) % 12)));
      assert (u_sequencer.leaf_write_count <= 4'd8);
      assert (u_sequencer.leaf_tail == 3'(u_sequencer.leaf_head + u_sequencer.leaf_write_count[2:0]));
      assert (!node_we || node_ce);
      assert (!leaf_we || leaf_ce);
    end
  end

  // Check that no table is written outside a build
  always_comb begin
    if (started && (u_sequencer.build_state == 2'd0 || u_sequencer.build_state == 2'd3)) begin
      assert (u_sequencer.node_write_count == 5'd0 && u_sequencer.leaf_write_count == 4'd0);
      assert (!node_we && !leaf_we && !(request_node_ce && request_node_we) && !(request_leaf_ce && request_leaf_we));
    end
  end

  // Check the root writes
  logic [11:0] root_node_ok;
  logic [7:0]  root_leaf_ok;

  for (genvar position = 0; position < 12; position++) begin : g_root_node
    logic [3:0] index;
    assign index = 4'((32'(u_sequencer.node_head) + position) % 12);
    assign root_node_ok[position] = 5'(position) >= u_sequencer.node_write_count
                                 || u_sequencer.node_writes[index].address == 8'd0;
  end

  for (genvar position = 0; position < 8; position++) begin : g_root_leaf
    logic [2:0] index;
    assign index = 3'(u_sequencer.leaf_head + 3'(position));
    assign root_leaf_ok[position] = 4'(position) >= u_sequencer.leaf_write_count
                                 || u_sequencer.leaf_writes[index].address == 8'd0;
  end

  always_comb begin
    if (started && u_sequencer.build_state == 2'd1) begin
      assert (first_id == 9'd1 && previous_first == 9'd0 && mark == 9'd0 && done == 8'd0);
      assert (u_sequencer.next_id == 9'd1 && u_sequencer.next_slot == 8'd0 && !u_sequencer.half);
      assert (u_sequencer.frontier_length == 8'd1 && u_sequencer.fetch_slot == 8'd0);
      if (!u_sequencer.root_pending) begin
        assert (final_id[0] == 8'd0 && (final_leaf[0] || final_depth[0] == 3'd0));
      end
      assert (&root_node_ok && &root_leaf_ok);
      assert (!node_we || node_addr == 8'd0);
      assert (!(request_node_ce && request_node_we) || request_node_addr == 8'd0);
      assert (!leaf_we || leaf_addr == 8'd0);
      assert (!(request_leaf_ce && request_leaf_we) || request_leaf_addr == 8'd0);
      if (u_sequencer.tables_were_idle && !u_sequencer.root_pending && !u_sequencer.root_settle) begin
        assert (u_sequencer.node_write_count == 5'd0 && u_sequencer.leaf_write_count == 4'd0 && !node_we && !leaf_we);
      end
    end
  end

  // Check the sizes of the level
  always_comb begin
    if (in_level) begin
      assert ({1'b0, u_sequencer.frontier_length} <= level_size);
      assert (first_id <= 9'(2 * level_size - 1));
      assert (previous_first < first_id && first_id <= u_sequencer.next_id);
      assert (u_sequencer.next_id - first_id <= {1'b0, u_sequencer.next_slot});
      assert ({1'b0, u_sequencer.next_slot} <= 9'(2 * done) && done <= u_sequencer.next_slot);
      assert (u_sequencer.fetch_slot <= u_sequencer.frontier_length);
      assert (mark >= previous_first && mark <= first_id);
      assert (9'(u_sequencer.fetch_slot) == 9'(done) + 9'(u_sequencer.open_count) + 9'(u_sequencer.job_count)
              + 9'(stages_busy));
      if (level_end) begin
        assert (!node_we && !leaf_we && u_sequencer.leaf_write_count == 4'd0);
      end
    end
  end

  // Check the writes on their way
  logic [11:0] node_ring_ok;
  logic [7:0]  leaf_ring_ok;

  for (genvar position = 0; position < 12; position++) begin : g_node_ring
    logic [3:0] index;
    assign index = 4'((32'(u_sequencer.node_head) + position) % 12);
    assign node_ring_ok[position] = 5'(position) >= u_sequencer.node_write_count
                                 || node_write_fits(u_sequencer.node_writes[index].address,
                                                    u_sequencer.node_writes[index].entry[57],
                                                    u_sequencer.node_writes[index].entry[61:59]);
  end

  for (genvar position = 0; position < 8; position++) begin : g_leaf_ring
    logic [2:0] index;
    assign index = 3'(u_sequencer.leaf_head + 3'(position));
    assign leaf_ring_ok[position] = 4'(position) >= u_sequencer.leaf_write_count
                                 || leaf_write_fits(u_sequencer.leaf_writes[index].address);
  end

  always_comb begin
    if (in_level) begin
      assert (&node_ring_ok);
      assert (&leaf_ring_ok);
      assert (!node_we || node_write_fits(node_addr, node_wdata[57], node_wdata[61:59]));
      assert (!(request_node_ce && request_node_we) || node_write_fits(request_node_addr, request_node_leaf, request_node_depth));
      assert (!leaf_we || leaf_write_fits(leaf_addr));
      assert (!(request_leaf_ce && request_leaf_we) || leaf_write_fits(request_leaf_addr));
    end
  end

  // Check both frontiers. Level nodes come in rising id order, so each
  // slot is compared with the highest level node before it.
  logic [127:0] this_ok;
  logic [127:0] next_ok;
  logic [8:0]   this_highest [129];
  logic [8:0]   next_highest [129];

  assign this_highest[0] = 9'd0;
  assign next_highest[0] = 9'd0;

  for (genvar slot = 0; slot < 128; slot++) begin : g_frontier
    logic [7:0] this_id;
    logic [7:0] following_id;
    logic       this_current;
    logic       this_fits;
    logic       next_fits;

    assign this_id = table_id[{u_sequencer.half, 7'(slot)}];
    assign this_current = current_node(this_id);
    assign this_fits = {1'b0, this_id} < first_id
                    && (this_current ? (table_leaf[this_id] || table_depth[this_id] == u_sequencer.level)
                                       && (8'(slot) < done || {1'b0, this_id} >= mark)
                                       && {1'b0, this_id} >= this_highest[slot]
                                     : table_leaf[this_id] && final_leaf[this_id]);
    assign this_ok[slot] = 8'(slot) >= u_sequencer.frontier_length || this_fits;
    assign this_highest[slot + 1] = (8'(slot) < u_sequencer.frontier_length && this_current)
                                  ? {1'b0, this_id} + 9'd1 : this_highest[slot];

    assign following_id = final_id[{!u_sequencer.half, 7'(slot)}];
    assign next_fits = {1'b0, following_id} < u_sequencer.next_id
                    && ({1'b0, following_id} >= first_id
                        ? (final_leaf[following_id] || final_depth[following_id] == 3'(u_sequencer.level + 3'd1))
                          && {1'b0, following_id} >= next_highest[slot]
                        : final_leaf[following_id] && (!current_node(following_id) || {1'b0, following_id} < mark));
    assign next_ok[slot] = 8'(slot) >= u_sequencer.next_slot || next_fits;
    assign next_highest[slot + 1] = (8'(slot) < u_sequencer.next_slot && {1'b0, following_id} >= first_id)
                                  ? {1'b0, following_id} + 9'd1 : next_highest[slot];
  end

  always_comb begin
    if (in_level) begin
      assert (&this_ok);
      assert (&next_ok);
    end
  end

  // Check the entries in flight, each on its frontier slot
  logic [7:0] open_ok;
  logic [7:0] job_ok;

  for (genvar entry = 0; entry < 8; entry++) begin : g_queues
    logic [2:0] open_position;
    logic [2:0] job_position;
    assign open_position = 3'(3'(entry) - u_sequencer.open_head);
    assign job_position = 3'(3'(entry) - u_sequencer.job_first);
    assign open_ok[entry] = 4'(open_position) >= u_sequencer.open_count
                         || (u_sequencer.open_queue[entry].id == slot_id(done + 8'(open_position))
                             && (!u_sequencer.open_queue[entry].split || current_node(u_sequencer.open_queue[entry].id)));
    assign job_ok[entry] = job_position >= u_sequencer.job_count
                        || (u_sequencer.job_queue[entry].id == slot_id(done + 8'(u_sequencer.open_count) + 8'(job_position))
                            && (!u_sequencer.job_queue[entry].split || current_node(u_sequencer.job_queue[entry].id)));
  end

  always_comb begin
    if (in_level) begin
      assert (&open_ok);
      assert (&job_ok);
      if (u_sequencer.result_pop) begin
        assert (done < u_sequencer.frontier_length);
        assert (u_sequencer.result_node.id == slot_id(done));
        assert (!u_sequencer.result_node.split || current_node(u_sequencer.result_node.id));
      end
    end
  end

  // Check the frontier fetch, stage by stage
  always_comb begin
    if (in_level) begin
      if (u_sequencer.fetch_stage[0]) begin
        assert (leaf_ce && !leaf_we && leaf_addr == {u_sequencer.half, stage_slot[0][6:0]});
      end
      if (u_sequencer.fetch_stage[1]) begin
        assert (request_leaf_ce && !request_leaf_we && request_leaf_addr == {u_sequencer.half, stage_slot[1][6:0]});
      end
      if (u_sequencer.fetch_stage[2]) begin
        assert (read_id == slot_id(stage_slot[2]));
      end
      for (int stage = 3; stage < 9; stage++) begin
        if (u_sequencer.fetch_stage[stage]) begin
          assert (u_sequencer.fetch_entry[stage][31:24] == slot_id(stage_slot[stage]));
        end
      end
      if (u_sequencer.fetch_stage[3]) begin
        assert (node_ce && !node_we && node_addr == slot_id(stage_slot[3]));
      end
      if (u_sequencer.fetch_stage[4]) begin
        assert (request_node_ce && !request_node_we && request_node_addr == slot_id(stage_slot[4]));
      end
      if (u_sequencer.fetch_stage[5]) begin
        assert (read_fits(slot_id(stage_slot[5]), read_leaf, read_depth));
      end
      if (u_sequencer.fetch_stage[6]) begin
        assert (read_fits(slot_id(stage_slot[6]), u_sequencer.fetched_node[57], u_sequencer.fetched_node[61:59]));
      end
      for (int stage = 7; stage < 9; stage++) begin
        if (u_sequencer.fetch_stage[stage] && u_sequencer.fetched_split[stage]) begin
          assert (current_node(slot_id(stage_slot[stage])));
        end
      end
    end
  end

endmodule
