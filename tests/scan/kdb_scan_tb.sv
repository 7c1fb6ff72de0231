// Scan shift bench

`timescale 1ns/1ps

module kdb_scan_tb;

  localparam int CHAINS = 16;
  localparam int LONGEST = 4096;
  localparam int MARGIN = 16;
  localparam real PERIOD_NS = 10.0;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Chain lengths and polarities, as the script writes them
  logic [31:0]  chain_table [0:2*CHAINS-1];
  int           length [CHAINS];
  bit           inverts [CHAINS];
  int           pattern_length;
  int           cycles;

  // Samples of each scan output, one a cycle
  logic         observed [CHAINS][0:3 * (LONGEST + MARGIN)];

  // Hold the functional inputs low and the scan enable high
  kdb dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .pclk         (pclk),
    .presetn      (1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(),
    .s_axis_tdata ('0),
    .s_axis_tkeep ('0),
    .s_axis_tlast (1'b0),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tdata (),
    .m_axis_tkeep (),
    .m_axis_tuser (),
    .m_axis_tlast (),
    .apb_paddr    ('0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   ('0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .apb_irq      (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // Walking one, then walking zero, at an offset of its own for each chain
  function automatic logic pattern_bit(int chain, int t);
    int half;
    half = pattern_length / 2;
    if (t < 0 || t >= pattern_length)
      return 1'b0;
    if (t < half)
      return t == 1 + 3 * chain;
    return t - half != 2 + 3 * chain;
  endfunction

  // Count the cycles that break the expected shift by a given length and polarity
  function automatic int mismatches(int chain, int delay, bit invert);
    int count;
    count = 0;
    for (int t = 0; t < pattern_length; t++) begin
      if (observed[chain][t + delay - 1] !== (pattern_bit(chain, t) ^ invert))
        count++;
    end
    return count;
  endfunction

  initial begin
    string table_file;
    int longest;
    int passed;
    int failed;

    // Read the chain table
    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan: no +chains=FILE given");
    for (int i = 0; i < 2 * CHAINS; i++)
      chain_table[i] = 'x;
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if ($isunknown(chain_table[2 * i]) || $isunknown(chain_table[2 * i + 1]))
        $fatal(1, "scan: %s has no entry for chain %0d", table_file, i);
      length[i] = chain_table[2 * i];
      inverts[i] = chain_table[2 * i + 1][0];
      if (length[i] < 1 || length[i] > LONGEST)
        $fatal(1, "scan: chain %0d length %0d is outside 1 to %0d", i, length[i], LONGEST);
      if (length[i] > longest)
        longest = length[i];
    end
    pattern_length = 2 * (longest + MARGIN);
    cycles = longest + pattern_length + MARGIN;
    $display("scan: %0d chains, longest %0d, pattern of %0d bits, %0d shift cycles at %0.1f ns",
             CHAINS, longest, pattern_length, cycles, PERIOD_NS);

    // Shift, sampling each output before the next input bit is applied
    for (int i = 0; i < CHAINS; i++)
      scan_in[i] = pattern_bit(i, 0);
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][n] = scan_out[i];
        scan_in[i] = pattern_bit(i, n + 1);
      end
      if (n % 1000 == 999)
        $display("scan: %0d of %0d cycles shifted", n + 1, cycles);
    end

    // Check each chain, and on a failure look for the length that it does have
    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int wrong;
      wrong = mismatches(i, length[i], inverts[i]);
      if (wrong == 0) begin
        passed++;
        $display("scan: chain %2d passed, %4d flip-flops, %s", i, length[i],
                 inverts[i] ? "inverting" : "not inverting");
      end else begin
        string found;
        found = "no length matches";
        for (int delay = 1; delay + pattern_length - 1 < cycles; delay++) begin
          if (mismatches(i, delay, 1'b0) == 0) begin
            found = $sformatf("shifts as %0d flip-flops, not inverting", delay);
            break;
          end
          if (mismatches(i, delay, 1'b1) == 0) begin
            found = $sformatf("shifts as %0d flip-flops, inverting", delay);
            break;
          end
        end
        failed++;
        $display("scan: chain %2d FAILED, %4d flip-flops %s expected, %0d of %0d bits wrong, %s", i,
                 length[i], inverts[i] ? "inverting" : "not inverting", wrong, pattern_length, found);
      end
    end

    $display("scan: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("scan: %0d chains failed", failed);
    $finish;
  end

endmodule
