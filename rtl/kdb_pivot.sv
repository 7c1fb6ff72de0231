// Pivot selection

module kdb_pivot #(
  parameter int BINS = 16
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
  localparam int GROUPS = (BINS + 7) / 8;
  localparam int EDGE = 20;

  logic [4:0]       step;
  logic [15:0]      maximum;
  logic [EDGE-1:0]  below_minimum;
  logic [16:0]      shift_select;
  logic [EDGE-1:0]  lower_step;
  logic [EDGE-1:0]  upper_step;
  logic [WIDTH-1:0] lane_sum [BINS];
  logic [WIDTH-1:0] bin_count [BINS];
  logic [WIDTH-1:0] pairs [BINS];
  logic [WIDTH-1:0] quads_next [BINS];
  logic [WIDTH-1:0] quads [BINS];
  logic [WIDTH-1:0] in_group_next [BINS];
  logic [WIDTH-1:0] in_group [BINS];
  logic [WIDTH-1:0] group_base_next [GROUPS];
  logic [WIDTH-1:0] group_base [GROUPS];
  logic [WIDTH-1:0] total_next;
  logic [WIDTH-1:0] group_total [8];
  logic [WIDTH-1:0] group_pairs [8];
  logic [WIDTH-1:0] group_quads [8];
  logic [WIDTH-1:0] group_prefix [8];
  logic [WIDTH-1:0] total;
  logic signed [WIDTH+2:0] threshold [GROUPS];
  logic [BINS-1:0]  reached;
  logic [BINS-1:0]  first;
  logic [5:0]       median_next;
  logic [WIDTH-1:0] at_in_group_next;
  logic [WIDTH-1:0] below_in_group_next;
  logic [WIDTH-1:0] median_base_next;
  logic [5:0]       median;
  logic [5:0]       above_median;
  logic [5:0]       above_median_next;
  logic [WIDTH-1:0] at_in_group;
  logic [WIDTH-1:0] below_in_group;
  logic [WIDTH-1:0] median_base;
  logic [WIDTH:0]   at_median;
  logic [WIDTH:0]   below_median;
  logic [EDGE-1:0]  upper;
  logic [EDGE-1:0]  lower;
  logic             lower_possible;
  logic             zero_range;
  logic             prefer_upper;
  logic             upper_legal;
  logic             lower_legal;

  // Step through the pipeline one stage a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      pivot_valid <= 1'b0;
    end else begin
      step <= {step[3:0], histogram_valid};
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

  // Load the wide sums every cycle without an enable. Each is used only in
  // the cycle after, and the histogram is static outside sampling.
  always_ff @(posedge clk) begin
    bin_count <= lane_sum;
    quads <= quads_next;
    in_group <= in_group_next;
  end

  always_ff @(posedge clk) begin
    if (histogram_valid) begin
      maximum <= bin_max;
      below_minimum <= EDGE'(bin_min) - EDGE'(1);
      for (int amount = 0; amount < 17; amount++) begin
        shift_select[amount] <= bin_shift == 5'(amount);
      end
      zero_range <= bin_min == bin_max;
    end
  end

  // Prefix sum within each group of four bins
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      pairs[bin] = bin_count[bin];
      if (bin % 2 == 1) pairs[bin] = bin_count[bin] + bin_count[bin - 1];
    end
    for (int bin = 0; bin < BINS; bin++) begin
      quads_next[bin] = pairs[bin];
      if (bin % 4 >= 2) quads_next[bin] = pairs[bin] + pairs[(bin/4)*4 + 1];
    end
  end

  // Extend the prefix to groups of eight, and count the samples below
  // each group and in all by a prefix over the group totals
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      in_group_next[bin] = quads[bin];
      if (bin % 8 >= 4) in_group_next[bin] = quads[bin] + quads[(bin/8)*8 + 3];
    end
    for (int group = 0; group < 8; group++) begin
      group_total[group] = '0;
      if (group < GROUPS) begin
        group_total[group] = quads[(group*8 + 3 < BINS) ? group*8 + 3 : BINS - 1];
        if (group*8 + 4 < BINS) begin
          group_total[group] = group_total[group] + quads[(group*8 + 7 < BINS) ? group*8 + 7 : BINS - 1];
        end
      end
    end
    for (int group = 0; group < 8; group++) begin
      group_pairs[group] = group_total[group];
      if (group % 2 == 1) group_pairs[group] = group_total[group] + group_total[group - 1];
    end
    for (int group = 0; group < 8; group++) begin
      group_quads[group] = group_pairs[group];
      if (group % 4 >= 2) group_quads[group] = group_pairs[group] + group_pairs[(group/4)*4 + 1];
    end
    for (int group = 0; group < 8; group++) begin
      group_prefix[group] = group_quads[group];
      if (group >= 4) group_prefix[group] = group_quads[group] + group_quads[3];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_base_next[group] = (group == 0) ? '0 : group_prefix[(group > 0) ? group - 1 : 0];
    end
    total_next = group_prefix[GROUPS - 1];
  end

  always_ff @(posedge clk) begin
    if (step[1]) begin
      group_base <= group_base_next;
      total <= total_next;
    end
  end

  // Find the first bin whose prefix count reaches half the samples
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      threshold[group] = $signed({3'b000, total}) - $signed({2'b00, group_base[group], 1'b0});
    end
    for (int bin = 0; bin < BINS; bin++) begin
      reached[bin] = $signed({2'b00, in_group[bin], 1'b0}) >= threshold[bin/8];
    end
    first = reached & ~(reached << 1);
    median_next = '0;
    above_median_next = '0;
    at_in_group_next = '0;
    below_in_group_next = '0;
    median_base_next = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (first[bin]) begin
        median_next = median_next | 6'(bin);
        above_median_next = above_median_next | 6'(bin + 1);
        at_in_group_next = at_in_group_next | in_group[bin];
        if (bin % 8 != 0) below_in_group_next = below_in_group_next | in_group[bin - 1];
        median_base_next = median_base_next | group_base[bin/8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[2]) begin
      median <= median_next;
      above_median <= above_median_next;
      at_in_group <= at_in_group_next;
      below_in_group <= below_in_group_next;
      median_base <= median_base_next;
    end
  end

  // Form the prefix counts and both edges of the median bin
  always_comb begin
    lower_step = '0;
    upper_step = '0;
    for (int amount = 0; amount < 17; amount++) begin
      if (shift_select[amount]) begin
        lower_step = lower_step | (EDGE'(median) << amount);
        upper_step = upper_step | (EDGE'(above_median) << amount);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      at_median <= {1'b0, median_base} + {1'b0, at_in_group};
      below_median <= {1'b0, median_base} + {1'b0, below_in_group};
      upper <= below_minimum + upper_step;
      lower <= below_minimum + lower_step;
      lower_possible <= median != 6'd0;
    end
  end

  // Take the edge whose prefix count is nearer half, when it is legal
  assign prefer_upper = {1'b0, at_median} + {1'b0, below_median} <= {2'b00, total};
  assign upper_legal = upper < EDGE'(maximum);
  assign lower_legal = lower_possible && lower < EDGE'(maximum);

  always_ff @(posedge clk) begin
    if (step[4]) begin
      // A node of zero range takes its one value, held here as the maximum
      if (zero_range) begin
        pivot_value <= maximum;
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
