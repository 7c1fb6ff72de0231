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

  assign part_ready = 1'b0;
  assign level_done = 1'b0;
  assign sample_valid = 1'b0;
  assign sample_last = 1'b0;
  assign sample_mask = '0;
  assign sample_value = '0;
  assign result_valid = 1'b0;
  assign result_left_count = '0;
  assign result_left_bounds = '0;
  assign result_right_bounds = '0;
  assign a_ce = 1'b0;
  assign a_we = 1'b0;
  assign a_row = '0;
  assign a_wdata = '0;
  assign b_ce = 1'b0;
  assign b_we = 1'b0;
  assign b_row = '0;
  assign b_wdata = '0;

endmodule
