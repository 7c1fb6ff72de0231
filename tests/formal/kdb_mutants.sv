// Top mutant checks

module kdb_mutants (
  input logic       clk,
  input logic       rst,
  input logic [1:0] phase,
  input logic       build_done,
  input logic       engine_node_we,
  input logic       node_ce,
  input logic       node_we
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] LOAD = 2'd1;
  localparam logic [1:0] BUILD = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;

  // Start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
  end

  // Take the sequencer's own result, no node write as the build ends
`ifndef FREE_SEQUENCER
  always_comb begin
    assume (!(build_done && engine_node_we));
  end
`endif

  // Shadow mutant 103, the idle and load match inverted for node_we
  logic node_we_mutant;

  always_ff @(posedge clk) begin
    case (phase)
      IDLE, LOAD: node_we_mutant <= 1'b0;
      BUILD:      node_we_mutant <= engine_node_we;
      default:    node_we_mutant <= node_we_mutant;
    endcase
  end

  // Check the node table write enable that the macro sees
  always_comb begin
    if (started) begin
      assert (!(node_ce && node_we != node_we_mutant));
`ifndef FREE_SEQUENCER
      assert (phase != DRAIN || !node_we_mutant);
`endif
    end
  end

endmodule

bind kdb kdb_mutants u_mutants (.*, .phase(phase));
