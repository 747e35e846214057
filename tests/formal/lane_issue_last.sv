// Mutant of the lane's issue_last flop, checked against the flop itself
module lane_issue_last_check (
  input logic       clk,
  input logic       rst_n,
  input logic       read_valid,
  input logic       read_last,
  input logic       issue_valid,
  input logic [1:0] issue_slot,
  input logic       issue_last
);

  // The mutant inverts the flop's output, and so its hold path as well,
  // which makes the stored bit toggle in every cycle between loads. It is
  // the same flop, so it starts with the same bit.
  logic flop;
  logic issue_last_mutant;

  always_ff @(posedge clk) begin
    if (read_valid) begin
      flop <= read_last;
    end else begin
      flop <= !flop;
    end
  end

  assign issue_last_mutant = !flop;

  // power-up
  always @(*) begin
    if ($initstate) begin
      assume (!rst_n);
      assume (flop == issue_last);
    end
  end

  // The only reader is the stage1_done term, at slot 3 out of reset.
  always @(*) begin
    if (rst_n && issue_valid && (issue_slot == 2'd3)) begin
      issue_last_inverted: assert (issue_last_mutant == issue_last);
    end
  end

endmodule
