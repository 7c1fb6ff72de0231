// Sample histogram

module kdb_sampler #(
  parameter int BINS = 16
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

  logic [3:0]  offset_valid;
  logic        offset_last;
  logic [15:0] offset [LANES];
  logic [15:0] scaled [LANES];
  logic [15:0] minimum;
  logic [16:0] shift_select [LANES];
  logic [5:0]  bin_index [LANES];
  logic        histogram_enable;
  logic        clear;
  logic        histogram_clk;
  logic [7:0]  counter [LANES][BINS];
  logic        reset_seen = 1'b0;

  // Keep a local copy of the bin parameters, with the shift decoded once a
  // lane. Both are set when the node starts, several cycles before its
  // first sample.
  always_ff @(posedge clk) begin
    minimum <= bin_min;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int amount = 0; amount < 17; amount++) begin
        shift_select[lane][amount] <= bin_shift == 5'(amount);
      end
    end
  end

  // Subtract the node minimum
  always_ff @(posedge clk) begin
    if (rst) begin
      offset_valid <= '0;
      offset_last <= 1'b0;
      histogram_valid <= 1'b0;
      clear <= 1'b1;
    end else begin
      clear <= histogram_valid;
      offset_valid <= sample_valid ? sample_mask : 4'b0000;
      offset_last <= sample_valid & sample_last;
      histogram_valid <= offset_last;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      for (int lane = 0; lane < LANES; lane++) begin
        offset[lane] <= sample_value[16*lane +: 16] - minimum;
      end
    end
  end

  // Scale each offset to its bin
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      scaled[lane] = '0;
      for (int amount = 0; amount < 17; amount++) begin
        scaled[lane] = scaled[lane] | (shift_select[lane][amount] ? offset[lane] >> amount : 16'd0);
      end
      bin_index[lane] = scaled[lane][5:0];
    end
  end

  // Gate the counters outside sampling
  assign histogram_enable = clear | (|offset_valid);

  kdb_clock_gate u_histogram_gate (
    .clk        (clk),
    .enable     (histogram_enable),
    .test_enable(scan_en),
    .gated_clk  (histogram_clk)
  );

  // Count samples, and clear in the cycle after the pivot takes them
  always_ff @(posedge histogram_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < BINS; bin++) begin
        if (clear) begin
          counter[lane][bin] <= '0;
        end else if (offset_valid[lane] && bin_index[lane] == 6'(bin)) begin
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

  // Arm the checks once the reset has acted. The flag takes its start value
  // from its declaration, because a random start state could arm it early.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check bins and the clear
  always_ff @(posedge clk) begin
    if (reset_seen && !rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (offset_valid[lane]) begin
          assert (scaled[lane] < 16'(BINS))
            else $error("sample bin %0d out of range", scaled[lane]);
        end
      end
      assert (!((histogram_valid || clear) && (|offset_valid)))
        else $error("sample arrived while the histogram was taken");
    end
  end

endmodule
