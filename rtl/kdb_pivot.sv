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

  localparam int LANES = 4;
  localparam int WIDTH = 10;

  logic [5:0]       step;
  logic [15:0]      minimum;
  logic [15:0]      maximum;
  logic [4:0]       shift;
  logic [WIDTH-1:0] lane_sum [BINS];
  logic [WIDTH-1:0] bin_count [BINS];
  logic [WIDTH-1:0] partial_sum [BINS];
  logic [WIDTH-1:0] partial_next [BINS];
  logic [WIDTH-1:0] prefix [BINS];
  logic [WIDTH-1:0] prefix_next [BINS];
  logic [BINS-1:0]  reached;
  logic [BINS-1:0]  first;
  logic [5:0]       median_next;
  logic [WIDTH-1:0] at_median_next;
  logic [WIDTH-1:0] below_median_next;
  logic [5:0]       median;
  logic [WIDTH-1:0] at_median;
  logic [WIDTH-1:0] below_median;
  logic [WIDTH-1:0] total;
  logic [23:0]      upper_next;
  logic [23:0]      lower_next;
  logic [23:0]      upper;
  logic [23:0]      lower;
  logic             prefer_upper;
  logic             lower_possible;
  logic             zero_range;
  logic             upper_legal;
  logic             lower_legal;

  // Step through the pipeline one stage a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      pivot_valid <= 1'b0;
    end else begin
      step <= {step[4:0], histogram_valid};
      pivot_valid <= step[4];
    end
  end

  // Sum the four lanes of each bin
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      lane_sum[bin] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_sum[bin] = lane_sum[bin] + WIDTH'(histogram[(lane*BINS + bin)*8 +: 8]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (histogram_valid) begin
      bin_count <= lane_sum;
      minimum <= bin_min;
      maximum <= bin_max;
      shift <= bin_shift;
    end
  end

  // Prefix sum within each group of eight bins
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      partial_next[bin] = '0;
      for (int below = (bin/8)*8; below <= bin; below++) begin
        partial_next[bin] = partial_next[bin] + bin_count[below];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[0]) begin
      partial_sum <= partial_next;
    end
  end

  // Prefix sum, whole groups of eight below
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      prefix_next[bin] = partial_sum[bin];
      for (int group = 1; group * 8 <= bin; group++) begin
        prefix_next[bin] = prefix_next[bin] + partial_sum[(bin/8 - group)*8 + 7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      prefix <= prefix_next;
    end
  end

  // Find the first bin that holds half the samples
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      reached[bin] = {prefix[bin], 1'b0} >= {1'b0, prefix[BINS-1]};
    end
    first = reached & ~(reached << 1);
    median_next = '0;
    at_median_next = '0;
    below_median_next = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (first[bin]) begin
        median_next = median_next | 6'(bin);
        at_median_next = at_median_next | prefix[bin];
        if (bin > 0) below_median_next = below_median_next | prefix[bin-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[2]) begin
      median <= median_next;
      at_median <= at_median_next;
      below_median <= below_median_next;
      total <= prefix[BINS-1];
    end
  end

  // Form both edges of the median bin
  always_comb begin
    upper_next = 24'(minimum) + (24'(median + 6'd1) << shift) - 24'd1;
    lower_next = 24'(minimum) + (24'(median) << shift) - 24'd1;
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      upper <= upper_next;
      lower <= lower_next;
      prefer_upper <= 11'(at_median) + 11'(below_median) <= 11'(total);
      lower_possible <= median != 6'd0;
      zero_range <= minimum == maximum;
    end
  end

  // Take the preferred edge when it is legal, else the other
  assign upper_legal = upper < 24'(maximum);
  assign lower_legal = lower_possible && lower < 24'(maximum);

  always_ff @(posedge clk) begin
    if (step[4]) begin
      if (zero_range) begin
        pivot_value <= minimum;
      end else if (prefer_upper ? upper_legal : !lower_legal) begin
        pivot_value <= upper[15:0];
      end else begin
        pivot_value <= lower[15:0];
      end
    end
  end

  // Check that a split exists
  always_ff @(posedge clk) begin
    if (!rst && step[4] && !zero_range) begin
      assert (upper_legal || lower_legal)
        else $error("no legal pivot for a node with range above zero");
    end
  end

endmodule
