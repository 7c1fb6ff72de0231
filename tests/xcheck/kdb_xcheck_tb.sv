// Four-state reset bench

`timescale 1ns/1ps

module kdb_xcheck_tb;

  localparam real CLK_PERIOD_NS = 0.937;
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_CYCLES_AFTER = 400;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  logic         s_axis_tready;
  logic         m_axis_tvalid;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tlast;

  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic [15:0]  scan_out;

  bit           core_checked = 1'b0;
  bit           apb_checked = 1'b0;
  int           core_samples = 0;
  int           apb_samples = 0;
  int           reads = 0;
  int           unknowns = 0;

  // Hold the stream idle and scan off
  kdb dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata ('0),
    .s_axis_tkeep ('0),
    .s_axis_tlast (1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(PCLK_PERIOD_NS / 2) pclk = ~pclk;

  // Report an unknown output, once for each name
  string reported [string];

  function automatic void unknown(string name, string value, string domain);
    unknowns++;
    if (!reported.exists(name)) begin
      reported[name] = domain;
      $display("xcheck: %s is unknown (%s) at %0.3f ns, %s", name, value, $realtime, domain);
    end
  endfunction

  // Check the core outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(s_axis_tready))
        unknown("s_axis_tready", $sformatf("%b", s_axis_tready), "after rst_n");
      if ($isunknown(m_axis_tvalid))
        unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid), "after rst_n");
      if ($isunknown(m_axis_tlast))
        unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast), "after rst_n");
      if ($isunknown(m_axis_tuser))
        unknown("m_axis_tuser", $sformatf("%b", m_axis_tuser), "after rst_n");
      for (int i = 0; i < 15; i++) begin
        if ($isunknown(scan_out[i]))
          unknown($sformatf("scan_out[%0d]", i), $sformatf("%b", scan_out[i]), "after rst_n");
      end
    end
  end

  // Check the APB outputs in the middle of each pclk cycle
  always @(negedge pclk) begin
    if (apb_checked) begin
      apb_samples++;
      if ($isunknown(apb_pready))
        unknown("apb_pready", $sformatf("%b", apb_pready), "after presetn");
      if ($isunknown(apb_pslverr))
        unknown("apb_pslverr", $sformatf("%b", apb_pslverr), "after presetn");
      if ($isunknown(apb_irq))
        unknown("apb_irq", $sformatf("%b", apb_irq), "after presetn");
      if ($isunknown(scan_out[15]))
        unknown("scan_out[15]", $sformatf("%b", scan_out[15]), "after presetn");
    end
  end

  // Read a register and check the data and error of its completion
  task automatic apb_read(logic [11:0] address);
    @(negedge pclk);
    apb_paddr = address;
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; apb_pready !== 1'b1 && wait_cycles < 16; wait_cycles++)
      @(negedge pclk);
    reads++;
    if (apb_pready !== 1'b1)
      unknown($sformatf("apb_pready on a read of 0x%03h", address), $sformatf("%b", apb_pready), "on a read");
    if ($isunknown(apb_prdata))
      unknown($sformatf("apb_prdata at 0x%03h", address), $sformatf("%b", apb_prdata), "on a read");
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    fork
      // Hold each reset for its minimum length, with both clocks running
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_checked = 1'b1;
        $display("xcheck: rst_n released after %0d clk cycles at %0.3f ns", CORE_RESET_CYCLES, $realtime);
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_checked = 1'b1;
        $display("xcheck: presetn released after %0d pclk cycles at %0.3f ns", APB_RESET_CYCLES, $realtime);
      end
    join

    // Read every register and one unmapped address
    for (int address = 'h000; address <= 'h020; address += 4)
      apb_read(address[11:0]);
    $display("xcheck: %0d registers read", reads);

    repeat (CORE_CYCLES_AFTER) @(posedge clk);
    $display("xcheck: %0d core and %0d APB samples, %0d reads, %0d unknown", core_samples, apb_samples,
             reads, unknowns);
    if (unknowns > 0)
      $error("xcheck: %0d outputs unknown after reset", reported.size());
    else
      $display("xcheck: no unknown output after reset");
    $finish;
  end

endmodule
