// Level sequencer

module kdb_sequencer #(
  parameter int BINS = 32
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

  assign build_done = 1'b0;
  assign final_side = 1'b0;
  assign list_half = 1'b0;
  assign node_count = '0;
  assign leaf_count = '0;
  assign tree_depth = '0;
  assign node_ce = 1'b0;
  assign node_we = 1'b0;
  assign node_addr = '0;
  assign node_wdata = '0;
  assign bounds_ce = 1'b0;
  assign bounds_we = 1'b0;
  assign bounds_addr = '0;
  assign bounds_wdata = '0;
  assign leaf_ce = 1'b0;
  assign leaf_we = 1'b0;
  assign leaf_addr = '0;
  assign leaf_wdata = '0;
  assign level_source = 1'b0;
  assign part_valid = 1'b0;
  assign part_start = '0;
  assign part_count = '0;
  assign part_reversed = 1'b0;
  assign part_split = 1'b0;
  assign part_axis = '0;
  assign part_last = 1'b0;
  assign bin_min = '0;
  assign bin_max = '0;
  assign bin_shift = '0;

endmodule
