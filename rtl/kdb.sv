// K-d tree builder

module kdb #(
  parameter int BINS = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_LOAD,
    PHASE_BUILD,
    PHASE_DRAIN
  } phase_t;

  logic         rst;
  logic         prst;

  // Tile control
  phase_t       phase;
  logic         tile_started;
  logic         load_seen;
  logic         enable_seen;
  logic         pull_outstanding;
  logic         tile_pull_issued;
  logic         tile_config_ready;
  logic         build_start;
  logic         drain_start;
  logic         load_enable;

  // Status
  logic         booted;
  logic         busy;
  logic         done;
  logic         push;
  logic [15:0]  cycle_count;
  logic [11:0]  figure_points;
  logic         figure_overlong;
  logic [7:0]   figure_nodes;
  logic [7:0]   figure_leaves;
  logic [2:0]   figure_depth;
  logic [15:0]  figure_cycles;
  logic [63:0]  status_word;

  // Crossing
  logic         cfg_pull;
  logic         cfg_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]  cfg_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         status_taken;
  logic [31:0]  ctrl_word;
  logic         status_valid;
  logic [63:0]  status_word_p;

  // Loader
  logic         tile_first_beat;
  logic         load_done;
  logic [11:0]  tile_points;
  logic [95:0]  tile_bounds;
  logic         tile_overlong;
  logic         loader_a_ce;
  logic         loader_a_we;
  logic [7:0]   loader_a_row;
  logic [511:0] loader_a_wdata;

  // Build engine
  logic         build_done;
  logic         final_side;
  logic         list_half;
  logic [8:0]   node_count;
  logic [7:0]   leaf_count;
  logic [2:0]   tree_depth;
  logic         level_source;
  logic         part_valid;
  logic         part_ready;
  logic [10:0]  part_start;
  logic [11:0]  part_count;
  logic         part_reversed;
  logic         part_split;
  logic [1:0]   part_axis;
  logic         part_last;
  logic         level_done;
  logic [15:0]  bin_min;
  logic [15:0]  bin_max;
  logic [4:0]   bin_shift;
  logic         pivot_valid;
  logic [15:0]  pivot_value;
  logic         result_valid;
  logic [11:0]  result_left_count;
  logic [95:0]  result_left_bounds;
  logic [95:0]  result_right_bounds;
  logic         sample_valid;
  logic         sample_last;
  logic [3:0]   sample_mask;
  logic [63:0]  sample_value;
  logic         histogram_valid;
  logic [BINS*32-1:0] histogram;
  logic         engine_a_ce;
  logic         engine_a_we;
  logic [7:0]   engine_a_row;
  logic [511:0] engine_a_wdata;
  logic         engine_b_ce;
  logic         engine_b_we;
  logic [7:0]   engine_b_row;
  logic [511:0] engine_b_wdata;
  logic         engine_node_ce;
  logic         engine_node_we;
  logic [7:0]   engine_node_addr;
  logic [63:0]  engine_node_wdata;
  logic         engine_bounds_ce;
  logic         engine_bounds_we;
  logic [7:0]   engine_bounds_addr;
  logic [127:0] engine_bounds_wdata;
  logic         engine_leaf_ce;
  logic         engine_leaf_we;
  logic [7:0]   engine_leaf_addr;
  logic [31:0]  engine_leaf_wdata;

  // Drain
  logic         drain_done;
  logic         drain_row_ce;
  logic [7:0]   drain_row;
  logic [511:0] drain_row_rdata;
  logic         drain_node_ce;
  logic [7:0]   drain_node_addr;
  logic         drain_bounds_ce;
  logic [7:0]   drain_bounds_addr;
  logic         drain_leaf_ce;
  logic [7:0]   drain_leaf_addr;

  // Memory requests in front of the macros
  logic         a_ce;
  logic         a_we;
  logic [7:0]   a_row;
  logic [511:0] a_wdata;
  logic [511:0] a_rdata;
  logic         b_ce;
  logic         b_we;
  logic [7:0]   b_row;
  logic [511:0] b_wdata;
  logic [511:0] b_rdata;
  logic         node_ce;
  logic         node_we;
  logic [7:0]   node_addr;
  logic [63:0]  node_wdata;
  logic [63:0]  node_rdata;
  logic         bounds_ce;
  logic         bounds_we;
  logic [7:0]   bounds_addr;
  logic [127:0] bounds_wdata;
  logic [127:0] bounds_rdata;
  logic         leaf_ce;
  logic         leaf_we;
  logic [7:0]   leaf_addr;
  logic [31:0]  leaf_wdata;
  logic [31:0]  leaf_rdata;

  assign scan_out = 16'd0;

  // Synchronize the resets
  kdb_reset_sync u_core_reset_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  kdb_reset_sync u_apb_reset_sync (
    .clk  (pclk),
    .rst_n(presetn),
    .rst  (prst)
  );

  // Move through the phases of a tile
  assign load_enable = (phase == PHASE_IDLE) & enable_seen;
  assign build_start = (phase == PHASE_LOAD) & load_seen & tile_config_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase        <= PHASE_IDLE;
      tile_started <= 1'b0;
      load_seen    <= 1'b0;
      drain_start  <= 1'b0;
    end else begin
      tile_started <= tile_first_beat;
      drain_start  <= build_done;
      case (phase)
        PHASE_IDLE:  if (tile_first_beat) phase <= PHASE_LOAD;
        PHASE_LOAD:  if (build_start) phase <= PHASE_BUILD;
        PHASE_BUILD: if (build_done) phase <= PHASE_DRAIN;
        PHASE_DRAIN: if (drain_done) phase <= PHASE_IDLE;
        default:     phase <= PHASE_IDLE;
      endcase
      if (phase == PHASE_IDLE)
        load_seen <= 1'b0;
      else if (load_done)
        load_seen <= 1'b1;
    end
  end

  // Pull CTRL again and again while idle, and once more after the tile starts
  assign cfg_pull = ~pull_outstanding & ((phase == PHASE_IDLE) | ((phase == PHASE_LOAD) & ~tile_pull_issued));

  always_ff @(posedge clk) begin
    if (rst) begin
      pull_outstanding  <= 1'b0;
      tile_pull_issued  <= 1'b0;
      tile_config_ready <= 1'b0;
      enable_seen       <= 1'b0;
    end else begin
      if (cfg_pull)
        pull_outstanding <= 1'b1;
      else if (cfg_valid)
        pull_outstanding <= 1'b0;
      if (phase == PHASE_IDLE)
        tile_pull_issued <= 1'b0;
      else if (cfg_pull)
        tile_pull_issued <= 1'b1;
      if (phase == PHASE_IDLE)
        tile_config_ready <= 1'b0;
      else if (cfg_valid & tile_pull_issued)
        tile_config_ready <= 1'b1;
      // Forget the tile-start ENABLE when the tile ends, so that the next
      // tile waits for a pull made while idle
      if (cfg_valid)
        enable_seen <= cfg_word[0];
      else if (drain_done)
        enable_seen <= 1'b0;
    end
  end

  // Count the cycles of the tile from its first input beat to its last output beat
  always_ff @(posedge clk) begin
    if (rst)
      cycle_count <= 16'd0;
    else if (tile_started)
      cycle_count <= 16'd2;
    else if (phase != PHASE_IDLE && cycle_count != 16'hFFFF)
      cycle_count <= cycle_count + 16'd1;
  end

  // Keep the status and push it at reset, tile start and tile end
  always_ff @(posedge clk) begin
    if (rst) begin
      booted          <= 1'b0;
      busy            <= 1'b0;
      done            <= 1'b0;
      push            <= 1'b0;
      figure_points   <= 12'd0;
      figure_overlong <= 1'b0;
      figure_nodes    <= 8'd0;
      figure_leaves   <= 8'd0;
      figure_depth    <= 3'd0;
      figure_cycles   <= 16'd0;
    end else begin
      booted <= 1'b1;
      push   <= ~booted | tile_started | drain_done;
      if (tile_started)
        busy <= 1'b1;
      else if (drain_done)
        busy <= 1'b0;
      done <= drain_done | (done & ~status_taken);
      if (drain_done) begin
        figure_points   <= tile_points;
        figure_overlong <= tile_overlong;
        figure_nodes    <= node_count[7:0];
        figure_leaves   <= leaf_count;
        figure_depth    <= tree_depth;
        figure_cycles   <= cycle_count;
      end
    end
  end

  assign status_word = {14'd0, figure_cycles, figure_depth, figure_leaves, figure_nodes,
                        figure_points, figure_overlong, done, busy};

  // Cross to the APB side
  kdb_cdc u_cdc (
    .clk          (clk),
    .rst          (rst),
    .pclk         (pclk),
    .prst         (prst),
    .cfg_pull     (cfg_pull),
    .cfg_valid    (cfg_valid),
    .cfg_word     (cfg_word),
    .status_push  (push),
    .status_word  (status_word),
    .status_taken (status_taken),
    .ctrl_word    (ctrl_word),
    .status_valid (status_valid),
    .status_word_p(status_word_p)
  );

  kdb_apb_regs u_apb_regs (
    .pclk         (pclk),
    .prst         (prst),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .ctrl_word    (ctrl_word),
    .status_valid (status_valid),
    .status_word_p(status_word_p)
  );

  // Load the tile into side A
  kdb_loader u_loader (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tkeep   (s_axis_tkeep),
    .s_axis_tlast   (s_axis_tlast),
    .load_enable    (load_enable),
    .tile_first_beat(tile_first_beat),
    .load_done      (load_done),
    .tile_points    (tile_points),
    .tile_bounds    (tile_bounds),
    .tile_overlong  (tile_overlong),
    .a_ce           (loader_a_ce),
    .a_we           (loader_a_we),
    .a_row          (loader_a_row),
    .a_wdata        (loader_a_wdata)
  );

  // Build the tree
  kdb_sequencer #(
    .BINS(BINS)
  ) u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .build_start        (build_start),
    .tile_points        (tile_points),
    .tile_bounds        (tile_bounds),
    .build_done         (build_done),
    .final_side         (final_side),
    .list_half          (list_half),
    .node_count         (node_count),
    .leaf_count         (leaf_count),
    .tree_depth         (tree_depth),
    .node_ce            (engine_node_ce),
    .node_we            (engine_node_we),
    .node_addr          (engine_node_addr),
    .node_wdata         (engine_node_wdata),
    .node_rdata         (node_rdata),
    .bounds_ce          (engine_bounds_ce),
    .bounds_we          (engine_bounds_we),
    .bounds_addr        (engine_bounds_addr),
    .bounds_wdata       (engine_bounds_wdata),
    .bounds_rdata       (bounds_rdata),
    .leaf_ce            (engine_leaf_ce),
    .leaf_we            (engine_leaf_we),
    .leaf_addr          (engine_leaf_addr),
    .leaf_wdata         (engine_leaf_wdata),
    .leaf_rdata         (leaf_rdata),
    .level_source       (level_source),
    .part_valid         (part_valid),
    .part_ready         (part_ready),
    .part_start         (part_start),
    .part_count         (part_count),
    .part_reversed      (part_reversed),
    .part_split         (part_split),
    .part_axis          (part_axis),
    .part_last          (part_last),
    .level_done         (level_done),
    .bin_min            (bin_min),
    .bin_max            (bin_max),
    .bin_shift          (bin_shift),
    .pivot_valid        (pivot_valid),
    .pivot_value        (pivot_value),
    .result_valid       (result_valid),
    .result_left_count  (result_left_count),
    .result_left_bounds (result_left_bounds),
    .result_right_bounds(result_right_bounds)
  );

  kdb_sampler #(
    .BINS(BINS)
  ) u_sampler (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .sample_last    (sample_last),
    .sample_mask    (sample_mask),
    .sample_value   (sample_value),
    .bin_min        (bin_min),
    .bin_shift      (bin_shift),
    .histogram_valid(histogram_valid),
    .histogram      (histogram)
  );

  kdb_pivot #(
    .BINS(BINS)
  ) u_pivot (
    .clk            (clk),
    .rst            (rst),
    .histogram_valid(histogram_valid),
    .histogram      (histogram),
    .bin_min        (bin_min),
    .bin_max        (bin_max),
    .bin_shift      (bin_shift),
    .pivot_valid    (pivot_valid),
    .pivot_value    (pivot_value)
  );

  kdb_partition u_partition (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .level_source       (level_source),
    .part_valid         (part_valid),
    .part_ready         (part_ready),
    .part_start         (part_start),
    .part_count         (part_count),
    .part_reversed      (part_reversed),
    .part_split         (part_split),
    .part_axis          (part_axis),
    .part_last          (part_last),
    .level_done         (level_done),
    .pivot_valid        (pivot_valid),
    .pivot_value        (pivot_value),
    .sample_valid       (sample_valid),
    .sample_last        (sample_last),
    .sample_mask        (sample_mask),
    .sample_value       (sample_value),
    .result_valid       (result_valid),
    .result_left_count  (result_left_count),
    .result_left_bounds (result_left_bounds),
    .result_right_bounds(result_right_bounds),
    .a_ce               (engine_a_ce),
    .a_we               (engine_a_we),
    .a_row              (engine_a_row),
    .a_wdata            (engine_a_wdata),
    .a_rdata            (a_rdata),
    .b_ce               (engine_b_ce),
    .b_we               (engine_b_we),
    .b_row              (engine_b_row),
    .b_wdata            (engine_b_wdata),
    .b_rdata            (b_rdata)
  );

  // Stream the result
  assign drain_row_rdata = final_side ? b_rdata : a_rdata;

  kdb_drain u_drain (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .drain_start  (drain_start),
    .list_half    (list_half),
    .node_count   (node_count),
    .leaf_count   (leaf_count),
    .point_count  (tile_points),
    .drain_done   (drain_done),
    .row_ce       (drain_row_ce),
    .row          (drain_row),
    .row_rdata    (drain_row_rdata),
    .node_ce      (drain_node_ce),
    .node_addr    (drain_node_addr),
    .node_rdata   (node_rdata),
    .bounds_ce    (drain_bounds_ce),
    .bounds_addr  (drain_bounds_addr),
    .bounds_rdata (bounds_rdata[95:0]),
    .leaf_ce      (drain_leaf_ce),
    .leaf_addr    (drain_leaf_addr),
    .leaf_rdata   (leaf_rdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast)
  );

  // Select each memory's user by phase and register the request in front of the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      a_ce      <= 1'b0;
      b_ce      <= 1'b0;
      node_ce   <= 1'b0;
      bounds_ce <= 1'b0;
      leaf_ce   <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE, PHASE_LOAD: begin
          a_ce      <= loader_a_ce;
          b_ce      <= 1'b0;
          node_ce   <= 1'b0;
          bounds_ce <= 1'b0;
          leaf_ce   <= 1'b0;
        end
        PHASE_BUILD: begin
          a_ce      <= engine_a_ce;
          b_ce      <= engine_b_ce;
          node_ce   <= engine_node_ce;
          bounds_ce <= engine_bounds_ce;
          leaf_ce   <= engine_leaf_ce;
        end
        default: begin
          a_ce      <= drain_row_ce & ~final_side;
          b_ce      <= drain_row_ce & final_side;
          node_ce   <= drain_node_ce;
          bounds_ce <= drain_bounds_ce;
          leaf_ce   <= drain_leaf_ce;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (phase)
      PHASE_IDLE, PHASE_LOAD: begin
        a_we    <= loader_a_we;
        a_row   <= loader_a_row;
        a_wdata <= loader_a_wdata;
      end
      PHASE_BUILD: begin
        a_we         <= engine_a_we;
        a_row        <= engine_a_row;
        a_wdata      <= engine_a_wdata;
        b_we         <= engine_b_we;
        b_row        <= engine_b_row;
        b_wdata      <= engine_b_wdata;
        node_we      <= engine_node_we;
        node_addr    <= engine_node_addr;
        node_wdata   <= engine_node_wdata;
        bounds_we    <= engine_bounds_we;
        bounds_addr  <= engine_bounds_addr;
        bounds_wdata <= engine_bounds_wdata;
        leaf_we      <= engine_leaf_we;
        leaf_addr    <= engine_leaf_addr;
        leaf_wdata   <= engine_leaf_wdata;
      end
      default: begin
        a_we        <= 1'b0;
        a_row       <= drain_row;
        b_we        <= 1'b0;
        b_row       <= drain_row;
        node_we     <= 1'b0;
        node_addr   <= drain_node_addr;
        bounds_we   <= 1'b0;
        bounds_addr <= drain_bounds_addr;
        leaf_we     <= 1'b0;
        leaf_addr   <= drain_leaf_addr;
      end
    endcase
  end

  // Point banks, two points a word
  kdb_sram_256x128 u_bank_a0 (
    .clk  (clk),
    .ce   (a_ce),
    .we   (a_we),
    .addr (a_row),
    .wdata(a_wdata[127:0]),
    .rdata(a_rdata[127:0])
  );

  kdb_sram_256x128 u_bank_a1 (
    .clk  (clk),
    .ce   (a_ce),
    .we   (a_we),
    .addr (a_row),
    .wdata(a_wdata[255:128]),
    .rdata(a_rdata[255:128])
  );

  kdb_sram_256x128 u_bank_a2 (
    .clk  (clk),
    .ce   (a_ce),
    .we   (a_we),
    .addr (a_row),
    .wdata(a_wdata[383:256]),
    .rdata(a_rdata[383:256])
  );

  kdb_sram_256x128 u_bank_a3 (
    .clk  (clk),
    .ce   (a_ce),
    .we   (a_we),
    .addr (a_row),
    .wdata(a_wdata[511:384]),
    .rdata(a_rdata[511:384])
  );

  kdb_sram_256x128 u_bank_b0 (
    .clk  (clk),
    .ce   (b_ce),
    .we   (b_we),
    .addr (b_row),
    .wdata(b_wdata[127:0]),
    .rdata(b_rdata[127:0])
  );

  kdb_sram_256x128 u_bank_b1 (
    .clk  (clk),
    .ce   (b_ce),
    .we   (b_we),
    .addr (b_row),
    .wdata(b_wdata[255:128]),
    .rdata(b_rdata[255:128])
  );

  kdb_sram_256x128 u_bank_b2 (
    .clk  (clk),
    .ce   (b_ce),
    .we   (b_we),
    .addr (b_row),
    .wdata(b_wdata[383:256]),
    .rdata(b_rdata[383:256])
  );

  kdb_sram_256x128 u_bank_b3 (
    .clk  (clk),
    .ce   (b_ce),
    .we   (b_we),
    .addr (b_row),
    .wdata(b_wdata[511:384]),
    .rdata(b_rdata[511:384])
  );

  // Tree tables
  kdb_sram_256x64 u_node_table (
    .clk  (clk),
    .ce   (node_ce),
    .we   (node_we),
    .addr (node_addr),
    .wdata(node_wdata),
    .rdata(node_rdata)
  );

  kdb_sram_256x128 u_bounds_table (
    .clk  (clk),
    .ce   (bounds_ce),
    .we   (bounds_we),
    .addr (bounds_addr),
    .wdata(bounds_wdata),
    .rdata(bounds_rdata)
  );

  kdb_sram_256x32 u_leaf_table (
    .clk  (clk),
    .ce   (leaf_ce),
    .we   (leaf_we),
    .addr (leaf_addr),
    .wdata(leaf_wdata),
    .rdata(leaf_rdata)
  );

endmodule
