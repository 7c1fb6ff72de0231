// Pivot selection

module kdb_pivot #(
  parameter int BINS = 32
) (
  input  logic                clk,
  input  logic                rst,

  // lane histograms from the sampler
  input  logic                histogram_valid,
  input  logic [BINS*32-1:0]  histogram,

  // node bin parameters from the sequencer
  input  logic [15:0]         bin_min,
  input  logic [15:0]         bin_max,
  input  logic [4:0]          bin_shift,

  // pivot to the partition and the sequencer
  output logic                pivot_valid,
  output logic [15:0]         pivot_value
);

  assign pivot_valid = 1'b0;
  assign pivot_value = '0;

endmodule
