// Sample histogram

module kdb_sampler #(
  parameter int BINS = 32
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // samples from the partition read stage
  input  logic                sample_valid,
  input  logic                sample_last,
  input  logic [3:0]          sample_mask,
  input  logic [63:0]         sample_value,

  // node bin parameters from the sequencer
  input  logic [15:0]         bin_min,
  input  logic [4:0]          bin_shift,

  // lane histograms to the pivot
  output logic                histogram_valid,
  output logic [BINS*32-1:0]  histogram
);

  assign histogram_valid = 1'b0;
  assign histogram = '0;

endmodule
