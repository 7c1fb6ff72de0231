// APB registers

module kdb_apb_regs (
  input  logic        pclk,
  input  logic        prst,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic [31:0] ctrl_word,
  input  logic        status_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] status_word_p
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_TILE_POINTS = 12'h00C;
  localparam logic [11:0] ADDR_TILE_TREE   = 12'h010;
  localparam logic [11:0] ADDR_TILE_CYCLES = 12'h014;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h018;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h01C;
  localparam logic [31:0] BLOCK_ID         = 32'h4B44_0001;

  logic        ctrl_enable;
  logic        busy;
  logic        overlong;
  logic [7:0]  tiles;
  logic [11:0] tile_points;
  logic [7:0]  tile_nodes;
  logic [7:0]  tile_leaves;
  logic [2:0]  tile_depth;
  logic [15:0] tile_cycles;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;

  logic        setup;
  logic        write;
  logic        mapped;
  logic [31:0] read_value;
  logic        tile_done;
  logic [1:0]  irq_set;
  logic [1:0]  irq_clear;

  // Drop ready at the edge the reset takes effect, not one edge later
  assign apb_pready = ~prst;

  assign setup = apb_psel & ~apb_penable;
  assign write = apb_psel & apb_penable & apb_pwrite & apb_pready;

  // Decode the register map
  always_comb begin
    mapped     = 1'b1;
    read_value = 32'd0;
    case (apb_paddr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_CTRL:        read_value = {31'd0, ctrl_enable};
      ADDR_STATUS:      read_value = {16'd0, tiles, 6'd0, overlong, busy};
      ADDR_TILE_POINTS: read_value = {20'd0, tile_points};
      ADDR_TILE_TREE:   read_value = {13'd0, tile_depth, tile_leaves, tile_nodes};
      ADDR_TILE_CYCLES: read_value = {16'd0, tile_cycles};
      ADDR_IRQ_STATUS:  read_value = {30'd0, irq_status};
      ADDR_IRQ_ENABLE:  read_value = {30'd0, irq_enable};
      default:          mapped = 1'b0;
    endcase
  end

  // Register the read data and the error in the setup cycle
  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_prdata  <= 32'd0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pslverr <= setup & ~mapped;
      if (setup)
        apb_prdata <= read_value;
    end
  end

  // Write the control registers
  always_ff @(posedge pclk) begin
    if (prst) begin
      ctrl_enable <= 1'b0;
      irq_enable  <= 2'b00;
    end else if (write) begin
      if (apb_paddr == ADDR_CTRL)
        ctrl_enable <= apb_pwdata[0];
      if (apb_paddr == ADDR_IRQ_ENABLE)
        irq_enable <= apb_pwdata[1:0];
    end
  end

  assign ctrl_word = {31'd0, ctrl_enable};

  // Take a pushed status word
  assign tile_done = status_valid & status_word_p[1];

  always_ff @(posedge pclk) begin
    if (prst) begin
      busy        <= 1'b0;
      overlong    <= 1'b0;
      tiles       <= 8'd0;
      tile_points <= 12'd0;
      tile_nodes  <= 8'd0;
      tile_leaves <= 8'd0;
      tile_depth  <= 3'd0;
      tile_cycles <= 16'd0;
    end else begin
      if (status_valid)
        busy <= status_word_p[0];
      if (tile_done) begin
        overlong    <= status_word_p[2];
        tiles       <= tiles + 8'd1;
        tile_points <= status_word_p[14:3];
        tile_nodes  <= status_word_p[22:15];
        tile_leaves <= status_word_p[30:23];
        tile_depth  <= status_word_p[33:31];
        tile_cycles <= status_word_p[49:34];
      end
    end
  end

  // Clear interrupt bits, then set the pushed ones so no event is lost
  assign irq_set   = tile_done ? {status_word_p[2], 1'b1} : 2'b00;
  assign irq_clear = (write & apb_paddr == ADDR_IRQ_STATUS) ? apb_pwdata[1:0] : 2'b00;

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_status <= 2'b00;
      apb_irq    <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      apb_irq    <= |(irq_status & irq_enable);
    end
  end

endmodule
