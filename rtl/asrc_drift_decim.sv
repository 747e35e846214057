// Decimate-by-16 box filter for one drift estimator input
module asrc_drift_decim (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [23:0] in_sample,
  output logic               out_valid,
  output logic signed [23:0] out_sample
);

  logic signed [27:0] sum;
  logic        [3:0]  count;
  logic signed [27:0] sum_base;
  logic        [3:0]  count_base;
  logic signed [27:0] sum_added;
  logic signed [27:0] sum_next;

  // A clear in the same cycle as a sample drops the old sum and keeps the new
  // sample. The clear selects after the adder because it arrives late.
  assign sum_base   = clear ? 28'sd0 : sum;
  assign count_base = clear ? 4'd0 : count;
  assign sum_added  = sum + 28'(in_sample);
  assign sum_next   = clear ? 28'(in_sample) : sum_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum        <= '0;
      count      <= '0;
      out_valid  <= 1'b0;
      out_sample <= '0;
    end else begin
      out_valid <= 1'b0;
      sum       <= sum_base;
      count     <= count_base;
      if (in_valid) begin
        count <= count_base + 4'd1;
        if (count_base == 4'd15) begin
          sum        <= '0;
          out_valid  <= 1'b1;
          out_sample <= sum_next[27:4];
        end else begin
          sum <= sum_next;
        end
      end
    end
  end

endmodule
