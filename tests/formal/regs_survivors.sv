// Mutants of the bus handshake in asrc_regs, checked against the RTL itself
module regs_survivor_check (
  input logic       clk,
  input logic       rst_n,
  input logic       bridge_reset_n,
  input logic       req_sync,
  input logic       core_ready,
  input logic [1:0] state,
  input logic       start,
  input logic       cancelled,
  input logic       req_seen
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RESPOND = 2'd3;

  // Each mutant is the RTL's own flop with one term changed, so it starts
  // with the same bit.
  logic cancelled_mutant;
  logic req_seen_mutant;
  logic start_mutant;

  always @(*) begin
    if ($initstate) begin
      assume (cancelled_mutant == cancelled);
      assume (req_seen_mutant == req_seen);
    end
  end

`ifdef CHECK_CANCELLED
  // cancelled is never set by a bridge reset
  always_ff @(posedge clk) begin
    if (start) begin
      cancelled_mutant <= 1'b0;
    end else if (!bridge_reset_n) begin
      cancelled_mutant <= 1'b0;
    end
  end

  // Its only reader is the ack toggle, which the bridge reset overrides.
  always @(*) begin
    if (bridge_reset_n && rst_n && (state == RESPOND)) begin
      cancelled_unset: assert (cancelled_mutant == cancelled);
    end
  end
`endif

`ifdef CHECK_REQ_SEEN
  // req_seen is not cleared by a bridge reset
  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready || (state == IDLE)) begin
      req_seen_mutant <= req_sync;
    end
  end

  assign start_mutant = rst_n && core_ready && bridge_reset_n && (state == IDLE) && (req_sync != req_seen_mutant);

  // Its only reader is start.
  always @(*) begin
    req_seen_kept: assert (start_mutant == start);
  end
`endif

`ifdef COVER_MARGIN
  // An access that a bridge reset overtakes reaches RESPOND two cycles
  // before the reset ends, which is the margin that the proofs rely on.
  logic access_seen;
  logic overtaken_1;
  logic overtaken_2;
  logic bridge_reset_n_1;

  initial begin
    access_seen = 1'b0;
    overtaken_1 = 1'b0;
    overtaken_2 = 1'b0;
    bridge_reset_n_1 = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      access_seen <= 1'b1;
    end
    overtaken_1 <= access_seen && (state == RESPOND) && cancelled;
    overtaken_2 <= overtaken_1;
    bridge_reset_n_1 <= bridge_reset_n;
  end

  always @(*) begin
    margin: cover (bridge_reset_n && !bridge_reset_n_1 && overtaken_2);
  end
`endif

endmodule
