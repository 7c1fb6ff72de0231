// Sequencer and partition pair

module kdb_build_core (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic          build_start,
  input  logic [11:0]   tile_points,
  input  logic [95:0]   tile_bounds,
  input  logic [63:0]   node_rdata,
  input  logic [127:0]  bounds_rdata,
  input  logic [31:0]   leaf_rdata,
  input  logic          pivot_valid,
  input  logic [15:0]   pivot_value,
  input  logic [511:0]  a_rdata,
  input  logic [511:0]  b_rdata,
  output logic          build_done,
  output logic [2:0]    tree_depth,
  output logic          node_ce,
  output logic          node_we
);

  logic          final_side;
  logic          list_half;
  logic [8:0]    node_count;
  logic [7:0]    leaf_count;
  logic [7:0]    node_addr;
  logic [63:0]   node_wdata;
  logic          bounds_ce;
  logic          bounds_we;
  logic [7:0]    bounds_addr;
  logic [127:0]  bounds_wdata;
  logic          leaf_ce;
  logic          leaf_we;
  logic [7:0]    leaf_addr;
  logic [31:0]   leaf_wdata;
  logic          level_source;
  logic          part_valid;
  logic          part_ready;
  logic [10:0]   part_start;
  logic [11:0]   part_count;
  logic          part_reversed;
  logic          part_split;
  logic [1:0]    part_axis;
  logic          part_last;
  logic          level_done;
  logic [15:0]   bin_min;
  logic [15:0]   bin_max;
  logic [4:0]    bin_shift;
  logic          result_valid;
  logic [11:0]   result_left_count;
  logic [95:0]   result_left_bounds;
  logic [95:0]   result_right_bounds;
  logic          sample_valid;
  logic          sample_last;
  logic [3:0]    sample_mask;
  logic [63:0]   sample_value;
  logic          a_ce;
  logic          a_we;
  logic [7:0]    a_row;
  logic [511:0]  a_wdata;
  logic          b_ce;
  logic          b_we;
  logic [7:0]    b_row;
  logic [511:0]  b_wdata;

  kdb_sequencer u_sequencer (.*);
  kdb_partition u_partition (.*);

  // Count the open nodes that the partition holds
  function automatic logic [3:0] last_row(input logic valid, input logic last, input logic sample);
    return 4'(valid && last && !sample);
  endfunction

  logic [3:0] nodes_held;
  logic [3:0] level_ends_held;
  logic       reading;

  assign reading = u_partition.read_mode != 3'd0;

  always_comb begin
    nodes_held = 4'(part_valid) + 4'(reading)
               + last_row(u_partition.tag_request.valid, u_partition.tag_request.last, u_partition.tag_request.sample)
               + last_row(u_partition.tag_access.valid, u_partition.tag_access.last, u_partition.tag_access.sample)
               + last_row(u_partition.tag_arrive.valid, u_partition.tag_arrive.last, u_partition.tag_arrive.sample)
               + last_row(u_partition.tag_capture.valid, u_partition.tag_capture.last, u_partition.tag_capture.sample)
               + last_row(u_partition.tag_select.valid, u_partition.tag_select.last, u_partition.tag_select.sample)
               + last_row(u_partition.tag_compare.valid, u_partition.tag_compare.last, 1'b0)
               + last_row(u_partition.bounds_tag[0].valid, u_partition.bounds_tag[0].last, 1'b0)
               + last_row(u_partition.bounds_tag[1].valid, u_partition.bounds_tag[1].last, 1'b0)
               + 4'(result_valid) + 4'(u_sequencer.result_pop);
  end

  // Count the level ends on their way from the fetch to the sequencer
  always_comb begin
    level_ends_held = 4'(part_valid && part_last) + 4'(reading && u_partition.node_level_last)
                    + 4'(u_partition.level_end) + 4'(u_partition.level_closing) + 4'(level_done);
    for (int stage = 0; stage < 9; stage++) begin
      level_ends_held = level_ends_held + 4'(u_sequencer.fetch_stage[stage] && u_sequencer.fetch_last[stage]);
    end
    for (int entry = 0; entry < 8; entry++) begin
      if (4'(3'(3'(entry) - u_sequencer.job_first)) < 4'(u_sequencer.job_count)) begin
        level_ends_held = level_ends_held + 4'(u_sequencer.job_queue[entry].last);
      end
    end
    level_ends_held = level_ends_held
      + 4'(u_partition.tag_request.valid && u_partition.tag_request.last && u_partition.tag_request.level_last && !u_partition.tag_request.sample)
      + 4'(u_partition.tag_access.valid && u_partition.tag_access.last && u_partition.tag_access.level_last && !u_partition.tag_access.sample)
      + 4'(u_partition.tag_arrive.valid && u_partition.tag_arrive.last && u_partition.tag_arrive.level_last && !u_partition.tag_arrive.sample)
      + 4'(u_partition.tag_capture.valid && u_partition.tag_capture.last && u_partition.tag_capture.level_last && !u_partition.tag_capture.sample)
      + 4'(u_partition.tag_select.valid && u_partition.tag_select.last && u_partition.tag_select.level_last && !u_partition.tag_select.sample)
      + 4'(u_partition.tag_compare.valid && u_partition.tag_compare.last && u_partition.tag_compare.level_last);
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Check the partition against the sequencer's count of open nodes
  always_comb begin
    if (started) begin
      assert (u_partition.read_mode <= 3'd3);
      assert (!(u_partition.tag_request.last && u_partition.tag_request.sample));
      assert (!(u_partition.tag_access.last && u_partition.tag_access.sample));
      assert (!(u_partition.tag_arrive.last && u_partition.tag_arrive.sample));
      assert (!(u_partition.tag_capture.last && u_partition.tag_capture.sample));
      assert (!(u_partition.tag_select.last && u_partition.tag_select.sample));
      assert (u_sequencer.open_count == nodes_held);
      if (u_sequencer.build_state == 2'd2) begin
        assert (level_ends_held + 4'(u_sequencer.rows_done) <= 4'd1);
        assert (!u_sequencer.fetch_more || (level_ends_held == 4'd0 && !u_sequencer.rows_done));
      end else begin
        assert (level_ends_held == 4'd0);
      end
    end
  end

`ifdef CONTROL_CORE
  // Claim wrongly that no split node reaches the partition
  always_comb begin
    if (started) begin
      assert (!(part_valid && part_ready && part_split));
    end
  end
`endif

`ifdef COVER
  // Reach the end of a build through the partition
  always_comb begin
    if (started && !rst) begin
      cover (build_done && tree_depth == 3'd1);
      cover (build_done && tree_depth == 3'd2);
    end
  end
`endif

endmodule
