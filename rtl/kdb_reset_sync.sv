// Reset synchronizer

module kdb_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic meta;
  logic held;

  // Sample the raw reset with no reset of its own, because the scan flip-flops have none
  always_ff @(posedge clk) begin
    meta <= rst_n;
    held <= meta;
  end

  assign rst = ~held;

endmodule
