// Sequencer mutant checks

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
} check_job_t;

typedef struct packed {
  logic [10:0] start;
  logic [11:0] count;
  logic        reversed;
  logic [7:0]  id;
  logic [2:0]  depth;
  logic        split;
  logic [1:0]  axis;
  logic [15:0] pivot;
} check_open_t;

module kdb_sequencer_mutants (
  input logic        clk,
  input logic        rst,
  input logic        build_start,
  input logic        build_done,
  input logic        node_we,
  input logic [2:0]  tree_depth,
  input logic [1:0]  build_state,
  input logic [2:0]  level,
  input logic [2:0]  deepest,
  input logic [2:0]  child_depth,
  input logic        any_inner,
  input logic        level_idle,
  input logic        level_done,
  input logic        rows_done,
  input logic        fetch_more,
  input logic        root_pending,
  input logic        root_settle,
  input logic        result_valid,
  input logic        result_pop,
  input logic        result_split,
  input logic [3:0]  open_count,
  input logic [2:0]  open_head,
  input logic [2:0]  open_head_next,
  input logic [2:0]  open_tail,
  input logic [2:0]  job_count,
  input logic [2:0]  job_first,
  input logic [2:0]  job_tail,
  input logic [2:0]  fetch_load,
  input logic [8:0]  fetch_stage,
  input logic        part_valid,
  input logic [4:0]  node_write_count,
  input logic [63:0] fetched_node,
  input logic [2:0]  fetched_depth [7:8],
  input logic        fetched_split [7:8],
  input check_job_t  job_queue [8],
  input check_open_t open_queue [8],
  input check_open_t result_node
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ROOT = 2'd1;
  localparam logic [1:0] LEVEL = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // Constrain the partition to answer only nodes in flight, and to end
  // only a level that was started. With the real partition these are checked.
`ifdef WITH_PARTITION
  always_comb begin
    if (started) begin
      assert (!result_valid || open_count > 4'(result_pop));
      assert (!level_done || build_state == LEVEL);
    end
  end
`elsif FREE_RESULTS
`else
  always_comb begin
    assume (!result_valid || open_count > 4'(result_pop));
    assume (!level_done || build_state == LEVEL);
  end
`endif

  // Count the entries in flight
  function automatic logic held(input logic [2:0] index, input logic [2:0] first, input logic [3:0] count);
    return 4'(3'(index - first)) < count;
  endfunction

  logic [3:0] stages_busy;

  always_comb begin
    stages_busy = '0;
    for (int stage = 0; stage < 9; stage++) begin
      stages_busy = stages_busy + 4'(fetch_stage[stage]);
    end
  end

  // Check the queues and the level boundary
`ifndef CONTROL
  always_comb begin
    if (started) begin
      assert (open_count <= 4'd8);
      assert (open_tail == 3'(open_head + open_count[2:0]));
      assert (open_head_next == 3'(open_head + 3'd1));
      assert (job_tail == 3'(job_first + job_count));
      assert (5'(fetch_load) == 5'(job_count) + 5'(stages_busy));
      assert (fetch_load <= 3'd6);
      assert (!result_pop || open_count != 4'd0);
      assert (!root_pending || build_state == ROOT);
      assert (!root_settle || build_state == ROOT);
      if (build_state != LEVEL) begin
        assert (open_count == 4'd0 && job_count == 3'd0 && fetch_stage == '0 && !part_valid && !result_pop);
        assert (!rows_done && !level_idle);
      end
      if (build_state == LEVEL && level_idle) begin
        assert (open_count == 4'd0 && job_count == 3'd0 && fetch_stage == '0 && !part_valid && !result_pop
                && node_write_count == 5'd0 && !fetch_more);
      end
      if (build_state == FINISH) begin
        assert (node_write_count == 5'd0);
      end
    end
  end
`endif

  // Check mutant 103 at the sequencer, no node write as the build ends
  always_comb begin
    if (started) begin
      assert (!(build_done && node_we));
    end
  end

`ifdef CHECK_DEPTH
  // Constrain the node table to hold only leaves or nodes of this level
  // at the fetched slots. The table tasks prove this lemma. It is taken
  // here one cycle late, because those tasks take the checks below as
  // given at every cycle.
`ifdef WITH_TABLES
`elsif FREE_NODES
`else
  logic node_lemma_armed = 1'b0;
  logic node_lemma_held;

  always_ff @(posedge clk) begin
    node_lemma_armed <= started;
    node_lemma_held <= !fetch_stage[6] || fetched_node[57] || fetched_node[61:59] == level;
  end

  always_comb begin
    if (node_lemma_armed) assume (node_lemma_held);
  end
`endif

  // Shadow mutant 98, the deepest level updated on every split
  logic [2:0] deepest_mutant;
  logic [2:0] tree_depth_mutant;

  always_ff @(posedge clk) begin
    if (!rst) begin
`ifdef CONTROL_98
      if (1'b0) begin
`else
      if (result_pop && result_split) begin
`endif
        deepest_mutant <= child_depth;
      end
      if (build_state == IDLE && build_start) begin
        deepest_mutant <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_depth_mutant <= '0;
    end else if (build_state == FINISH) begin
      tree_depth_mutant <= deepest_mutant;
    end
  end

  // Check the depths of the nodes in flight
  always_comb begin
    if (started) begin
`ifndef CONTROL
      if (build_state == ROOT) begin
        assert (level == 3'd0 && deepest == 3'd0 && !any_inner);
      end
      if (build_state == LEVEL) begin
        assert (level <= 3'd6);
        assert (deepest == level || deepest == 3'(level + 3'd1));
        assert (!any_inner || (deepest == 3'(level + 3'd1) && level <= 3'd5));
        assert (!fetch_stage[7] || !fetched_split[7] || fetched_depth[7] == level);
        assert (!fetch_stage[8] || !fetched_split[8] || fetched_depth[8] == level);
        for (int entry = 0; entry < 8; entry++) begin
          if (held(3'(entry), job_first, 4'(job_count)) && job_queue[entry].split) begin
            assert (job_queue[entry].depth == level);
          end
          if (held(3'(entry), open_head, open_count) && open_queue[entry].split) begin
            assert (open_queue[entry].depth == level);
          end
        end
        if (result_pop) begin
          assert (child_depth == 3'(result_node.depth + 3'd1));
          assert (!result_node.split || result_node.depth == level);
        end
      end
      if (build_state != IDLE) begin
        assert (deepest == deepest_mutant);
      end
`endif
      assert (tree_depth == tree_depth_mutant);
    end
  end
`endif

endmodule

bind kdb_sequencer kdb_sequencer_mutants u_mutants (.*, .build_state(build_state));
