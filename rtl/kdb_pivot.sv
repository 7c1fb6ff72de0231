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
  localparam int LOW = WIDTH / 2;
  localparam int GROUPS = (BINS + 7) / 8;
  localparam int EDGE = 20;

  typedef struct packed {
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
  } carry_save_t;

  // Add one more word into a carry-save pair
  function automatic carry_save_t compress(input carry_save_t pair, input logic [WIDTH-1:0] addend);
    carry_save_t result;
    result.sum = pair.sum ^ pair.carry ^ addend;
    result.carry = ((pair.sum & pair.carry) | (pair.sum & addend) | (pair.carry & addend)) << 1;
    return result;
  endfunction

  // Add a carry-save pair, with the upper half formed for both carries in
  // and picked by the carry out of the lower half. Ripple adders of full
  // width take about 60 ps a bit at the slow corner.
  function automatic logic [WIDTH-1:0] resolve(input carry_save_t pair);
    logic [LOW:0]         low_half;
    logic [WIDTH-LOW-1:0] high_half;
    logic [WIDTH-LOW-1:0] high_carried;
    low_half = {1'b0, pair.sum[LOW-1:0]} + {1'b0, pair.carry[LOW-1:0]};
    high_half = pair.sum[WIDTH-1:LOW] + pair.carry[WIDTH-1:LOW];
    high_carried = pair.sum[WIDTH-1:LOW] + pair.carry[WIDTH-1:LOW] + 1'b1;
    return {low_half[LOW] ? high_carried : high_half, low_half[LOW-1:0]};
  endfunction

  logic [5:0]       step;
  logic [15:0]      maximum;
  logic [EDGE-1:0]  below_minimum;
  logic [16:0]      shift_select;
  logic             zero_range;
  logic [EDGE-1:0]  lower_step;
  logic [EDGE-1:0]  upper_step;
  logic [WIDTH-1:0] lane_count [LANES];
  carry_save_t      lane_partial;
  carry_save_t      half_partial;
  logic [WIDTH-1:0] lane_sum [BINS];
  logic [WIDTH-1:0] bin_count [BINS];
  logic [WIDTH-1:0] pairs_next [BINS];
  logic [WIDTH-1:0] pairs [BINS];
  logic [WIDTH-1:0] quads_next [BINS];
  logic [WIDTH-1:0] quads [BINS];
  logic [WIDTH-1:0] quarter [4];
  logic [WIDTH-1:0] half_total_next [2*GROUPS];
  logic [WIDTH-1:0] half_total [2*GROUPS];
  logic [WIDTH-1:0] group_total_next [GROUPS];
  logic [WIDTH-1:0] group_total [GROUPS];
  logic [WIDTH-1:0] in_group_next [BINS];
  logic [WIDTH-1:0] in_group [BINS];
  logic signed [WIDTH+2:0] threshold_next [GROUPS];
  logic signed [WIDTH+2:0] threshold [GROUPS];
  logic [BINS-1:0]  reached;
  logic [BINS-1:0]  first;
  logic [5:0]       median_next;
  logic [5:0]       above_median_next;
  logic [WIDTH-1:0] at_in_group_next;
  logic [WIDTH-1:0] below_in_group_next;
  logic signed [WIDTH+2:0] limit_next;
  logic [5:0]       median;
  logic [5:0]       above_median;
  logic [WIDTH-1:0] at_in_group;
  logic [WIDTH-1:0] below_in_group;
  logic signed [WIDTH+2:0] limit;
  logic             prefer_upper;
  logic [EDGE-1:0]  upper;
  logic [EDGE-1:0]  lower;
  logic             lower_possible;
  logic             upper_legal;
  logic             lower_legal;
  logic             reset_seen = 1'b0;

  // Step through the pipeline one stage a cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
      pivot_valid <= 1'b0;
    end else begin
      step <= {step[4:0], histogram_valid};
      pivot_valid <= step[5];
    end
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

  // Sum the four lanes of each bin
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_count[lane] = WIDTH'(histogram[(lane*BINS + bin)*8 +: 8]);
      end
      lane_partial = '{sum: lane_count[0], carry: lane_count[1]};
      for (int lane = 2; lane < LANES; lane++) begin
        lane_partial = compress(lane_partial, lane_count[lane]);
      end
      lane_sum[bin] = resolve(lane_partial);
    end
  end

  // Prefix sum within each pair of bins, and total each half group of four
  // bins on a path of its own
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      pairs_next[bin] = bin_count[bin];
      if (bin % 2 == 1) pairs_next[bin] = bin_count[bin] + bin_count[bin - 1];
    end
    for (int half = 0; half < 2*GROUPS; half++) begin
      for (int bin = 0; bin < 4; bin++) begin
        quarter[bin] = '0;
        if (half*4 + bin < BINS) quarter[bin] = bin_count[(half*4 + bin < BINS) ? half*4 + bin : 0];
      end
      half_partial = '{sum: quarter[0], carry: quarter[1]};
      half_partial = compress(half_partial, quarter[2]);
      half_partial = compress(half_partial, quarter[3]);
      half_total_next[half] = resolve(half_partial);
    end
  end

  // Extend the prefix to groups of four bins, and total each group of eight
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      quads_next[bin] = pairs[bin];
      if (bin % 4 >= 2) quads_next[bin] = pairs[bin] + pairs[(bin/4)*4 + 1];
    end
    for (int group = 0; group < GROUPS; group++) begin
      group_total_next[group] = half_total[2*group] + half_total[2*group + 1];
    end
  end

  // Extend the prefix to groups of eight, and set each group's threshold,
  // the samples at and above it less those below it
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      in_group_next[bin] = quads[bin];
      if (bin % 8 >= 4) in_group_next[bin] = quads[bin] + quads[(bin/8)*8 + 3];
    end
    for (int group = 0; group < GROUPS; group++) begin
      threshold_next[group] = '0;
      for (int other = 0; other < GROUPS; other++) begin
        if (other >= group) begin
          threshold_next[group] = threshold_next[group] + $signed({3'b000, group_total[other]});
        end else begin
          threshold_next[group] = threshold_next[group] - $signed({3'b000, group_total[other]});
        end
      end
    end
  end

  // Load the wide sums every cycle without an enable. Each is used only in
  // the cycle after, and the histogram is static outside sampling.
  always_ff @(posedge clk) begin
    bin_count <= lane_sum;
    pairs <= pairs_next;
    half_total <= half_total_next;
    quads <= quads_next;
    group_total <= group_total_next;
    in_group <= in_group_next;
    threshold <= threshold_next;
  end

  // Find the first bin whose prefix count reaches half the samples
  always_comb begin
    for (int bin = 0; bin < BINS; bin++) begin
      reached[bin] = $signed({2'b00, in_group[bin], 1'b0}) >= threshold[bin/8];
    end
    first = reached & ~(reached << 1);
    median_next = '0;
    above_median_next = '0;
    at_in_group_next = '0;
    below_in_group_next = '0;
    limit_next = '0;
    for (int bin = 0; bin < BINS; bin++) begin
      if (first[bin]) begin
        median_next = median_next | 6'(bin);
        above_median_next = above_median_next | 6'(bin + 1);
        at_in_group_next = at_in_group_next | in_group[bin];
        if (bin % 8 != 0) below_in_group_next = below_in_group_next | in_group[bin - 1];
      end
    end
    // Take the threshold of the first group whose last bin is reached,
    // which holds the median
    for (int group = GROUPS - 1; group >= 0; group--) begin
      if (reached[(group*8 + 7 < BINS) ? group*8 + 7 : BINS - 1]) limit_next = threshold[group];
    end
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      median <= median_next;
      above_median <= above_median_next;
      at_in_group <= at_in_group_next;
      below_in_group <= below_in_group_next;
      limit <= limit_next;
    end
  end

  // Form both edges of the median bin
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

  // Prefer the upper edge when its prefix count is no farther from half
  // than the lower edge's. Both counts are measured from the median's
  // group, against that group's threshold.
  always_ff @(posedge clk) begin
    if (step[4]) begin
      prefer_upper <= $signed({3'b000, at_in_group}) + $signed({3'b000, below_in_group}) <= limit;
      upper <= below_minimum + upper_step;
      lower <= below_minimum + lower_step;
      lower_possible <= median != 6'd0;
    end
  end

  // Take the preferred edge when it is legal
  assign upper_legal = upper < EDGE'(maximum);
  assign lower_legal = lower_possible && lower < EDGE'(maximum);

  always_ff @(posedge clk) begin
    if (step[5]) begin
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

  // Arm the checks once the reset has acted. The flag takes its start value
  // from its declaration, because a random start state could arm it early.
  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that a split exists
  always_ff @(posedge clk) begin
    if (reset_seen && !rst && step[5] && !zero_range) begin
      assert (upper_legal || lower_legal)
        else $error("no legal pivot for a node with range above zero");
    end
  end

endmodule
