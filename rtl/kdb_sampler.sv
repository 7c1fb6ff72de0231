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

  localparam int LANES = 4;

  logic [3:0]  bin_valid;
  logic [5:0]  bin_index [LANES];
  logic        bin_last;
  logic [15:0] offset [LANES];
  logic [15:0] scaled [LANES];
  logic        histogram_enable;
  logic        histogram_clk;
  logic [7:0]  counter [LANES][BINS];

  // Bin each sample
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      offset[lane] = sample_value[16*lane +: 16] - bin_min;
      scaled[lane] = offset[lane] >> bin_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= '0;
      bin_last <= 1'b0;
      histogram_valid <= 1'b0;
    end else begin
      bin_valid <= sample_valid ? sample_mask : 4'b0000;
      bin_last <= sample_valid & sample_last;
      histogram_valid <= bin_last;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      bin_index[lane] <= scaled[lane][5:0];
    end
  end

  // Gate the counters outside sampling
  assign histogram_enable = rst | histogram_valid | (|bin_valid);

  kdb_clock_gate u_histogram_gate (
    .clk        (clk),
    .enable     (histogram_enable),
    .test_enable(scan_en),
    .gated_clk  (histogram_clk)
  );

  // Count samples, and clear once the pivot has taken the histogram
  always_ff @(posedge histogram_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (rst || histogram_valid) begin
          counter[lane][bin] <= '0;
        end else if (bin_valid[lane] && bin_index[lane] == 6'(bin)) begin
          counter[lane][bin] <= counter[lane][bin] + 8'd1;
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        histogram[(lane*BINS + bin)*8 +: 8] = counter[lane][bin];
      end
    end
  end

  // Check bins and the clear
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (bin_valid[lane]) begin
          assert (bin_index[lane] < 6'(BINS))
            else $error("sample bin %0d out of range", bin_index[lane]);
        end
      end
      assert (!(histogram_valid && (|bin_valid)))
        else $error("sample arrived while the histogram was taken");
    end
  end

endmodule
