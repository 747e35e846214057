// Correlation sweep datapath of the drift estimator.
// Each step takes two cycles: one delay line word gives the reference pair for
// lags 2w and 2w+1, the line is shifted by one entry as it is written back, and
// both lag sums of word w are read, updated through one shared multiplier and
// adder, and written back. Every control signal is decoded from the sweep cycle
// count t, so the schedule below is fixed relative to the first read at t = 0.
module asrc_drift_corr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sweep,
  input  logic [9:0]         t,
  input  logic               first,
  input  logic signed [23:0] x,
  input  logic signed [23:0] x_ref,
  input  logic [63:0]        line_rdata,
  input  logic [127:0]       lag_rdata,
  output logic [63:0]        line_wdata,
  output logic [127:0]       lag_wdata,
  output logic signed [63:0] sum
);

  // schedule for word w, counting from its line read at t0 = 2w
  //   t0+1  line word registered
  //   t0+2  multiply lag 2w (reference from the carried half), lag read
  //   t0+3  multiply lag 2w+1, line write, lag word registered
  //   t0+4  accumulate low half of lag 2w
  //   t0+5  accumulate low half of lag 2w+1, high half of lag 2w
  //   t0+6  high half of lag 2w+1
  //   t0+7  lag write

  logic               odd;
  logic signed [23:0] line_low;
  logic signed [23:0] line_high;
  logic signed [23:0] carry;
  logic [127:0]       lag_q;

  logic signed [23:0] operand;
  logic signed [35:0] part_high;
  logic signed [35:0] part_low;
  logic signed [47:0] product;

  logic [63:0]        acc_in;
  logic [32:0]        low_sum;
  logic [31:0]        high_sum;
  logic [31:0]        add_low;
  logic               add_carry;
  logic [31:0]        add_high;
  logic signed [63:0] even_hold;

  assign odd = t[0];

  // macro output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_low  <= '0;
      line_high <= '0;
      lag_q     <= '0;
    end else if (sweep && odd) begin
      line_low  <= line_rdata[23:0];
      line_high <= line_rdata[55:32];
      lag_q     <= lag_rdata;
    end
  end

  // The entry that drops off word w is the newest half of word w+1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry <= '0;
    end else if (sweep && t == 10'd0) begin
      carry <= x_ref;
    end else if (sweep && odd && t >= 10'd3) begin
      carry <= line_high;
    end
  end

  assign line_wdata = {{8{line_low[23]}}, line_low, {8{carry[23]}}, carry};

  // product, two stages
  assign operand = odd ? line_low : carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_high <= '0;
      part_low  <= '0;
      product   <= '0;
    end else begin
      part_high <= x * $signed(operand[23:12]);
      part_low  <= 36'(x * $signed({1'b0, operand[11:0]}));
      product   <= 48'(part_high <<< 12) + 48'(part_low);
    end
  end

  // accumulate, low half then high half
  assign acc_in   = first ? 64'd0 : (odd ? lag_q[127:64] : lag_q[63:0]);
  assign low_sum  = {1'b0, acc_in[31:0]} + {1'b0, product[31:0]};
  assign high_sum = acc_in[63:32] + {{16{product[47]}}, product[47:32]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_low   <= '0;
      add_carry <= 1'b0;
      add_high  <= '0;
      sum       <= '0;
    end else begin
      add_low   <= low_sum[31:0];
      add_carry <= low_sum[32];
      add_high  <= high_sum;
      sum       <= {add_high + {31'd0, add_carry}, add_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_hold <= '0;
    end else if (!odd) begin
      even_hold <= sum;
    end
  end

  assign lag_wdata = {sum, even_hold};

endmodule
