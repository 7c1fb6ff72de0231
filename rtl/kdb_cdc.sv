// Configuration and status crossing

module kdb_cdc (
  input  logic        clk,
  input  logic        rst,
  input  logic        pclk,
  input  logic        prst,

  input  logic        cfg_pull,
  output logic        cfg_valid,
  output logic [31:0] cfg_word,
  input  logic        status_push,
  input  logic [63:0] status_word,
  output logic        status_taken,

  input  logic [31:0] ctrl_word,
  output logic        status_valid,
  output logic [63:0] status_word_p
);

  localparam int unsigned QUIET_CYCLES = 16;

  logic [4:0]  quiet_count;
  logic        quiet;

  logic        pull_pending;
  logic        pull_req;
  logic        pull_req_p;
  logic        pull_ack;
  logic        pull_ack_c;
  logic [31:0] pull_hold;

  logic        push_pending;
  logic        push_req;
  logic        push_req_p;
  logic        push_ack;
  logic        push_ack_c;
  logic [63:0] push_hold;
  logic        push_launch;

  // Hold off new requests after a core reset until the APB side has seen the old one end
  always_ff @(posedge clk) begin
    if (rst)
      quiet_count <= 5'd0;
    else if (!quiet)
      quiet_count <= quiet_count + 5'd1;
  end

  assign quiet = quiet_count == 5'(QUIET_CYCLES);

  // Synchronize requests and acknowledges
  kdb_sync u_pull_req_sync (
    .clk(pclk),
    .d  (pull_req),
    .q  (pull_req_p)
  );

  kdb_sync u_pull_ack_sync (
    .clk(clk),
    .d  (pull_ack),
    .q  (pull_ack_c)
  );

  kdb_sync u_push_req_sync (
    .clk(pclk),
    .d  (push_req),
    .q  (push_req_p)
  );

  kdb_sync u_push_ack_sync (
    .clk(clk),
    .d  (push_ack),
    .q  (push_ack_c)
  );

  // Request a configuration word and take it on the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      pull_pending <= 1'b0;
      pull_req     <= 1'b0;
      cfg_valid    <= 1'b0;
      cfg_word     <= 32'd0;
    end else begin
      cfg_valid <= 1'b0;
      if (cfg_pull)
        pull_pending <= 1'b1;
      if (quiet & ~pull_req & ~pull_ack_c & (pull_pending | cfg_pull)) begin
        pull_req     <= 1'b1;
        pull_pending <= 1'b0;
      end
      if (pull_req & pull_ack_c) begin
        pull_req  <= 1'b0;
        cfg_valid <= 1'b1;
        cfg_word  <= pull_hold;
      end
    end
  end

  // Copy CTRL into the hold register and acknowledge. The hold register has no reset so
  // that an APB reset never changes it while the core may be sampling it.
  always_ff @(posedge pclk) begin
    if (prst) begin
      pull_ack <= 1'b0;
    end else if (pull_req_p & ~pull_ack) begin
      pull_ack  <= 1'b1;
      pull_hold <= ctrl_word;
    end else if (~pull_req_p & pull_ack) begin
      pull_ack <= 1'b0;
    end
  end

  // Launch a status push from the hold register. The hold register has no reset so that a
  // core reset never changes it while the APB side may be sampling it.
  assign push_launch  = quiet & ~push_req & ~push_ack_c & (push_pending | status_push);
  assign status_taken = push_launch;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_pending <= 1'b0;
      push_req     <= 1'b0;
    end else begin
      if (status_push)
        push_pending <= 1'b1;
      if (push_launch) begin
        push_req     <= 1'b1;
        push_pending <= 1'b0;
      end
      if (push_req & push_ack_c)
        push_req <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (push_launch)
      push_hold <= status_word;
  end

  // Deliver the word to the registers and acknowledge
  assign status_valid  = push_req_p & ~push_ack;
  assign status_word_p = push_hold;

  always_ff @(posedge pclk) begin
    if (prst)
      push_ack <= 1'b0;
    else if (push_req_p & ~push_ack)
      push_ack <= 1'b1;
    else if (~push_req_p & push_ack)
      push_ack <= 1'b0;
  end

endmodule
